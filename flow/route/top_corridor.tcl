# Repeaters of nets from the west channel to the north strip along their way

# s_axis_luma_tvalid arrives 380 ps into the 842 ps cycle at the west pins, in the
# channel between the west tiles, and its loads (the luma stage's TREADY, valid and
# start-of-frame registers) stand in the north strip at the application's
# north-west corner. The placement stage buffers the net along the straight line
# between them, which crosses the north-west tile, where no cell can stand. In
# runs/025 its last repeater stood in the strip west of the tile's east edge: the
# wire climbed past the tile's east edge and came back 42 um west along the strip
# on M2, a slew repeater of this stage drove that detour (40.7 fF, 293 ps of slew
# at its far end), and the path missed setup by 46.4 ps after routing (release 1.0
# kept +54 ps on the same floorplan). The luma stage's TLAST and TUSER registers
# stand at the same pins, and their nets to the framing check in the strip took
# the same way: once this stage had rebuilt the TVALID chain alone, the repeaters
# that the hold and patch stages put on them left 425.6 and 343.3 ps of slew at
# sign-off, the first with a repeater 34 um back west of the one before it.
#
# Every net driven in the channel between the west tiles, by a cell other than a
# buffer or by an input port's buffer, whose chain of single-load buffers ends on
# loads in the north strip east of the west tiles, has that chain taken out and
# built again along the channel and the gap between the west banks, up the lane
# between the north-west bank and the application, and into the strip, with a
# repeater at the end of each leg.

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

# Chain of buffers from a load of a net: each buffer is the only load of the net
# before it. Returns {buffers loads}.
proc corridor_chain {first} {
  set chain {}
  set inst [$first getInst]
  while {1} {
    lappend chain $inst
    set net [corridor_output $inst]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set next [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$next getMaster] getName]] || [$next isFixed]} {
      return [list $chain $loads]
    }
    set inst $next
  }
}

# The floorplan's channel, lane and strip, in um
proc corridor_geometry {} {
  set app [lindex [lmap inst [macros] {expr {[[$inst getMaster] getName] eq "kpn_app" ? $inst : [continue]}}] 0]
  set app_box [$app getBBox]
  set geometry [dict create strip_low [um [$app_box yMax]] \
    strip_y [expr {([um [$app_box yMax]] + [um [[[block] getCoreArea] yMax]]) / 2}]]
  set lane_west -inf
  set tiles {}
  foreach inst [macros] {
    set box [$inst getBBox]
    if {[$box xMax] > [$app_box xMin]} {
      continue
    }
    if {[$box yMax] > [$app_box yMax] - [dbu 10]} {
      set lane_west [expr {max($lane_west, [um [$box xMax]])}]
    }
    if {[[$inst getMaster] getName] eq "kpn_gen"} {
      lappend tiles [list [um [$box yMin]] [um [$box yMax]] [um [$box xMax]]]
    }
  }
  if {$lane_west == -inf || [llength $tiles] != 2} {
    error "corridor: the floorplan has no lane west of [$app getName] or not two west tiles"
  }
  lassign [lsort -real -index 0 $tiles] south north
  dict set geometry lane_west $lane_west
  dict set geometry lane_x [expr {($lane_west + [um [$app_box xMin]]) / 2}]
  dict set geometry channel_east [expr {max([lindex $south 2], [lindex $north 2])}]
  dict set geometry channel_low [lindex $south 1]
  dict set geometry channel_high [lindex $north 0]
  return $geometry
}

# Nets to rebuild: {driver_iterm first_buffer_iterm} pairs
proc corridor_nets {geometry} {
  set found {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    # A buffer drives only as an input port's buffer
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set input [[$inst findITerm A] getNet]
      if {$input eq "NULL" || [llength [$input getBTerms]] == 0} {
        continue
      }
    }
    lassign [corridor_pin_xy $driver] x y
    if {$x > [dict get $geometry channel_east] || $y < [dict get $geometry channel_low] || $y > [dict get $geometry channel_high]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]] || [[$iterm getInst] isFixed]} {
        continue
      }
      lassign [corridor_chain $iterm] chain loads
      set far 1
      foreach load $loads {
        lassign [corridor_pin_xy $load] load_x load_y
        if {$load_y < [dict get $geometry strip_low] || $load_x < [dict get $geometry channel_east]} {
          set far 0
        }
      }
      if {$far} {
        lappend found [list $driver $iterm]
      }
    }
  }
  return $found
}

# Rebuild one chain from a driver pin through its first buffer
# Returns the names of the new repeaters.
proc corridor_rebuild {geometry driver first buffer leg prefix} {
  set head [$driver getNet]
  set label "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  lassign [corridor_chain $first] chain loads
  set load_x 0.0
  set load_y 0.0
  foreach iterm $loads {
    lassign [corridor_pin_xy $iterm] x y
    set load_x [expr {$load_x + $x / [llength $loads]}]
    set load_y [expr {$load_y + $y / [llength $loads]}]
  }
  puts "corridor: $label, chain [lmap inst $chain {$inst getName}], loads [lmap iterm $loads {[$iterm getInst] getName}]"

  # Take the chain out: the loads move to the driver's net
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

  # New repeaters from the loads back to the driver
  lassign [corridor_pin_xy $driver] start_x start_y
  set lane_x [dict get $geometry lane_x]
  set strip_y [dict get $geometry strip_y]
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
    $label [llength $chain] [llength $cells] $length [llength $loads] $load_x $load_y]
  return $cells
}

# Rebuild every such chain
proc corridor_repeaters {buffer leg prefix} {
  set geometry [corridor_geometry]
  set nets [corridor_nets $geometry]
  if {[llength $nets] == 0} {
    error "corridor: no net from the west channel reaches the north strip through buffers"
  }
  set cells {}
  foreach item $nets {
    lassign $item driver first
    lappend cells {*}[corridor_rebuild $geometry $driver $first $buffer $leg $prefix]
  }
  puts "corridor: [llength $nets] nets, [llength $cells] repeaters"
  return $cells
}
set ::corridor_index 0
