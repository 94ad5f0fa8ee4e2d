# Floorplan and scan check of a placed level

source [file normalize [file dirname [info script]]/../pnr/setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/floorplan_steps.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place.odb"}]
puts "check: $level, $database"
read_db $database

set failures 0
set items 0
proc verdict {item ok detail} {
  global failures items
  incr items
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc layer_level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

proc box_um {box} {
  return [format "(%.2f %.2f %.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Scan inputs and output ports that a net reaches through buffers
proc through_buffers {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [is_scan_flop $inst]} {
        lappend flops $inst
      } elseif {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return [list $flops $ports]
}

# Gaps between partitions that hold no macro are channels
proc check_channels {} {
  global setting plan
  set blocks {}
  foreach inst [macros] {
    if {[[$inst getMaster] getName] in $setting(blocks)} {
      lappend blocks $inst
    }
  }
  set widths {}
  set wide {}
  foreach a $blocks {
    foreach b $blocks {
      if {[string compare [$a getName] [$b getName]] >= 0} {
        continue
      }
      set boxa [$a getBBox]
      set boxb [$b getBBox]
      foreach {axis low high other_low other_high} {x xMin xMax yMin yMax y yMin yMax xMin xMax} {
        set overlap [expr {min([$boxa $other_high], [$boxb $other_high]) - max([$boxa $other_low], [$boxb $other_low])}]
        if {$overlap <= 0} {
          continue
        }
        if {[$boxa $high] <= [$boxb $low]} {
          set gap [list [$boxa $high] [$boxb $low]]
        } elseif {[$boxb $high] <= [$boxa $low]} {
          set gap [list [$boxb $high] [$boxa $low]]
        } else {
          continue
        }
        lassign $gap from to
        set span [list [expr {max([$boxa $other_low], [$boxb $other_low])}] [expr {min([$boxa $other_high], [$boxb $other_high])}]]
        if {[gap_holds_macro $axis $from $to $span]} {
          continue
        }
        set width [um [expr {$to - $from}]]
        lappend widths [format "%s-%s %.2f" [$a getName] [$b getName] $width]
        if {$width > $plan(channel_limit)} {
          lappend wide [$a getName]-[$b getName]
        }
      }
    }
  }
  verdict channels [expr {[llength $widths] > 0 && [llength $wide] == 0}] \
    "[join $widths {, }] um (limit $plan(channel_limit))"
}

proc gap_holds_macro {axis from to span} {
  global setting
  lassign $span span_low span_high
  foreach inst [macros] {
    if {[[$inst getMaster] getName] in $setting(blocks)} {
      continue
    }
    set box [$inst getBBox]
    if {$axis eq "x"} {
      set inside [expr {[$box xMin] < $to && [$box xMax] > $from && [$box yMin] < $span_high && [$box yMax] > $span_low}]
    } else {
      set inside [expr {[$box yMin] < $to && [$box yMax] > $from && [$box xMin] < $span_high && [$box xMax] > $span_low}]
    }
    if {$inside} {
      return 1
    }
  }
  return 0
}

# M7 bands: a third of the die width, over tile interiors only
proc check_m7_reservation {} {
  global plan
  set die [[block] getDieArea]
  set tiles {}
  foreach inst [macros] {
    if {[[$inst getMaster] getName] eq "kpn_gen"} {
      lappend tiles [$inst getBBox]
    }
  }
  set intervals {}
  set outside {}
  set margin [dbu $plan(m7_band_margin)]
  foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} {
      continue
    }
    lappend intervals [list [$box xMin] [$box xMax]]
    set within 0
    foreach tile $tiles {
      if {[$box xMin] >= [$tile xMin] + $margin && [$box xMax] <= [$tile xMax] - $margin &&
          [$box yMin] >= [$tile yMin] + $margin && [$box yMax] <= [$tile yMax] - $margin} {
        set within 1
      }
    }
    if {!$within} {
      lappend outside [box_um $box]
    }
  }
  # Merge the bands along x; a column of bands over two tiles counts once.
  set covered 0
  set end -1
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval from to
    if {$from > $end} {
      incr covered [expr {$to - $from}]
      set end $to
    } elseif {$to > $end} {
      incr covered [expr {$to - $end}]
      set end $to
    }
  }
  set share [expr {double($covered) / [$die dx]}]
  verdict m7_reservation [expr {$share >= $plan(m7_share) - 1e-3 && [llength $outside] == 0 && [llength $intervals] > 0}] \
    [format "M7 blocked over %.1f%% of the die width (at least %.1f%%), %d bands outside a tile interior %s" \
      [expr {100 * $share}] [expr {100 * $plan(m7_share)}] [llength $outside] [lrange $outside 0 2]]
}

set die [[block] getDieArea]
set core [[block] getCoreArea]
set is_top [expr {[llength $setting(blocks)] > 0}]

# Outline
set height [um [$die dy]]
if {$is_top} {
  set ratio [expr {[um [$die dx]] / $height}]
  verdict outline [expr {$ratio >= 1.8 && $ratio <= 2.2}] \
    [format "die %.2f x %.2f um, %.2f times as wide as tall (1.8 to 2.2)" [um [$die dx]] $height $ratio]
} else {
  set wanted [snap $setting(die_height) $plan(grid_y)]
  verdict outline [expr {abs($height - $wanted) < 0.01}] \
    [format "die %.2f x %.2f um, height %.2f from the plan" [um [$die dx]] $height $wanted]
}

# Utilization
# The prediction adds the planned growth to the synthesized area; placement may not
# have used up more of that growth than planned.
set areas [level_areas]
set core_um2 [core_area]
set placed [expr {([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macro]) / $core_um2}]
if {!$is_top} {
  set synthesized {}
  if {[file exists $build_dir/floorplan.rpt]} {
    foreach line [split [read_file $build_dir/floorplan.rpt] \n] {
      if {[lindex $line 0] eq "synthesized_cell_area_um2"} {
        set synthesized [lindex $line 1]
      }
    }
  }
  if {$synthesized eq ""} {
    verdict utilization 0 "no synthesized area in $build_dir/floorplan.rpt"
  } else {
    set grown [expr {$synthesized * (1 + $plan(growth))}]
    set predicted [expr {(max($grown, [dict get $areas cells]) + [dict get $areas taps] + [dict get $areas macro]) / $core_um2}]
    verdict utilization [expr {abs($predicted - $plan(utilization)) <= $plan(utilization_tolerance)}] \
      [format "routed %.1f%% predicted (%.1f%% plus or minus %.1f), placed %.1f%%, growth %.0f%% assumed" \
        [expr {100 * $predicted}] [expr {100 * $plan(utilization)}] [expr {100 * $plan(utilization_tolerance)}] \
        [expr {100 * $placed}] [expr {100 * $plan(growth)}]]
    verdict growth [expr {[dict get $areas cells] <= $grown}] \
      [format "placed cells %.1f um2 against %.1f um2 planned for routing" [dict get $areas cells] $grown]
  }
} else {
  verdict utilization 1 [format "placed %.1f%% of the core (no target at the top)" [expr {100 * $placed}]]
}

# Macros: inside the core, orientation, keep-out and hold strip
set wanted_sides {}
foreach {master rule} $setting(macros) {
  dict lappend wanted_sides $master [dict get $rule pins]
}
foreach inst [lsort -command compare_names [macros]] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set name [$inst getName]
  if {[lsearch $setting(blocks) $master] >= 0} {
    continue
  }
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  verdict macro_placement $inside "$name [box_um $box] inside the core [box_um $core]"

  # Pins must face the larger free side of the core, and the side that the settings name.
  set side [pin_side $inst]
  set room [dict create \
    west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]]
  set opposite [dict get {west east east west south north north south} $side]
  set expected [expr {[dict exists $wanted_sides $master] ? [lindex [dict get $wanted_sides $master] 0] : "none"}]
  if {[dict exists $wanted_sides $master]} {
    dict set wanted_sides $master [lrange [dict get $wanted_sides $master] 1 end]
  }
  set ok [expr {[dict get $room $side] > [dict get $room $opposite]}]
  verdict macro_orientation [expr {$ok && ($side eq $expected || $master in $setting(blocks))}] \
    "$name [$inst getOrient], pins face $side (settings: $expected), [format %.1f [um [dict get $room $side]]] um of core on that side"

  # No row may come closer than the halo.
  set halo_x [dbu $plan(macro_halo_x)]
  set halo_y [dbu $plan(macro_halo_y)]
  set intruders 0
  foreach row [[block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo_x + 1 && [$row_box xMin] < [$box xMax] + $halo_x - 1 &&
        [$row_box yMax] > [$box yMin] - $halo_y + 1 && [$row_box yMin] < [$box yMax] + $halo_y - 1} {
      incr intruders
    }
  }
  verdict keep_out [expr {$intruders == 0}] \
    "$name: $intruders rows within the halo of $plan(macro_halo_x) x $plan(macro_halo_y) um"

  # The hold strip lies on the pin side, at least as wide as the inputs need.
  set buffer [[ord::get_db] findMaster $plan(hold_buffer)]
  set buffer_area [expr {[um [$buffer getWidth]] * [um [$buffer getHeight]]}]
  set inputs 0
  foreach term [[$inst getMaster] getMTerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set need [expr {$inputs * $plan(hold_buffers_per_pin) * $buffer_area / ([um [expr {[$box yMax] - [$box yMin]}]] * (1 - $plan(hold_strip_density)))}]
  set strip 0.0
  foreach blockage [[block] getBlockages] {
    if {[$blockage getMaxDensity] <= 0} {
      continue
    }
    set area [$blockage getBBox]
    set beside [expr {$side eq "east" ? abs([$area xMin] - [$box xMax]) : abs([$box xMin] - [$area xMax])}]
    if {$beside <= $halo_x + 1 && [$area yMin] <= [$box yMin] + 1 && [$area yMax] >= [$box yMax] - 1} {
      set strip [expr {max($strip, [um [expr {[$area xMax] - [$area xMin]}]])}]
    }
  }
  verdict hold_strip [expr {$strip + 1e-3 >= $need}] \
    [format "%s: %.2f um on the %s side for %d inputs (%.2f um needed)" $name $strip $side $inputs $need]
}

