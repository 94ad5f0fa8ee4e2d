# Cell classes and register clock power of a level

source [file dirname [info script]]/../route/common.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/final.odb"}]
set parasitics $::env(PARASITICS)
set output $::env(OUTPUT)
file mkdir [file dirname $output]

# Read the layout at the typical corner
puts "breakdown: $level from $database"
read_db $database
read_corners {tt}
read_tree_constraints

# Read the sign-off run's typical parasitics
# Its extraction writes another divider where instance names hold a slash, so the
# reader takes the divider from the file.
if {![file exists $parasitics]} {
  error "breakdown: no parasitics in $parasitics"
}
puts "breakdown: parasitics from $parasitics"
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
read_spef $parasitics
sta::set_path_divider /

# Class of an instance, from the way the flow makes it
# The tree builder names its buffers clkbuf_ and delaybuf_. The resizer names its
# repair buffers place, wire, load_slew, rebuffer and split, the gates that it
# copies clone, its port buffers input and output, and its hold buffers hold. The
# flow's own stages add memory_clock_, clock_port_buffer, clock_trunk_, clock_tap_,
# clock_pin_, clock_delay_ and clock_skew_ to the clock, hold_eco_ and hold_patch_
# for hold, port_buffer_ at the top's inputs, slew_ and strip_ for slew, and
# spare_. Synthesis names its gates _N_.
proc cell_class {name cell master} {
  set leaf [lindex [split $name /] end]
  if {[$master isBlock]} {
    return [expr {[string match fakeram* $cell] ? "memory" : "partition"}]
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    return tap
  }
  if {[$master isFiller]} {
    return fill
  }
  if {[string match spare_* $leaf]} {
    return spare
  }
  if {[regexp {^(clkbuf_|delaybuf_|memory_clock_|clock_port_buffer|clock_trunk_|clock_tap_|clock_pin_|clock_delay_|clock_skew_)} $leaf]} {
    return [expr {[string match INV* $cell] ? "clock_inverter" : "clock_buffer"}]
  }
  if {[string match ICG* $cell]} {
    return clock_gate
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
    return register
  }
  if {[regexp {^hold} $leaf]} {
    return hold_buffer
  }
  if {[regexp {^(input|output)[0-9]+$|^port_buffer_} $leaf]} {
    return port_buffer
  }
  if {[regexp {^(place|wire|load_slew|rebuffer|split)[0-9]+$|^(slew|strip)_} $leaf]} {
    return repair_buffer
  }
  if {[regexp {^clone[0-9]+$} $leaf]} {
    return clone
  }
  if {[string match TIE* $cell]} {
    return tie
  }
  if {[regexp {_q$} $leaf] && [string match INV* $cell]} {
    return scan_inverter
  }
  if {[regexp {^_[0-9]+_$} $leaf]} {
    return logic
  }
  return ""
}

# Unit named by the first level of the hierarchy, if any
# The copies of a generate loop (tap[0] to tap[24]) count as one unit.
proc named_unit {name} {
  global level
  if {[regexp {^([^./\[]+)(\[[0-9]+\])*[./]} $name -> unit]} {
    return $unit
  }
  return $level
}

# Classify every instance
set insts [[block] getInsts]
set unknown {}
foreach inst $insts {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [string map {\\ {}} [$inst getName]]
  set class [cell_class $name $cell $master]
  if {$class eq ""} {
    lappend unknown "$name ($cell)"
  }
  set class_of($inst) $class
  set name_of($inst) $name
  if {$class in {memory partition register clock_gate scan_inverter} || [regexp {[./]} $name]} {
    set unit_of($inst) [named_unit $name]
  }
}
puts "breakdown: [llength $insts] instances, [llength $unknown] without a class"
foreach entry [lrange $unknown 0 19] {
  puts "breakdown: no class for $entry"
}

# Give the other cells the unit of most of their loads
# Synthesis keeps the names of registers only. Gates are taken from the registers,
# memories and output ports backwards, so that a gate counts with the unit whose
# next state it computes. A gate that drives nothing takes the unit of its drivers.
proc loads_of {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [$load getInst]
      }
    }
    foreach port [$net getBTerms] {
      lappend loads port
    }
  }
  return $loads
}

proc drivers_of {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend drivers [$driver getInst]
      }
    }
  }
  return $drivers
}

