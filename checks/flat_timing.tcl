# Flat timing across the hierarchy

set check_name flat
source [file dirname [info script]]/timing_session.tcl

set top [setting TOP kpn_top]
set mode [setting MODE func]
set corner [setting CORNER ss]
set sdc [setting SDC constraints/$top.$mode.sdc]
set report_file [setting REPORT]
set path_count 5
set label "$corner $mode"

# Read position of the application and the bank write enables
set slot_from {u_app/krd_west_phase* u_app/krd_west_column* u_app/krd_east_phase* u_app/krd_east_column*}
set bank_cell fakeram7_256x256
set bank_pins {we_in}

proc path_line {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [format "%.1f ps %s (%s) -> %s (%s)" [get_property $path slack] $start [owner $start] $end [owner $end]]
}

# Report the worst slack, total and failing endpoints of one side
proc report_side {side name} {
  global label
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    finding "$label $name: no constrained path"
    return
  }
  # Describe the worst path before the totals, which free the path
  set worst [get_property [lindex $paths 0] slack]
  set where [path_line [lindex $paths 0]]
  set total [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  set text [format "%s %s wns %.1f ps, tns %.1f ps, %d failing endpoints" $label $name $worst $total $failing]
  if {$worst < 0} {
    finding $text
  } else {
    say $text
  }
  say "$label $name worst $where"
}

# Report the worst paths through a block's edge
proc report_crossing {side name} {
  global label path_count report_file block_instances
  set edge [get_pins -quiet [lmap instance $block_instances {string cat $instance /*}]]
  set paths [find_timing_paths -path_delay $side -through $edge -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  foreach path [lrange $paths 0 [expr {$path_count - 1}]] {
    say "$label $name across an edge [path_line $path]"
  }
  if {[llength $paths] && $report_file ne ""} {
    report_checks -path_delay $side -through $edge -group_path_count $path_count -endpoint_path_count 1 \
      -sort_by_slack -fields {slew capacitance fanout} >> $report_file
  }
}

# Report the slot path from the read position to the bank write enables
proc report_slot {side name} {
  global label slot_from bank_cell bank_pins report_file
  set from [get_pins -quiet $slot_from]
  set to {}
  foreach bank [get_cells -quiet -filter "ref_name == $bank_cell" *] {
    foreach pin $bank_pins {
      lappend to [get_pins [get_full_name $bank]/$pin]
    }
  }
  if {![llength $from] || ![llength $to]} {
    finding "$label slot path: [llength $from] read position pins, [llength $to] bank write enables"
    return
  }
  set paths [find_timing_paths -path_delay $side -through $from -to $to -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    finding "$label slot $name: no path from the read position to a bank write enable"
    return
  }
  say "$label slot $name [path_line [lindex $paths 0]]"
  if {$report_file ne ""} {
    report_checks -path_delay $side -through $from -to $to -fields {slew capacitance fanout} >> $report_file
  }
}

# Derate the blocks' memories as their own constraints do
# The top's constraints name only the banks, and the blocks' memories have a
# typical view only.
proc derate_block_macros {} {
  foreach cell [setting BLOCK_MACROS] {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$cell]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$cell]
  }
}

say "$label: $top with [llength $block_instances] block instances, constraints $sdc"
set failed [catch {
  read_views
  if {[read_design $top] && [read_parasitics] && [read_constraints $sdc]} {
    derate_block_macros
    check_annotation
    if {$report_file ne ""} {
      close [open $report_file w]
    }
    report_side max setup
    report_side min hold
    report_crossing max setup
    report_crossing min hold
    report_slot max setup
    report_slot min hold
  }
} message]
if {$failed} {
  finding "$label sta error: $message"
}

if {[llength $findings]} {
  say "FAIL $label, [llength $findings] findings"
  exit 1
}
say "PASS $label"
exit 0