# Tiles of the top in their places and orientations
if {$is_top} {
  set tiles [lsort -command compare_names [macros_of kpn_gen]]
  foreach inst $tiles {place orient} $setting(tiles) {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 < ([$die xMin] + [$die xMax]) / 2 ? "west" : "east"}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 < ([$die yMin] + [$die yMax]) / 2 ? "south" : "north"}]
    verdict tile_orientation [expr {[$inst getOrient] eq $orient && "$y$x" eq $place}] \
      "[$inst getName] [$inst getOrient] in the $y$x (settings: $orient in the $place)"
  }
}

# Pins on their sides and in their share of the edge
set listed {}
set misplaced {}
foreach {side from to names} $setting(pins) {
  set length [expr {$side in {east west} ? [um [$die dy]] : [um [$die dx]]}]
  foreach name $names {
    dict set listed $name 1
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend misplaced "$name (no such port)"
      continue
    }
    set box [$bterm getBBox]
    set along [um [expr {$side in {east west} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]]
    set fraction [expr {$along / $length}]
    if {[port_side $bterm] ne $side || $fraction < $from - 0.005 || $fraction > $to + 0.005} {
      lappend misplaced "$name ([port_side $bterm] at [format %.3f $fraction])"
    }
  }
}
set unlisted {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
    lappend unlisted [$bterm getName]
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0 && [llength $unlisted] == 0}] \
  "[dict size $listed] pins listed, [llength $misplaced] off their side or share [lrange $misplaced 0 4], [llength $unlisted] not listed [lrange $unlisted 0 4]"

