# Clock tree and routing session setup

source [file dirname [info script]]/../pnr/setup.tcl
set route_dir [file normalize [file dirname [info script]]]

# Corners of the repair sessions
# The typical corner is loaded beside the slow and the fast one because the clock-pin
# slew is judged there.
set route_corners {ss tt ff}

# Tree settings
# The tree buffers are SLVT, which cuts the insertion delay by a tenth; the port
# budgets lose the 5% derates of the whole insertion delay. The memories are clocked
# early by about the hold time of their inputs (50 ps, 55 ps with the typical-only
# derate) at the fast corner, where hold binds.
set tree(vt) SL
set tree(buffers) {4 8 12 16f}
set tree(port_buffer) BUFx12f_ASAP7_75t_SL
set tree(cluster_size) 20
set tree(cluster_diameter) 40
set tree(memory_early) 60
set tree(memory_corner) ff
set tree(memory_port_taps) {0.0 0.33 0.67 1.0}
set tree(memory_sizes) {
  {BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L} {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L}
  {BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L} {BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L}
}
set tree(setup_margin) 10
set tree(hold_margin) 4

# Routing settings
# Global-route adjustments are the share of each layer's tracks kept from the
# global router; they are derived from the congestion report of the first run.
set route(adjustments) {M2 0.5 M3 0.3 M4 0.3 M5 0.4 M6 0.3}
set route(setup_margin) 5
set route(hold_margin) 8
set route(iterations) 64
set route(threads) [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $threads}]
set route(fill) [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
set route(physical_cells) {TAPCELL* FILLER*}

# Clock wires
# Tree nets are routed on M4 to M6, mostly M5, at about 19 ohm/um. The platform's
# average of 51 ohm/um for clock wires makes the tree builder over-buffer and
# overstates insertion delay by about half.
proc set_clock_wire_rc {} {
  set_wire_rc -clock -layer M5
}

# Functional constraints after the tree
# The scan enable is released so that the shift paths, which are direct flop-to-flop
# wires, are repaired for hold together with the functional paths.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints func
  set_clock_wire_rc
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
}

# Supply connections of added cells
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# Macro clock pins
proc macro_clock_pins {} {
  set pins {}
  foreach inst [macros] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "clk"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Worst slack and total negative slack of a corner, in ps
proc corner_slack {corner delay} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  # One path comes back for each path group (clk, pclk, ...), not in slack order.
  set wns ""
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$wns eq "" || $slack < $wns} {
      set wns $slack
    }
  }
  if {$wns eq ""} {
    set wns 0.0
  }
  return [list $wns $total [llength $paths]]
}

# Register clock latencies of a corner: mean, earliest, latest, in ps
# The latency of a pin is taken midway between its early and late arrival, as the
# port budgets take it.
proc register_latency {corner} {
  lassign [::clock_arrival::measure clk] name pins means
  set values {}
  dict for {pin corners} $pins {
    if {[dict exists $corners $corner]} {
      lappend values [dict get $corners $corner]
    }
  }
  set scale 1e12
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values] * $scale}]
  set low [expr {[tcl::mathfunc::min {*}$values] * $scale}]
  set high [expr {[tcl::mathfunc::max {*}$values] * $scale}]
  return [list $mean $low $high [llength $values]]
}

# Clock latency of a pin at a corner, in ps
proc pin_latency {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times clk $corner]} {
    return ""
  }
  return [expr {[dict get $times clk $corner] * 1e12}]
}

# Largest slew at the clock pins of registers, gates and macros at a corner, in ps
proc clock_pin_slew {corner} {
  set worst 0.0
  set where ""
  set scene [list [sta::find_scene $corner]]
  foreach pin [get_pins -hierarchical */* -filter "is_clock==1"] {
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew_scenes_string rise $scene max 0 2], [$vertex slew_scenes_string fall $scene max 0 2])}]
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  return [list $worst $where]
}

proc file_text {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

# Markers in a detailed-route report
proc route_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  return [llength [regexp -all -inline {violation type:} [file_text $file]]]
}

# Cells by name prefix
proc count_cells {pattern} {
  set count 0
  foreach inst [[block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# Stage report: timing, clock tree and area as NAME VALUE lines
proc report_stage {file} {
  global route_corners
  set out [open $file w]
  lassign [corner_slack ss max] wns tns failing
  puts $out [format "setup_wns_ss_ps %.1f" $wns]
  puts $out [format "setup_tns_ss_ps %.1f" $tns]
  puts $out "setup_failing_endpoints_ss $failing"
  foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 5 -endpoint_path_count 1] {
    puts $out [format "worst_setup_ss %.1f ps %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  lassign [corner_slack ff min] wns tns failing
  puts $out [format "hold_wns_ff_ps %.1f" $wns]
  puts $out [format "hold_tns_ff_ps %.1f" $tns]
  puts $out "hold_failing_endpoints_ff $failing"
  lassign [corner_slack ss min] wns tns failing
  puts $out [format "hold_wns_ss_ps %.1f" $wns]
  foreach corner $route_corners {
    lassign [register_latency $corner] mean low high count
    puts $out [format "insertion_%s_ps %.1f" $corner $mean]
    puts $out [format "latency_spread_%s_ps %.1f (%.1f to %.1f over %d registers)" $corner [expr {$high - $low}] $low $high $count]
    foreach iterm [macro_clock_pins] {
      set name [[$iterm getInst] getName]/clk
      set latency [pin_latency $name $corner]
      if {$latency ne ""} {
        puts $out [format "macro_early_%s_ps %.1f %s" $corner [expr {$mean - $latency}] $name]
      }
    }
  }
  lassign [clock_pin_slew tt] slew where
  puts $out [format "clock_pin_slew_tt_ps %.1f %s" $slew $where]
  lassign [clock_pin_slew ss] slew where
  puts $out [format "clock_pin_slew_ss_ps %.1f %s" $slew $where]
  set areas [level_areas]
  puts $out [format "utilization %.4f" [expr {([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macro]) / [core_area]}]]
  puts $out [format "cell_area_um2 %.1f" [dict get $areas cells]]
  puts $out "cells [dict get $areas count]"
  puts $out "clock_buffers [count_cells clkbuf*]"
  puts $out "hold_buffers [count_cells hold*]"
  close $out
  puts [file_text $file]
}
