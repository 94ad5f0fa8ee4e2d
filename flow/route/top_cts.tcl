# Clock tree of the top

source [file dirname [info script]]/common.tcl
source $route_dir/top_common.tcl

# Take the tree procedures of the partitions
# cts.tcl builds its own stage when it is sourced, so only its procedures are read.
set command ""
foreach line [split [file_text $route_dir/cts.tcl] \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[regexp {^proc (trunk_to|hang_memory_clocks|apply_memory_step) } $command]} {
      eval $command
    }
    set command ""
  }
}

stage_begin cts

read_db $build_dir/place.odb
read_corners $route_corners
read_constraints func
set_clock_wire_rc
restrict_cells
estimate_parasitics -placement

# Rename what hang_memory_clocks added
# It names its cells and nets memory_clock*, so each group is renamed before the next.
proc rename_hung {prefix} {
  foreach inst [[block] getInsts] {
    if {[regsub {^memory_clock} [$inst getName] $prefix name]} {
      $inst rename $name
    }
  }
  foreach net [[block] getNets] {
    if {[regsub {^memory_clock} [$net getName] $prefix name]} {
      $net rename $name
    }
  }
}

# Take the bank and partition clock pins off the clock
# The tree builder would put both on a macro tree, which clocked the partitions' pins
# with their insertion delay but left about 140 ps of skew between the top's own
# registers. Both are hung on the register tree below instead.
set bank_clocks {}
set partition_clocks {}
foreach iterm [macro_clock_pins] {
  set block [[[$iterm getInst] getMaster] getName]
  if {$block in $setting(blocks)} {
    dict lappend partition_clocks $block $iterm
  } else {
    lappend bank_clocks $iterm
  }
  $iterm disconnect
}

# Build the tree
# The tree is built without regard to the macros as obstructions, which left 63 ps
# between the top's registers at the slow corner on placement wires, against 136 ps
# with them. Either tree crosses the partitions, over which only M7 is free, so the
# routed tree comes out longer than this estimate.
progress "clock tree"
set clock_buffers [lmap size $tree(buffers) {expr {"BUFx${size}_ASAP7_75t_$tree(vt)"}}]
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -sink_clustering_size $tree(cluster_size) \
  -sink_clustering_max_diameter $tree(cluster_diameter) -repair_clock_nets -dont_use_dummy_load \
  -no_obstruction_aware

# Buffer the clock port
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

# Lateness of the partitions' registers behind the top's, at the search corner, in ps
# Each partition's pin is hung by the search below, timed, and taken off again.
proc partition_lateness {partition_clocks port_buffer} {
  global tree insertion
  set corner $tree(memory_corner)
  set worst -inf
  dict for {block iterms} $partition_clocks {
    hang_memory_clocks $iterms $insertion($block,$corner) $port_buffer
    estimate_parasitics -placement
    set mean [lindex [register_latency $corner] 0]
    foreach iterm $iterms {
      set late [expr {[pin_latency [[$iterm getInst] getName]/clk $corner] + $insertion($block,$corner) - $mean}]
      set worst [expr {max($worst, $late)}]
      $iterm disconnect
    }
    foreach inst [[block] getInsts] {
      if {[string match memory_clock* [$inst getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    foreach net [[block] getNets] {
      if {[string match memory_clock* [$net getName]]} {
        odb::dbNet_destroy $net
      }
    }
  }
  estimate_parasitics -placement
  return $worst
}

# Delay the register tree behind the partitions
# A partition's pin is clocked no earlier than a buffer fed from the port buffer,
# and the tiles' pins lie about 280 um from the port. Where that leaves a partition's
# registers later than the top's, buffers go in between the port buffer and the root
# of the register tree, one at a time, until the top's registers are as late.
set tree(register_delay_buffer) BUFx2_ASAP7_75t_L
set tree(register_delay_limit) 20
set tree(partition_margin) 5
progress "register tree delay"
set lateness [partition_lateness $partition_clocks $port_buffer]
puts [format "Partition registers %.1f ps behind the top's at %s" $lateness $tree(memory_corner)]
set root_pins {}
foreach iterm [[[$port_buffer findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
set start [lindex [register_latency $tree(memory_corner)] 0]
set added 0
while {$lateness > 0 && $added < $tree(register_delay_limit) &&
       [lindex [register_latency $tree(memory_corner)] 0] - $start < $lateness + $tree(partition_margin)} {
  insert_buffer -buffer_cell $tree(register_delay_buffer) -load_pins $root_pins \
    -buffer_name register_delay -net_name register_delay
  estimate_parasitics -placement
  incr added
}
puts [format "Register tree delayed by %.1f ps at %s with %d buffers" \
  [expr {[lindex [register_latency $tree(memory_corner)] 0] - $start}] $tree(memory_corner) $added]

# Hang each partition's clock pin early by its insertion delay
# The search runs at the fast corner, where hold binds, so that the partition's
# registers are clocked with the top's.
dict for {block iterms} $partition_clocks {
  progress "clock pins of $block"
  hang_memory_clocks $iterms $insertion($block,$tree(memory_corner)) $port_buffer
  rename_hung ${block}_clock
  estimate_parasitics -placement
}

# Move each partition's pin buffer to its pin
# hang_memory_clocks puts the buffer beside the macro's signal pins, which at a tile
# is up to 90 um from its clock pin on the channel edge, and the tile pins then saw
# 79 ps of slew at the typical corner. The long wires before the buffers are
# repeated once the buffers stand at the pins.
foreach inst [[block] getInsts] {
  if {![regexp {^kpn_(gen|app)_clock_buffer} [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[$iterm getInst] getName] ne [$inst getName]} {
      set pin $iterm
    }
  }
  set box [$pin getBBox]
  set macro [[$pin getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
  if {[$box yMin] <= [$macro yMin]} {
    set y [expr {[$macro yMin] - [dbu $plan(macro_halo_y)] - [[$inst getMaster] getHeight]}]
  } else {
    set y [expr {[$macro yMax] + [dbu $plan(macro_halo_y)]}]
  }
  $inst setLocation $x $y
}
repair_clock_nets
estimate_parasitics -placement

# Hang the bank clock pins on the register tree, early
progress "bank clock pins"
hang_memory_clocks $bank_clocks $tree(memory_early) $port_buffer
rename_hung bank_clock
connect_supplies
estimate_parasitics -placement

# Constrain again with the tree built
read_tree_constraints
estimate_parasitics -placement
report_partition_arrival $build_dir/cts_partitions_tree.rpt
report_stage $build_dir/cts_tree.rpt

# Repair setup, then hold at both corners
progress "repair setup"
repair_timing -setup -setup_margin $tree(setup_margin) -repair_tns 100
progress "repair hold"
repair_timing -hold -hold_margin $tree(hold_margin) -max_buffer_percent 20

# Legalize
progress "detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
estimate_parasitics -placement

write_db $build_dir/cts.odb
progress "reports"
report_partition_arrival $build_dir/cts_partitions.rpt
report_stage $build_dir/cts.rpt
report_cts -out_file $build_dir/cts.tree.rpt
stage_end
