# Trunk delay chains of the top

# Delay buffers go in front of each tap, clock gate and macro pin buffer. A chain
# scales with the corner like a cell, and a trunk wire does not, so the count is
# chosen for the slow and the fast corner together: it is the least-squares fit of
# both misses, in ps, against each corner's target. The step of a chain is read off
# the chain itself; a hanger without one takes the median step of the others.
set trunk(delay) BUFx2_ASAP7_75t_SL
set trunk(delay_limit) 40
set trunk(corners) {ss ff}

proc new_inst {master name x y} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# A net takes the name of its driver with _net added. With one name for both, the
# SPEF name map gives the net and the instance one index, and the timer then drops
# the net's parasitics (STA-1652 on each of its nodes).
proc new_clock_net {name} {
  set net [odb::dbNet_create [block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

proc timer_name {inst pin} {
  return [string map {\\ {}} "[$inst getName]/$pin"]
}

# Delay chain in front of a tap, gate or pin buffer
proc set_chain {hanger count} {
  global trunk
  foreach inst [dict get $hanger chain] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
  set head [dict get $hanger head]
  set name [dict get $hanger name]
  lassign [$head getLocation] x y
  set source [dict get $hanger source]
  set chain {}
  for {set index 0} {$index < $count} {incr index} {
    set label clock_delay_${name}_$index
    set inst [new_inst $trunk(delay) $label [um $x] [um $y]]
    [$inst findITerm A] connect $source
    set source [new_clock_net $label]
    [$inst findITerm Y] connect $source
    lappend chain $inst
  }
  [$head findITerm [dict get $hanger input]] connect $source
  dict set hanger chain $chain
  return $hanger
}

# Register clock pins below a tap or a gate, through the buffers of its tree
proc leaf_pins {inst} {
  set pins {}
  foreach load [[output_net $inst] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set sink [$load getInst]
    set master [[$sink getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} {
      lappend pins [timer_name $sink [[$load getMTerm] getName]]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      lappend pins {*}[leaf_pins $sink]
    }
  }
  return $pins
}

# Taps, gates and macro pin buffers hung on the trunk, found in the database
# A hanger's input is traced back through its delay chain to the trunk node that
# feeds it. Gates fed from inside a tree are no hangers.
proc find_hangers {} {
  global setting
  set hangers {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match clock_tap_* $name] || [string match clock_pin_* $name]} {
      set input A
    } elseif {[string match ICG* $master]} {
      set input CLK
    } else {
      continue
    }
    set chain {}
    set net [[$inst findITerm $input] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    while {$driver ne "NULL" && [string match clock_delay_* [[$driver getInst] getName]]} {
      set chain [linsert $chain 0 [$driver getInst]]
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [$net getFirstOutput]
    }
    if {$driver eq "NULL" || ![regexp {^clock_(trunk|port_buffer)} [[$driver getInst] getName]]} {
      continue
    }
    set hanger [dict create head $inst input $input source $net chain $chain node [$driver getInst]]
    if {[string match clock_pin_* $name]} {
      set macro [[lindex [lmap iterm [[output_net $inst] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
      set block [[$macro getMaster] getName]
      dict set hanger name [string range $name 10 end]
      dict set hanger kind [expr {$block in $setting(blocks) ? "partition" : "bank"}]
      dict set hanger block $block
      dict set hanger pins [list [timer_name $macro clk]]
    } else {
      dict set hanger name [expr {$input eq "A" ? [string range $name 10 end] : [regsub -all {[^A-Za-z0-9]+} $name _]}]
      dict set hanger kind registers
      dict set hanger pins [leaf_pins $inst]
    }
    lappend hangers $hanger
  }
  return $hangers
}

# Arrival that a hanger is balanced by, at a corner, in ps
# A tap or gate counts the mean of its registers, a partition its pin and its
# insertion delay, and a bank its pin and the lead it must keep.
proc hanger_arrival {hanger arrivals corner} {
  global insertion tree
  switch [dict get $hanger kind] {
    registers {
      set values {}
      foreach pin [dict get $hanger pins] {
        if {[dict exists $arrivals $pin $corner]} {
          lappend values [dict get $arrivals $pin $corner]
        }
      }
      return [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}]
    }
    partition {
      set pin [lindex [dict get $hanger pins] 0]
      return [expr {[pin_latency $pin $corner] + $insertion([dict get $hanger block],$corner)}]
    }
    bank {
      return [expr {[pin_latency [lindex [dict get $hanger pins] 0] $corner] + $tree(memory_early)}]
    }
  }
}

# Arrival and chain step of every hanger at every balance corner, on the
# parasitics loaded
# Register pins are matched by name without escapes, which the database keeps in
# bus indices and the timer does not.
proc measure_hangers {hangers} {
  global trunk
  set arrivals {}
  dict for {pin corners} [lindex [::clock_arrival::measure clk] 1] {
    dict set arrivals [string map {\\ {}} [get_full_name $pin]] $corners
  }
  set updated {}
  foreach hanger $hangers {
    set count [llength [dict get $hanger chain]]
    foreach corner $trunk(corners) {
      dict set hanger arrival $corner [hanger_arrival $hanger $arrivals $corner]
      if {$count > 0} {
        set first [timer_name [lindex [dict get $hanger chain] 0] A]
        set last [timer_name [dict get $hanger head] [dict get $hanger input]]
        dict set hanger step $corner [expr {([pin_latency $last $corner] - [pin_latency $first $corner]) / $count}]
      }
    }
    lappend updated $hanger
  }

  # Give hangers without a chain the median step
  foreach corner $trunk(corners) {
    set steps [lsort -real [lmap hanger $updated {
      expr {[dict exists $hanger step $corner] ? [dict get $hanger step $corner] : [continue]}}]]
    set median [expr {[llength $steps] ? [lindex $steps [expr {[llength $steps] / 2}]] : 8.0}]
    set hangers $updated
    set updated {}
    foreach hanger $hangers {
      if {![dict exists $hanger step $corner]} {
        dict set hanger step $corner $median
      }
      lappend updated $hanger
    }
  }
  return $updated
}

# Balance the hangers
# Each round measures on the parasitics loaded, sets each corner's target at the
# latest hanger without its chain, and fits every chain to both targets. The refresh
# script then brings the parasitics up to date with the new chains. The rounds stop
# once no count changes; without a refresh script, after the first fit.
proc balance_trunk {hangers rounds refresh} {
  global trunk
  for {set round 0} {1} {incr round} {
    set hangers [measure_hangers $hangers]
    foreach corner $trunk(corners) {
      set target($corner) [tcl::mathfunc::max {*}[lmap hanger $hangers {
        expr {[dict get $hanger arrival $corner] - [llength [dict get $hanger chain]] * [dict get $hanger step $corner]}}]]
      set worst($corner) [tcl::mathfunc::max {*}[lmap hanger $hangers {
        expr {abs([dict get $hanger arrival $corner] - $target($corner))}}]]
    }
    puts [format "Balance round %d: target %s, worst miss %s" $round \
      [join [lmap corner $trunk(corners) {format "%.1f ps at %s" $target($corner) $corner}] ", "] \
      [join [lmap corner $trunk(corners) {format "%.1f ps at %s" $worst($corner) $corner}] ", "]]
    if {$round == $rounds} {
      break
    }
    set changed 0
    set updated {}
    foreach hanger $hangers {
      set count [llength [dict get $hanger chain]]
      set moment 0.0
      set weight 0.0
      set misses {}
      foreach corner $trunk(corners) {
        set step [dict get $hanger step $corner]
        set bare [expr {[dict get $hanger arrival $corner] - $count * $step}]
        set moment [expr {$moment + $step * ($target($corner) - $bare)}]
        set weight [expr {$weight + $step * $step}]
        lappend misses [format "%+.1f ps at %s" [expr {[dict get $hanger arrival $corner] - $target($corner)}] $corner]
      }
      set fit [expr {max(0, min($trunk(delay_limit), round($moment / $weight)))}]
      if {$fit != $count} {
        set hanger [set_chain $hanger $fit]
        incr changed
      }
      puts [format "Chain of %s (%s): %d to %d delay buffers, from %s" [dict get $hanger name] \
        [dict get $hanger kind] $count $fit [join $misses ", "]]
      lappend updated $hanger
    }
    set hangers $updated
    puts "Balance round $round: $changed chains changed"
    if {$changed == 0 || $refresh eq ""} {
      return $hangers
    }
    uplevel #0 $refresh
  }
  foreach hanger $hangers {
    puts [format "Hung %s (%s) with %d delay buffers: %s" [dict get $hanger name] [dict get $hanger kind] \
      [llength [dict get $hanger chain]] [join [lmap corner $trunk(corners) {
        format "%+.1f ps at %s" [expr {[dict get $hanger arrival $corner] - $target($corner)}] $corner}] ", "]]
  }
  return $hangers
}
