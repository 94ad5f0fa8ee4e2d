# Clock tree

source [file dirname [info script]]/common.tcl
stage_begin cts

read_db $build_dir/place.odb
read_corners $route_corners
read_constraints func
set_clock_wire_rc
restrict_cells
estimate_parasitics -placement

# Tree buffers from the clock trunk down to the register nearest a point
# Registers behind a clock gate are passed over, so that the memory clock is never
# gated.
proc trunk_to {trunk_net x y} {
  set flops {}
  foreach inst [[block] getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      set location [$inst getLocation]
      lappend flops [list [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}] $inst]
    }
  }
  foreach entry [lsort -integer -index 0 $flops] {
    set net [[[lindex $entry 1] findITerm CLK] getNet]
    set path {}
    while {$net ne $trunk_net} {
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        set path {}
        break
      }
      set path [linsert $path 0 $driver]
      set net [[$driver findITerm A] getNet]
    }
    if {[llength $path] > 0} {
      return $path
    }
  }
  error "no ungated register reaches the clock trunk"
}

# Hang the memory clock pins on the register tree
# Each memory clock pin (25 fF) is driven by a buffer of its own beside it, which is
# fed over a long wire from a driver at a tap on the trunk above the nearest
# registers, so that the tree nets keep their load. The taps lie on the net of the
# clock port buffer, from that buffer to the root buffer, and on the output of each
# buffer down the tree toward the nearest registers.
# Each tap is timed once with middle sizes. The taps in order of that arrival, each
# with driver and pin buffer sizes from fast to slow, then form a ladder of rising
# latency, which is searched by halves for the step that puts the pin closest to
# the wanted lead over the mean register arrival. All memories are searched
# together, with one timing update per round.
proc hang_memory_clocks {iterms early source} {
  global tree plan
  set corner $tree(memory_corner)
  set target [expr {[lindex [register_latency $corner] 0] - $early}]
  set trunk_net [[$source findITerm Y] getNet]
  lassign [$source getLocation] port_x port_y

  set memories {}
  foreach iterm $iterms {
    set macro [$iterm getInst]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set index [llength $memories]

    # Driver, wire, and buffer beside the pin, outside the macro halo
    set driver [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $tree(memory_sizes) 0 0]] memory_clock_driver$index]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $tree(memory_sizes) 0 1]] memory_clock_buffer$index]
    set wire [odb::dbNet_create [block] memory_clock_wire$index]
    set net [odb::dbNet_create [block] memory_clock$index]
    foreach each [list $wire $net] {
      $each setSigType CLOCK
    }
    [$driver findITerm Y] connect $wire
    [$buffer findITerm A] connect $wire
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set offset [dbu [expr {$plan(macro_halo_x) + 1.0}]]
    set macro_box [$macro getBBox]
    if {[pin_side $macro] eq "east"} {
      set x [expr {[$macro_box xMax] + $offset}]
    } else {
      set x [expr {[$macro_box xMin] - $offset - [[$buffer getMaster] getWidth]}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    $driver setPlacementStatus PLACED

    # Taps on the trunk
    set trunk [trunk_to $trunk_net $pin_x $pin_y]
    lassign [[lindex $trunk 0] getLocation] root_x root_y
    set taps {}
    foreach share $tree(memory_port_taps) {
      set x [expr {round($port_x + $share * ($root_x - $port_x))}]
      set y [expr {round($port_y + $share * ($root_y - $port_y))}]
      lappend taps [list $trunk_net $x $y [format "clock trunk at %.0f%%" [expr {100 * $share}]]]
    }
    foreach inst [lrange $trunk 0 end-1] {
      lappend taps [list [[$inst findITerm Y] getNet] {*}[$inst getLocation] "[$inst getName]/Y"]
    }
    lappend memories [dict create iterm $iterm driver $driver buffer $buffer taps $taps]
  }

  # Time each tap once
  set middle [lindex $tree(memory_sizes) [expr {[llength $tree(memory_sizes)] / 2}]]
  set rounds [tcl::mathfunc::max {*}[lmap memory $memories {llength [dict get $memory taps]}]]
  for {set round 0} {$round < $rounds} {incr round} {
    foreach memory $memories {
      set taps [dict get $memory taps]
      apply_memory_step $memory [list [lindex $taps [expr {min($round, [llength $taps] - 1)}]] {*}$middle]
    }
    estimate_parasitics -placement
    set updated {}
    foreach memory $memories {
      if {$round < [llength [dict get $memory taps]]} {
        dict lappend memory arrivals [pin_latency [[[dict get $memory iterm] getInst] getName]/clk $corner]
      }
      lappend updated $memory
    }
    set memories $updated
  }

  # Ladders of taps by arrival and sizes from fast to slow
  set updated {}
  foreach memory $memories {
    set ladder {}
    foreach entry [lsort -real -index 1 [lmap tap [dict get $memory taps] arrival [dict get $memory arrivals] {list $tap $arrival}]] {
      foreach sizes $tree(memory_sizes) {
        lappend ladder [list [lindex $entry 0] {*}$sizes]
      }
    }
    dict set memory ladder $ladder
    dict set memory low 0
    dict set memory high [expr {[llength $ladder] - 1}]
    dict set memory best {}
    lappend updated $memory
  }
  set memories $updated

  # Search the ladders by halves
  while 1 {
    set open 0
    set steps {}
    foreach memory $memories {
      set low [dict get $memory low]
      set high [dict get $memory high]
      if {$low <= $high} {
        set step [expr {($low + $high) / 2}]
        incr open
      } else {
        set step [lindex [dict get $memory best] 1]
      }
      apply_memory_step $memory [lindex [dict get $memory ladder] $step]
      lappend steps $step
    }
    estimate_parasitics -placement
    if {$open == 0} {
      break
    }
    set updated {}
    foreach memory $memories step $steps {
      set miss [expr {[pin_latency [[[dict get $memory iterm] getInst] getName]/clk $corner] - $target}]
      set best [dict get $memory best]
      if {$best eq "" || abs($miss) < abs([lindex $best 0])} {
        dict set memory best [list $miss $step]
      }
      if {[dict get $memory low] <= [dict get $memory high]} {
        if {$miss < 0} {
          dict set memory low [expr {$step + 1}]
        } else {
          dict set memory high [expr {$step - 1}]
        }
      }
      lappend updated $memory
    }
    set memories $updated
  }

  # Report the kept steps
  foreach memory $memories {
    set macro_pin [[[dict get $memory iterm] getInst] getName]/clk
    lassign [lindex [dict get $memory ladder] [lindex [dict get $memory best] 1]] tap driver_size buffer_size
    set lead [expr {$early + $target - [pin_latency $macro_pin $corner]}]
    puts [format "Memory clock %s from %s by %s and %s, %.1f ps early at %s" $macro_pin [lindex $tap 3] \
      $driver_size $buffer_size $lead $corner]
  }
}

