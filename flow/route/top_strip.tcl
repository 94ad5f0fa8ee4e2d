# Repeaters of the top's nets across the application

# The application stands from the south edge of the core to the north strip, and
# M7, the top's highest layer, runs north, so a net from one side of the
# application to the other goes round it through the strip on the lower layers.
# In runs/011 such nets ran 250 to 300 um: a BUFx2 drove one load 102 um away
# through 290 um of M2 and M3 (0.90 ns of slew at SS), and drivers sized up to
# BUFx24 still left the load over the limit. A net over the slew limit whose loads
# lie across the application gets two buffers in the strip, one at each end, which
# take the far loads, so no stretch is longer than the way up to the strip.
proc far_loads {net west east} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list $iterm $x $y]
    }
  }
  if {$driver eq ""} {
    return {}
  }
  lassign $driver x y
  set far {}
  foreach load $loads {
    lassign $load iterm load_x
    if {($x <= $west && $load_x >= $east) || ($x >= $east && $load_x <= $west)} {
      lappend far $iterm
    }
  }
  return [list $x $y $far]
}

# Points that split a run up a lane into legs of at most the given length,
# from the bottom end up, the ends left out
proc leg_positions {x from_y to_y leg} {
  set length [expr {abs($to_y - $from_y)}]
  set count [expr {int(ceil($length / $leg)) - 1}]
  set positions {}
  for {set index 1} {$index <= $count} {incr index} {
    lappend positions [list $x [expr {$from_y + ($to_y - $from_y) * $index / ($count + 1)}]]
  }
  return $positions
}

proc strip_repeaters {limit buffer prefix {leg 90} {pins ""}} {
  set app [lindex [lmap inst [macros] {expr {[[$inst getMaster] getName] eq "kpn_app" ? $inst : [continue]}}] 0]
  set box [$app getBBox]
  set west [um [$box xMin]]
  set east [um [$box xMax]]
  set strip_y [expr {([um [$box yMax]] + [um [[[block] getCoreArea] yMax]]) / 2}]
  set inserted {}
  set touched {}
  set nets {}
  if {$pins eq ""} {
    set pins [slew_pins $limit]
  }
  foreach pin $pins {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net ne ""} {
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net getSigType] ne "CLOCK"} {
        dict set nets [$db_net getName] $db_net
      }
    }
  }
  uplevel #0 $::slew_before_edits
  dict for {name net} $nets {
    lassign [far_loads $net $west $east] x driver_y far
    if {[llength $far] == 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    # Strip ends by the driver's side
    if {$x <= $west} {
      set near_x [expr {$west - 2.0}]
      set far_x [expr {$east + 2.0}]
    } else {
      set near_x [expr {$east + 2.0}]
      set far_x [expr {$west - 2.0}]
    }
    # Chain of buffers from the far loads back to the driver: down the far lane
    # every leg of wire, the two ends of the strip, and down the near lane
    set far_y 0.0
    foreach iterm $far {
      set box [$iterm getBBox]
      set far_y [expr {$far_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]] / [llength $far]}]
    }
    set positions [leg_positions $far_x $far_y $strip_y $leg]
    lappend positions [list $far_x $strip_y] [list $near_x $strip_y]
    foreach position [lreverse [leg_positions $near_x $driver_y $strip_y $leg]] {
      lappend positions $position
    }
    set pins [lmap iterm $far {get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]}]
    set load [lindex $far 0]
    set cells {}
    foreach position $positions {
      incr ::slew_index
      insert_buffer -buffer_cell $buffer -load_pins $pins -location $position \
        -buffer_name ${prefix}_$::slew_index -net_name ${prefix}_net_$::slew_index
      set cell [net_driver [$load getNet]]
      lappend cells $cell
      set load [lindex [lmap term [$cell getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
      set pins [get_pins [$cell getName]/[[$load getMTerm] getName]]
    }
    puts "strip: $name, [llength $far] loads across [$app getName] through [llength $cells] buffers"
    lappend inserted {*}[lmap cell $cells {$cell getName}]

    # Rename the driver's net, so that the extracted wires of the old route are
    # not read back onto it
    incr ::slew_index
    set renamed ${prefix}_net_$::slew_index
    $net rename $renamed
    lappend touched $renamed
    foreach cell $cells {
      foreach term [$cell getITerms] {
        if {([$term isInputSignal] || [$term isOutputSignal]) && [$term getNet] ne "NULL"} {
          lappend touched [[$term getNet] getName]
        }
      }
    }
  }
  return [list $inserted [lsort -unique $touched]]
}
