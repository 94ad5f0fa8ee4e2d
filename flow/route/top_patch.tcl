# Hold patch of the routed top

# The hold stage judges its endpoints and slews before it routes, with the wires
# of its new cells estimated. On the routed result a scan input behind a new slew
# buffer and a bank's write data missed hold by 5.0 and 2.5 ps at FF, and two
# nets kept their slew over the limit; in a clean rebuild one input path missed
# setup by 1.9 ps at SS. This stage reads the hold stage's extraction, mends those
# that remain, and routes only their nets again.
source [file dirname [info script]]/common.tcl
stage_begin patch

set patch(margins) {ff 5 ss 3 tt 3}
set patch(targets) {ff 8 ss 5 tt 5}
set patch(setup_margin) 10
set patch(setup_target) 5
set patch(setup_rounds) 20
set patch(buffer) BUFx2_ASAP7_75t_[primary_vt]
set patch(chain) 3
set patch(iterations) 24

file delete -force $build_dir/patch.odb $build_dir/patch.drc.rpt $build_dir/patch_after.rpt $build_dir/patch_unrouted.odb \
  $build_dir/patch_restart.pins

read_db $build_dir/hold.odb
read_corners $route_corners
restrict_cells

source $route_dir/top_droute.tcl

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

read_extracted $build_dir/hold.spef
report_corners $build_dir/patch_before.rpt

# Endpoints under the margin at any corner
set endpoints {}
foreach {corner margin} $patch(margins) {
  foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} {
      puts "patch: port [get_full_name $pin] under the margin, left alone"
      continue
    }
    dict set endpoints [get_full_name $pin] $pin
  }
}
puts "patch: [dict size $endpoints] endpoints under the margin"

# Hold slack of a pin less its target, worst corner
proc hold_shortfall {pin targets} {
  set worst inf
  foreach {corner target} $targets {
    set path [lindex [find_timing_paths -path_delay min -to $pin -scenes $corner -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack] - $target)}]
    }
  }
  return $worst
}

proc setup_slack {pin} {
  set path [lindex [find_timing_paths -path_delay max -to $pin -scenes ss -group_path_count 1 -endpoint_path_count 1] 0]
  return [expr {$path eq "" ? "inf" : [get_property $path slack]}]
}

set_routing_layers -signal M2-$setting(max_layer) -clock M4-$setting(max_layer)
foreach {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

# Buffer each endpoint on its own spot
set added {}
set touched {}
set index 0
dict for {name pin} $endpoints {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
  lappend touched [[$iterm getNet] getName]
  set box [$iterm getBBox]
  set location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set before [hold_shortfall $pin $patch(targets)]
  set cells {}
  for {set link 0} {$link < $patch(chain)} {incr link} {
    insert_buffer -buffer_cell $patch(buffer) -load_pins $pin -location $location \
      -buffer_name hold_patch_$index -net_name hold_patch_net_$index
    incr index
    lappend cells [net_driver [$iterm getNet]]
    set shortfall [hold_shortfall $pin $patch(targets)]
    if {$shortfall >= 0} {
      break
    }
  }
  set setup [setup_slack $pin]
  if {$setup < $patch(setup_margin)} {
    error [format "patch: %s would keep %.1f ps of setup, under the margin" $name $setup]
  }
  foreach cell $cells {
    lappend added [$cell getName]
    foreach term [$cell getITerms] {
      if {([$term isInputSignal] || [$term isOutputSignal]) && [$term getNet] ne "NULL"} {
        lappend touched [[$term getNet] getName]
      }
    }
  }
  puts [format "patch: %s %d buffers, %.1f to %.1f ps from the target, setup %.1f ps" $name [llength $cells] $before $shortfall $setup]
}

# Take long climbs out of the tiles' M7 bands
# A net from the channel between two tiles to the north strip must climb on M7
# outside the band over the tile. Two such nets, driven from the middle of the
# channel, ran 250 um with 50 um on M2 and M3 and kept 0.36 and 0.48 ns of slew
# behind a BUFx24. A driver that cannot grow further gets a buffer in its own
# strip, beside the band's edge nearest its far loads, so that the climb starts
# there on M7 from a fresh driver. Other drivers over the limit go up in size.
source $route_dir/top_repair.tcl
set patch(slew_limit) 320
set patch(slew_margin) 5
set patch(climb) 40
set patch(slew_buffer) BUFx12f_ASAP7_75t_[primary_vt]
set bands {}
foreach obstruction [[block] getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
    lappend bands [list [um [$box xMin]] [um [$box xMax]]]
  }
}