proc apply_memory_step {memory step} {
  lassign $step tap driver_size buffer_size
  lassign $tap tap_net x y
  set driver [dict get $memory driver]
  set input [$driver findITerm A]
  if {[$input getNet] ne $tap_net} {
    $input connect $tap_net
  }
  $driver setLocation $x $y
  $driver swapMaster [[ord::get_db] findMaster $driver_size]
  [dict get $memory buffer] swapMaster [[ord::get_db] findMaster $buffer_size]
}

# Take the memory clock pins off the clock
# The tree builder would give the memories a tree of their own and clock them
# about 150 ps before the registers. They are hung on the register tree below.
set memory_clocks {}
foreach iterm [macro_clock_pins] {
  lappend memory_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# Build the tree
progress "clock tree"
set clock_buffers [lmap size $tree(buffers) {expr {"BUFx${size}_ASAP7_75t_$tree(vt)"}}]
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -sink_clustering_size $tree(cluster_size) \
  -sink_clustering_max_diameter $tree(cluster_diameter) -repair_clock_nets -dont_use_dummy_load

# Buffer the clock port
# The port's small driver would otherwise charge the whole trunk wire to the root
# buffer in the middle of the core, about 50 ps at the slow corner.
set port_box [[[block] findBTerm clk] getBBox]
set core [[block] getCoreArea]
set port_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax] - [dbu 1.0])}]
set port_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax] - [dbu $plan(row_height)])}]
insert_buffer -buffer_cell $tree(port_buffer) -net [[[[block] findBTerm clk] getNet] getName] \
  -location [list [um $port_x] [um $port_y]] -buffer_name clock_port_buffer -net_name clock_trunk
set port_buffer [lindex [lmap iterm [[[[block] findBTerm clk] getNet] getITerms] {$iterm getInst}] 0]
puts "Clock port buffer [$port_buffer getName]"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang the memory clock pins on the register tree, early
progress "memory clock pins"
hang_memory_clocks [lmap entry $memory_clocks {lindex $entry 0}] $tree(memory_early) $port_buffer
connect_supplies
estimate_parasitics -placement

# Constrain again with the tree built
# The port budgets now count from the mean arrival at the registers.
read_tree_constraints
estimate_parasitics -placement
report_stage $build_dir/cts_tree.rpt

# Repair setup, then hold at both corners
progress "repair setup"
repair_timing -setup -setup_margin $tree(setup_margin) -repair_tns 100
progress "repair hold"
repair_timing -hold -hold_margin $tree(hold_margin) -max_buffer_percent 20

# Legalize
progress "detailed placement"
detailed_placement
mirror_cells
check_placement -verbose
connect_supplies
estimate_parasitics -placement

write_db $build_dir/cts.odb
progress "reports"
report_stage $build_dir/cts.rpt
report_cts -out_file $build_dir/cts.tree.rpt
stage_end
