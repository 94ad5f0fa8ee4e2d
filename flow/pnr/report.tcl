# Reports of a placed level

# Setup slack of a corner: worst, total and the worst paths with their depth
proc corner_slack {corner count} {
  set paths [find_timing_paths -path_delay max -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_delay max -scenes $corner -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]
  set worst [lrange [lsort -command compare_slack $worst] 0 [expr {$count - 1}]]
  set rows {}
  # Depth counts the cells between the launching register or port and the endpoint.
  foreach path $worst {
    set start [get_property $path startpoint]
    set depth [expr {[get_property $start is_port] ? 0 : -1}]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        incr depth
      }
    }
    lappend rows [list [get_property $path slack] [get_full_name $start] \
      [get_full_name [get_property $path endpoint]] $depth]
  }
  set wns [expr {[llength $worst] ? [lindex $rows 0 0] : 0.0}]
  return [dict create wns $wns tns $total failing [llength $paths] paths $rows]
}

proc compare_slack {a b} {
  return [expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}]
}

proc report_level {file} {
  global plan setting level build_dir
  set out [open $file w]

  # Timing
  foreach corner {ss ff} {
    set result [corner_slack $corner 10]
    puts $out [format "setup_wns_%s_ps %.1f" $corner [dict get $result wns]]
    puts $out [format "setup_tns_%s_ps %.1f" $corner [dict get $result tns]]
    puts $out [format "setup_failing_endpoints_%s %d" $corner [dict get $result failing]]
    if {$corner eq "ss"} {
      set index 0
      foreach row [dict get $result paths] {
        lassign $row slack from to depth
        puts $out [format "worst_path_%d %.1f ps, depth %d, %s -> %s" [incr index] $slack $depth $from $to]
      }
    }
  }
  puts $out [format "hold_wns_ps %.1f" [sta::worst_slack_cmd min]]

  # Area and cells
  set areas [level_areas]
  set core [core_area]
  set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macro]}]
  puts $out [format "utilization_placed %.4f" [expr {$used / $core}]]
  if {[file exists $build_dir/floorplan.rpt]} {
    foreach line [split [string trim [read_file $build_dir/floorplan.rpt]] \n] {
      if {[lindex $line 0] in {utilization_predicted synthesized_cell_area_um2 growth_assumed}} {
        puts $out $line
      }
    }
  }
  puts $out [format "cell_area_um2 %.1f" [dict get $areas cells]]
  puts $out [format "cells %d" [dict get $areas count]]
  set flops 0
  set buffers 0
  foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $name]} {
      incr flops
    } elseif {[regexp {^(BUF|HB)} $name]} {
      incr buffers
    }
  }
  set slvt 0
  foreach inst [[block] getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  puts $out "flops $flops"
  puts $out [format "slvt_share %.3f" [expr {double($slvt) / [dict get $areas count]}]]
  puts $out "buffers $buffers"
  set die [[block] getDieArea]
  set core_box [[block] getCoreArea]
  puts $out [format "die_um %.3f x %.3f" [um [$die dx]] [um [$die dy]]]
  puts $out [format "core_um %.3f x %.3f" [um [$core_box dx]] [um [$core_box dy]]]
  close $out

  # Congestion from a quick global route
  set_routing_layers -signal M2-$setting(max_layer) -clock M4-$setting(max_layer)
  set_global_routing_layer_adjustment M2-$setting(max_layer) 0.3
  tee -variable route_log {global_route -allow_congestion -verbose -congestion_report_file $build_dir/place.congestion.rpt}
  set out [open $file a]
  foreach line [split $route_log \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+(\S+)\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> usage horizontal vertical total]} {
      puts $out "global_route_usage $usage"
      puts $out "global_route_overflow $total"
    }
  }
  close $out
  puts [read_file $file]
}