# Routing layers
set limit [expr {$is_top ? $plan(top_max_layer) : $plan(partition_max_layer)}]
verdict routing_layers [expr {$setting(max_layer) eq $limit}] \
  "the flow routes up to $setting(max_layer), the level may use up to $limit"
set top_level [layer_level $limit]
set high {}
foreach bterm [[block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [[block] getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] wire on [$layer getName]"
        break
      }
    }
  }
}
verdict layers_used [expr {[llength $high] == 0}] "[llength $high] shapes above $limit [lrange [lsort -unique $high] 0 3]"
if {!$is_top} {
  set supply_layers {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict set supply_layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  verdict supply_pins [expr {[dict keys $supply_layers] eq $setting(supply_pin_layer)}] \
    "supply pins on [dict keys $supply_layers], wanted on $setting(supply_pin_layer)"
}

# Taps
# Each cell needs a tap within the limit along both of its wells. A tap serves the
# wells of its own row, and the shared well of the row above or below.
set taps {}
foreach inst [[block] getInsts] {
  if {[is_tap $inst]} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set row_height [dbu $plan(row_height)]
set limit_dbu [dbu $plan(tap_limit)]
set far 0
set worst 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_tap $inst] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set y [$box yMin]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set distance_well {}
  foreach rows [list [list $y [expr {$y + $row_height}]] [list $y [expr {$y - $row_height}]]] {
    set best inf
    foreach row $rows {
      if {![dict exists $taps $row]} {
        continue
      }
      foreach span [dict get $taps $row] {
        lassign $span t0 t1
        set gap [expr {$t0 > $x1 ? $t0 - $x1 : ($x0 > $t1 ? $x0 - $t1 : 0)}]
        if {$gap < $best} {
          set best $gap
        }
      }
    }
    lappend distance_well $best
  }
  set distance [tcl::mathfunc::max {*}$distance_well]
  if {$distance > $limit_dbu} {
    incr far
  }
  if {$distance > $worst} {
    set worst $distance
  }
}
verdict taps [expr {$far == 0}] [format "%d cells beyond %.0f um of a tap, farthest %.1f um" $far $plan(tap_limit) [um $worst]]