proc majority {units} {
  set counts {}
  foreach unit $units {
    dict incr counts $unit
  }
  set best ""
  set most 0
  foreach unit [lsort [dict keys $counts]] {
    if {[dict get $counts $unit] > $most} {
      set best $unit
      set most [dict get $counts $unit]
    }
  }
  return $best
}

set open {}
foreach inst $insts {
  if {[info exists unit_of($inst)] || $class_of($inst) in {tap fill}} {
    continue
  }
  set loads_list($inst) [loads_of $inst]
  set waiting($inst) 0
  lappend open $inst
}
foreach inst $open {
  foreach load $loads_list($inst) {
    if {$load ne "port" && [info exists waiting($load)]} {
      incr waiting($inst)
      lappend fanin($load) $inst
    }
  }
}
set ready {}
foreach inst $open {
  if {$waiting($inst) == 0} {
    lappend ready $inst
  }
}
while {[llength $ready] > 0} {
  set next {}
  foreach inst $ready {
    set units {}
    foreach load $loads_list($inst) {
      if {$load eq "port"} {
        lappend units $level
      } elseif {[info exists unit_of($load)] && $unit_of($load) ne ""} {
        lappend units $unit_of($load)
      }
    }
    set unit_of($inst) [majority $units]
    if {[info exists fanin($inst)]} {
      foreach driver $fanin($inst) {
        if {[incr waiting($driver) -1] == 0} {
          lappend next $driver
        }
      }
    }
  }
  set ready $next
}

# Cells on a loop, or driving nothing, take the unit of their drivers
set left 0
for {set round 0} {$round < 20} {incr round} {
  set left 0
  foreach inst $open {
    if {[info exists unit_of($inst)] && $unit_of($inst) ne ""} {
      continue
    }
    set units {}
    foreach driver [drivers_of $inst] {
      if {[info exists unit_of($driver)] && $unit_of($driver) ne ""} {
        lappend units $unit_of($driver)
      }
    }
    set unit_of($inst) [majority $units]
    if {$unit_of($inst) eq ""} {
      incr left
    }
  }
  if {$left == 0} {
    break
  }
}
puts "breakdown: units inferred for [llength $open] cells, $left left without one"

# Mark the cells that drive a clock, as sign-off groups them
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    set on_clock([string map {\\ {}} [get_full_name [$pin instance]]]) 1
  }
}

# Estimate the power of the register clock pins
# Every data net stands still and the clocks run at their periods, so a register
# draws its clock pin's internal power and its leakage. Half of the time high
# averages the state-dependent figures over both states.
puts "breakdown: register clock power with data activity at zero"
set_power_activity -global -activity 0 -duty 0.5
set_power_activity -input -activity 0 -duty 0.5
foreach cell [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $cell]]
  if {[regexp {^(DFF|SDF|DHL|DLL)} [get_property $cell ref_name]]} {
    set clock_pin [get_pins -of_objects $cell -filter "is_clock==1"]
    if {[llength $clock_pin] != 1} {
      error "breakdown: $name has [llength $clock_pin] clock pins"
    }
    set clock_power($name) [concat [lrange [sta::instance_power $cell [sta::cmd_scene]] 0 2] \
      [lindex [get_property $clock_pin activity] 0]]
  }
}

# Write the table
set out [open $output w]
puts $out [join {instance master class unit vt area_um2 drives_clock clock_internal_w clock_switching_w clock_leakage_w clock_toggles_per_s} \t]
foreach inst $insts {
  set master [$inst getMaster]
  set cell [$master getName]
  set name $name_of($inst)
  set vt -
  regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt
  set unit -
  if {[info exists unit_of($inst)] && $unit_of($inst) ne ""} {
    set unit $unit_of($inst)
  }
  set estimate {- - - -}
  if {[info exists clock_power($name)]} {
    set estimate $clock_power($name)
  }
  set class [expr {$class_of($inst) eq "" ? "-" : $class_of($inst)}]
  puts $out [join [list $name $cell $class $unit $vt [format %.6f [area_of $inst]] \
    [info exists on_clock($name)] {*}$estimate] \t]
}
close $out
puts "breakdown: wrote $output"
if {[llength $unknown] > 0} {
  error "breakdown: [llength $unknown] instances have no class"
}
