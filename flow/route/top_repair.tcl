# Slew repair of the top by driver strength

# Die-crossing nets pass over the partitions, where no buffer can stand, so a net
# that leaves one strip for another is as long as the partition between them is
# wide. repair_design on the placement estimate left such nets to small drivers:
# after routing, sign-off read 206 pins over the 320 ps limit at SS, the worst at
# 0.90 ns behind a BUFx2 whose single load stood 102 um away (56 fF of wire).
# The procedures below take the pins over a reduced limit on the parasitics that
# the session holds. A buffer or inverter that drives one goes up its size ladder;
# any other driver, a partition pin or a register, gets a strong buffer at its
# output that takes all its loads. The caller legalizes and routes the changes.

# Pins over a slew limit in ps, as the timer reports them
proc slew_pins {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Next sizes of a buffer or inverter, or "" for any other cell or the largest size
proc larger_cell {master steps} {
  set ladders {
    BUF {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f x24}
    INV {x1 x2 x3 x4 x5 x6 x8 x11 x13}
  }
  if {![regexp {^(BUF|INV)(x[0-9]+f?)(_ASAP7_75t_\w+)$} $master -> kind size suffix]} {
    return ""
  }
  set ladder [dict get $ladders $kind]
  set index [lsearch -exact $ladder $size]
  if {$index < 0 || $index == [llength $ladder] - 1} {
    return ""
  }
  return $kind[lindex $ladder [expr {min($index + $steps, [llength $ladder] - 1)}]]$suffix
}

# Driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set ::slew_index 0
set ::slew_driver_share 0.0
set ::slew_before_edits {}
set ::slew_wire_nets {}

# Worst slew at a driver's output pin on a net, in ps
proc driver_slew {driver net} {
  foreach term [$driver getITerms] {
    if {[$term isOutputSignal] && [$term getNet] eq $net} {
      set name [string map {\\ {}} "[$driver getName]/[[$term getMTerm] getName]"]
      return [get_property [get_pins $name] slew_max]
    }
  }
  return 0.0
}

# Repeater halfway between a driver and the centre of its loads, taking them all
proc wire_repeater {driver net sta_net buffer prefix} {
  set loads {}
  set x 0.0
  set y 0.0
  set driver_at ""
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set point [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {[$iterm isOutputSignal]} {
      set driver_at $point
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
  }
  if {$driver_at eq "" || [llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set count [llength $loads]
  set location [list [expr {([lindex $driver_at 0] + $x / $count) / 2}] [expr {([lindex $driver_at 1] + $y / $count) / 2}]]
  set load_pins [get_pins -of_objects $sta_net -filter "direction==input"]
  incr ::slew_index
  if {[catch {insert_buffer -buffer_cell $buffer -load_pins $load_pins -location $location \
      -buffer_name ${prefix}_$::slew_index -net_name ${prefix}_net_$::slew_index} message]} {
    puts "slew: no repeater after [$driver getName]: $message"
    return ""
  }
  return [net_driver [[lindex $loads 0] getNet]]
}

# One round of repair: returns {resized inserted touched}, lists of instance and
# net names. Pins on nets driven by a port are left to the port buffers.
proc repair_slew_round {limit steps buffer prefix {pins ""}} {
  if {$pins eq ""} {
    set pins [slew_pins $limit]
  }
  set nets {}
  foreach pin $pins {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net eq ""} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK"} {
      continue
    }
    set driver [net_driver $db_net]
    set slew [expr {$driver eq "NULL" ? 0.0 : [driver_slew $driver $db_net]}]
    dict set nets [$db_net getName] [list $net $db_net $slew]
  }

  # Judge every net before the first change, which may switch the parasitics
  uplevel #0 $::slew_before_edits
  set resized {}
  set inserted {}
  set touched {}
  dict for {name pair} $nets {
    lassign $pair sta_net net slew
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[$driver getMaster] getName]
    set larger [larger_cell $master $steps]

    # Split a net whose wire sets the slew
    # A buffer or inverter whose own output stays well under the limit cannot make
    # its far loads faster by size: in runs/016 the global stage sized 130 such
    # drivers, some to BUFx24, and the hold stage's repeaters mended them later. A
    # repeater halfway to the loads takes them instead.
    if {$larger ne "" && $slew < $::slew_driver_share * $limit} {
      set repeater [wire_repeater $driver $net $sta_net $buffer $prefix]
      if {$repeater ne ""} {
        puts [format "slew: %s (%s) drives at %.0f ps, repeater %s" [$driver getName] $master $slew [$repeater getName]]
        lappend ::slew_wire_nets $name
        lappend inserted [$repeater getName]
        foreach term [$repeater getITerms] {
          if {([$term isInputSignal] || [$term isOutputSignal]) && [$term getNet] ne "NULL"} {
            lappend touched [[$term getNet] getName]
          }
        }
        lappend touched [$net getName]
        continue
      }
    }
    if {$larger ne ""} {
      replace_cell [$driver getName] $larger
      puts "slew: [$driver getName] $master to $larger"
      lappend resized [$driver getName]
      foreach term [$driver getITerms] {
        if {([$term isInputSignal] || [$term isOutputSignal]) && [$term getNet] ne "NULL"} {
          lappend touched [[$term getNet] getName]
        }
      }
      continue
    }
    if {[regexp {^(BUF|INV)} $master]} {
      puts "slew: [$driver getName] is the largest $master, its slew stays"
      continue
    }
    # A buffer at the driver's output pin takes all the loads
    set output ""
    foreach term [$driver getITerms] {
      if {[$term isOutputSignal] && [$term getNet] eq $net} {
        set output $term
      }
    }
    if {$output eq ""} {
      continue
    }
    set box [$output getBBox]
    set location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set load_pins [get_pins -of_objects $sta_net -filter "direction==input"]
    if {[llength $load_pins] == 0} {
      continue
    }
    set load [lindex $load_pins 0]
    incr ::slew_index
    if {[catch {insert_buffer -buffer_cell $buffer -load_pins $load_pins -location $location \
        -buffer_name ${prefix}_$::slew_index -net_name ${prefix}_net_$::slew_index} message]} {
      puts "slew: no buffer after [$driver getName]: $message"
      continue
    }
    set cell [net_driver [sta::sta_to_db_net [get_nets -of_objects $load]]]
    puts "slew: [$cell getName] ($buffer) after [$driver getName] ($master)"
    lappend inserted [$cell getName]
    foreach term [$cell getITerms] {
      if {([$term isInputSignal] || [$term isOutputSignal]) && [$term getNet] ne "NULL"} {
        lappend touched [[$term getNet] getName]
      }
    }
  }
  return [list $resized $inserted [lsort -unique $touched]]
}

# Count of signal buffers of BUFx12 and above
proc strong_drivers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^BUFx(12|12f|16f|24)_} [[$inst getMaster] getName]]} {
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
        incr count
      }
    }
  }
  return $count
}

# Partition inputs over a slew limit in ps
# A view's timing checks are taken at an ideal input slew, so a slow edge at a
# partition's pin hides the delay that it adds inside.
proc partition_input_pins {limit} {
  global setting
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $setting(blocks)} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
      if {[get_property $pin slew_max] > $limit} {
        lappend pins [get_full_name $pin]
      }
    }
  }
  return $pins
}