# Scan chains
set prefixes [sync_prefixes]
set chains 0
set lengths {}
set problems {}
set members 0
set wanted_chains [concat {*}[dict values $setting(chains)]]
foreach index $wanted_chains {
  set port [[block] findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    lappend problems "no port scan_in\[$index\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set domains {}
  set visited {}
  set ends 0
  while {$net ne "NULL"} {
    lassign [through_buffers $net] flops ports
    if {"scan_out\[$index\]" in $ports} {
      set ends 1
    }
    set next {}
    foreach flop $flops {
      if {![dict exists $visited [$flop getName]]} {
        lappend next $flop
      }
    }
    if {[llength $next] != 1} {
      if {[llength $next] > 1} {
        lappend problems "chain $index forks after $length flops"
      }
      break
    }
    set flop [lindex $next 0]
    dict set visited [$flop getName] 1
    incr length
    dict set domains [clock_root [$flop findITerm CLK]] 1
    if {[is_sync_flop $flop $prefixes]} {
      lappend problems "synchronizer [$flop getName] in chain $index"
    }
    set net [[$flop findITerm QN] getNet]
  }
  if {!$ends} {
    lappend problems "chain $index does not reach scan_out\[$index\]"
  }
  if {[dict size $domains] != 1} {
    lappend problems "chain $index has [dict size $domains] clock domains ([dict keys $domains])"
  }
  if {$length > $plan(chain_limit)} {
    lappend problems "chain $index holds $length flops"
  }
  if {$length > 0} {
    incr chains
  }
  lappend lengths $length
  incr members $length
}
set scan_flops 0
foreach inst [[block] getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
verdict scan_chain_count [expr {$chains == [llength $wanted_chains] && $chains == $plan(chains_$level)}] \
  "$chains chains traced, [llength $wanted_chains] in the settings, $plan(chains_$level) in the interface"
verdict scan_chains [expr {[llength $problems] == 0 && $members == $scan_flops}] \
  "lengths [join $lengths { }] (limit $plan(chain_limit)), $members of $scan_flops scan flops chained [lrange $problems 0 3]"

# Channels and the M7 reservation over the tiles
if {$is_top} {
  check_channels
  check_m7_reservation
}

puts "check: $level, $items items, $failures failed"
exit [expr {$failures > 0}]