proc outside_bands {x bands} {
  foreach band $bands {
    lassign $band low high
    if {$x > $low - 1.5 && $x < $high + 1.5} {
      return [expr {$x - $low < $high - $x ? $low - 1.5 : $high + 1.5}]
    }
  }
  return $x
}

set slew_limit [expr {$patch(slew_limit) * (1 - $patch(slew_margin) / 100.0)}]
set slew_nets {}
foreach pin [slew_pins $slew_limit] {
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
  if {[$net getSigType] ne "CLOCK"} {
    dict set slew_nets [$net getName] $net
  }
}
set_max_transition $patch(slew_limit) [current_design]
set resized {}
dict for {name net} $slew_nets {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set master [[$driver getMaster] getName]
  set larger [larger_cell $master 3]
  if {$larger ne ""} {
    replace_cell [$driver getName] $larger
    puts "patch: [$driver getName] $master to $larger for slew"
    lappend resized [$driver getName]
    lappend touched $name
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set driver_y [um $driver_y]
  set far {}
  set far_x 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {abs($y - $driver_y) > $patch(climb)} {
      lappend far [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      set far_x [expr {$far_x + $x}]
    }
  }
  if {[llength $far] == 0} {
    puts "patch: $name over the slew limit with no climb, left alone"
    continue
  }
  set x [outside_bands [expr {$far_x / [llength $far]}] $bands]
  insert_buffer -buffer_cell $patch(slew_buffer) -load_pins $far -location [list $x $driver_y] \
    -buffer_name slew_patch_$index -net_name slew_patch_net_$index
  incr index
  set cell [net_driver [sta::sta_to_db_net [get_nets -of_objects [lindex $far 0]]]]
  lappend added [$cell getName]
  lappend touched $name
  foreach term [$cell getITerms] {
    if {([$term isInputSignal] || [$term isOutputSignal]) && [$term getNet] ne "NULL"} {
      lappend touched [[$term getNet] getName]
    }
  }
  puts [format "patch: %s climbs from %s at x %.1f, y %.1f" $name [$cell getName] $x $driver_y]
}

# Take nets across the application through repeaters in the strip
# A driver sized up above can still leave its far loads over the limit: a BUFx24
# in the west gap left 0.61 ns of slew at a load 116 um away across the
# application, whose net went round through the strip. The hold stage's remedy
# follows the sizing here too.
source $route_dir/top_strip.tcl
lassign [strip_repeaters $slew_limit $patch(slew_buffer) strip_patch] strip_cells nets
lappend added {*}$strip_cells
lappend touched {*}$nets
puts "patch: [llength $strip_cells] repeaters on nets across the application"

# Setup misses at SS that the hold stage leaves, by cell size
source $route_dir/top_setup.tcl
set setup_resized [repair_setup_by_size $patch(setup_target) [dict get $patch(margins) ff] $patch(setup_rounds)]
foreach name $setup_resized {
  lappend resized $name
  foreach term [[[block] findInst $name] getITerms] {
    if {([$term isInputSignal] || [$term isOutputSignal]) && [$term getNet] ne "NULL"} {
      lappend touched [[$term getNet] getName]
    }
  }
}
puts [format "patch: %d cells sized for setup, worst setup at ss %.1f ps" [llength $setup_resized] [worst_slack ss max]]
set touched [lsort -unique $touched]

# Legalize the new cells only
set new_cells [dict create {*}[concat {*}[lmap name [concat $added $resized] {list $name 1}]]]
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the changed nets again
progress "routing"
# A net that the strip repeaters renamed is routed under its new name.
foreach name $touched {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    puts "patch: $name renamed, routed under its new name"
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
connect_supplies
global_route -end_incremental -congestion_report_file $build_dir/patch_congestion.rpt

# Route, and finish the stage here or in the restart session
set out [open $build_dir/patch_changes.rpt w]
puts $out "patch_endpoints [dict size $endpoints]"
puts $out "patch_cells [llength $added]"
puts $out "slew_resized_cells [llength $resized]"
puts $out "rerouted_nets [llength $touched]"
close $out
if {![route_changes patch $patch(iterations)]} {
  finish_routed patch $patch(iterations)
}
stage_end
