# Repeaters of a stream input along the way that its wire can take

# s_axis_luma_tvalid arrives 380 ps into the 842 ps cycle at the west pins, in the
# channel between the west tiles, and its loads (the luma stage's TREADY, valid and
# start-of-frame registers) stand in the north strip at the application's
# north-west corner. The placement stage buffers the net along the straight line
# between them, which crosses the north-west tile, where no cell can stand. In
# runs/025 its last repeater stood in the strip west of the tile's east edge: the
# wire climbed past the tile's east edge and came back 42 um west along the strip
# on M2, a slew repeater of this stage drove that detour (40.7 fF, 293 ps of slew
# at its far end), and the path missed setup by 46.4 ps after routing (release 1.0
# kept +54 ps on the same floorplan). Here the chain from the port's buffer to the
# loads is taken out and built again along the channel and the gap between the
# west banks, up the lane between the north-west bank and the application, and
# into the strip, with a repeater at the end of each leg.

# Output net of an instance
proc corridor_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "corridor: [$inst getName] has no output"
}

# Centre of an instance's pin, in um
proc corridor_pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Points along a polyline, one every leg of its length or less, the ends left out
proc corridor_positions {points leg} {
  set lengths {}
  set total 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    lappend lengths $length
    set total [expr {$total + $length}]
  }
  set count [expr {int(ceil($total / $leg)) - 1}]
  set positions {}
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$total * $index / ($count + 1)}]
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] length $lengths {
      if {$along <= $length} {
        set share [expr {$length > 0 ? $along / $length : 0.0}]
        lappend positions [list [expr {[lindex $a 0] + ([lindex $b 0] - [lindex $a 0]) * $share}] \
          [expr {[lindex $a 1] + ([lindex $b 1] - [lindex $a 1]) * $share}]]
        break
      }
      set along [expr {$along - $length}]
    }
  }
  return [list $total $positions]
}

# Rebuild the chain of one input port
# Returns the names of the new repeaters.
proc corridor_repeaters {port buffer leg prefix} {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "corridor: no port $port"
  }
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    error "corridor: $port does not drive one buffer alone"
  }
  set port_buffer [[lindex $iterms 0] getInst]
  set head [corridor_output $port_buffer]

  # The chain: buffers that are each the only load of the net before them
  set chain {}
  set net $head
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} {
      break
    }
    lappend chain $inst
    set net [corridor_output $inst]
  }

  # The floorplan's lane and strip
  set app [lindex [lmap inst [macros] {expr {[[$inst getMaster] getName] eq "kpn_app" ? $inst : [continue]}}] 0]
  set app_box [$app getBBox]
  set lane_west -inf
  foreach inst [macros] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "BLOCK" && [$box xMax] <= [$app_box xMin] && [$box yMax] > [$app_box yMax] - [dbu 10]} {
      set lane_west [expr {max($lane_west, [um [$box xMax]])}]
    }
  }
  if {$lane_west == -inf} {
    error "corridor: no macro west of [$app getName] reaches the north strip"
  }
  set lane_x [expr {($lane_west + [um [$app_box xMin]]) / 2}]
  set strip_y [expr {([um [$app_box yMax]] + [um [[[block] getCoreArea] yMax]]) / 2}]

  # The loads must stand in the strip east of the lane
  set load_x 0.0
  set load_y 0.0
  foreach iterm $loads {
    lassign [corridor_pin_xy $iterm] x y
    if {$y < [um [$app_box yMax]] || $x < $lane_west} {
      error "corridor: $port has a load at ($x, $y) outside the north strip east of the lane"
    }
    set load_x [expr {$load_x + $x / [llength $loads]}]
    set load_y [expr {$load_y + $y / [llength $loads]}]
  }

  # Take the chain out: the loads move to the port buffer's net
  puts "corridor: $port through [$port_buffer getName], chain [lmap inst $chain {$inst getName}], loads [lmap iterm $loads {[$iterm getInst] getName}]"
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $head
  }
  foreach inst $chain {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" && [$iterm getNet] ne $head} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach old [lsort -unique $nets] {
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
  }

  # New repeaters from the loads back to the port
  lassign [corridor_pin_xy [lindex [lmap iterm [$port_buffer getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]] start_x start_y
  set points [list [list $start_x $start_y] [list $lane_x $start_y] [list $lane_x $strip_y] [list $load_x $load_y]]
  lassign [corridor_positions $points $leg] length positions
  set pins [lmap iterm $loads {get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]}]
  set load [lindex $loads 0]
  set cells {}
  foreach position [lreverse $positions] {
    incr ::corridor_index
    insert_buffer -buffer_cell $buffer -load_pins $pins -location $position \
      -buffer_name ${prefix}_$::corridor_index -net_name ${prefix}_net_$::corridor_index
    set inst ""
    foreach iterm [[$load getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || [[$inst getMaster] getName] ne $buffer} {
      error "corridor: insert_buffer put no $buffer before [[$load getInst] getName]"
    }
    lappend cells [$inst getName]
    set load [$inst findITerm A]
    set pins [get_pins [string map {\\ {}} [$inst getName]]/A]
  }
  puts [format "corridor: %s, %d chain buffers replaced by %d repeaters over %.0f um to %d loads at (%.1f, %.1f)" \
    $port [llength $chain] [llength $cells] $length [llength $loads] $load_x $load_y]
  return $cells
}
set ::corridor_index 0
