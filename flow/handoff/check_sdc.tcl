# Hand-off constraints check

set sdc $::env(SDC)
puts "sdc: checking $sdc"
if {![file isfile $sdc]} {
  puts "sdc: FAIL $sdc does not exist"
  exit 1
}

# Commands that a hand-off file may hold
set allowed {
  current_design set_units create_clock create_generated_clock set_clock_uncertainty
  set_clock_latency set_clock_transition set_propagated_clock set_clock_groups
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_case_analysis set_load set_driving_cell set_input_transition
  set_timing_derate set_max_transition set_max_capacitance set_max_fanout
  set_disable_timing group_path
}

# Object queries in the forms that write_sdc uses
# Names are braced, so brackets inside them are literal.
set query {\[(get_ports|get_pins|get_clocks|get_cells|get_nets|get_lib_cells|get_lib_pins)( -[a-z_]+)* \{[^{}$\\]*\}\]}
set lists {\[list( +OBJECT)+ *\]}
set failures 0
set commands 0
set clocks 0

proc fail {number reason text} {
  global failures
  puts "sdc: FAIL line $number: $reason: [string range $text 0 120]"
  incr failures
}

# Join continued lines
set statements {}
set number 0
set pending ""
set first 0
set file [open $sdc]
while {[gets $file line] >= 0} {
  incr number
  if {$pending eq ""} {
    set first $number
  }
  if {[string index $line end] eq "\\"} {
    append pending [string range $line 0 end-1] " "
    continue
  }
  append pending $line
  lappend statements $first $pending
  set pending ""
}
close $file
if {$pending ne ""} {
  lappend statements $first $pending
}

# Check each command
foreach {number text} $statements {
  set trimmed [string trim $text]
  if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
    continue
  }
  set plain [regsub -all $query $trimmed OBJECT]
  set plain [regsub -all {\[(all_inputs|all_outputs|all_clocks|all_registers)\]} $plain OBJECT]
  set plain [regsub -all $lists $plain OBJECT]
  if {[regexp {^\s*source\M} $plain]} {
    fail $number "sources a file" $trimmed
    continue
  }
  if {[regexp {[][$\\;"]} $plain]} {
    fail $number "substitution, variable or quoting outside an object query" $trimmed
    continue
  }
  if {[catch {llength $plain}]} {
    fail $number "cannot be parsed" $trimmed
    continue
  }
  set command [lindex $plain 0]
  if {$command ni $allowed} {
    fail $number "command $command is not a constraint" $trimmed
    continue
  }
  foreach word [lrange $plain 1 end] {
    if {[string match */* $word] || [regexp {\.(tcl|sdc|lib|lef|v|spef|gz|odb)$} $word]} {
      fail $number "names a file" $trimmed
      break
    }
  }
  incr commands
  if {$command eq "create_clock"} {
    incr clocks
  }
}
if {$clocks == 0} {
  puts "sdc: FAIL no clock is created"
  incr failures
}
if {$failures > 0} {
  puts "sdc: FAIL $sdc, $failures lines"
  exit 1
}
puts "sdc: $commands commands, $clocks clocks, nothing sourced and no variable"

# Read the file back on the hand-off netlist
# Every warning counts, since a name that matches nothing leaves a constraint out.
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set warnings [sta::redirect_string_end]
if {$failed || [regexp {Warning|Error} $warnings]} {
  puts -nonewline $warnings
  puts "sdc: FAIL reading $sdc on $::env(NETLIST): $message"
  exit 1
}
puts "sdc: PASS $sdc, read back on $::env(NETLIST) with no warning"
