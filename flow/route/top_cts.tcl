# Clock tree of the top

source [file dirname [info script]]/common.tcl
source $route_dir/top_common.tcl
source $route_dir/top_balance.tcl
stage_begin cts

read_db $build_dir/place.odb
read_corners $route_corners
read_constraints func
set_clock_wire_rc
restrict_cells
estimate_parasitics -placement

# Trunk settings
# The trunk is built by hand in the free area, because over a partition only M7 is
# open to routing, vertical only and with reserved bands. A tree builder's trunk
# took the straight line across the partitions, and its insertion delay rose from
# 517 to 682 ps at the slow corner once routed.
set trunk(buffer) BUFx16f_ASAP7_75t_SL
set trunk(tap) BUFx12f_ASAP7_75t_SL
set trunk(pin_buffer) BUFx8_ASAP7_75t_SL
set trunk(cts_rounds) 5

# Take the bank and partition clock pins off the clock
# Both are hung on the trunk below, each by a buffer of its own beside the pin.
set macro_pins {}
foreach iterm [macro_clock_pins] {
  lappend macro_pins $iterm
  $iterm disconnect
}
estimate_parasitics -placement

# Buffer the clock port
set port_box [[[block] findBTerm clk] getBBox]
set core [[block] getCoreArea]
set port_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax] - [dbu 1.0])}]
set port_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax] - [dbu $plan(row_height)])}]
insert_buffer -buffer_cell $tree(port_buffer) -net [[[[block] findBTerm clk] getNet] getName] \
  -location [list [um $port_x] [um $port_y]] -buffer_name clock_port_buffer -net_name clock_trunk
set port_buffer [lindex [lmap iterm [[[[block] findBTerm clk] getNet] getITerms] {$iterm getInst}] 0]
# Move the buffer to the port
# insert_buffer left it 31 um inside the application, ignoring -location.
$port_buffer setLocation $port_x $port_y
puts [format "Clock port buffer %s at (%.3f, %.3f)" [$port_buffer getName] [um $port_x] [um $port_y]]

# Collect the sinks of the port buffer
set sinks {}
foreach iterm [[output_net $port_buffer] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}

# Trunk nodes
# Their places come from the floorplan (trunk_nodes in the top's settings), which the
# spare cells cover too.
set trunk_nodes [trunk_nodes]

# Place the trunk
set node(port) $port_buffer
lassign [$port_buffer getLocation] x y
set node_place(port) [list [um $x] [um $y]]
foreach entry $trunk_nodes {
  lassign $entry name x y parent
  set inst [new_inst $trunk(buffer) clock_trunk_$name $x $y]
  [$inst findITerm A] connect [output_net $node($parent)]
  [$inst findITerm Y] connect [new_clock_net clock_trunk_$name]
  set node($name) $inst
  set node_place($name) [list $x $y]
  puts [format "Trunk buffer %s at (%.3f, %.3f) from %s" [$inst getName] $x $y $parent]
}

proc nearest_node {x y} {
  global node_place
  set best ""
  set distance inf
  foreach name [array names node_place] {
    lassign $node_place($name) node_x node_y
    set each [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if {$each < $distance} {
      set distance $each
      set best $name
    }
  }
  return $best
}

# Give each register the tap of its nearest trunk node
# A clock gate is hung on its nearest node by itself, with its own delay buffers,
# because the gated registers come one gate later than the tap's own.
set hangers {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set name [nearest_node [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pins {}
    foreach load [[output_net $inst] getITerms] {
      if {[$load isInputSignal]} {
        lappend pins [string map {\\ {}} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
    }
    $iterm disconnect
    lappend hangers [dict create name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _] kind registers \
      head $inst input [[$iterm getMTerm] getName] source [output_net $node($name)] pins $pins chain {}]
    puts [format "Clock gate %s: %d registers, from trunk node %s" [$inst getName] [llength $pins] $name]
  } else {
    dict lappend tap_sinks $name $iterm
    dict lappend tap_registers $name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
}

# Put a tap at each node
# The tap buffer stands beside its node and feeds the node's registers. Its input is
# where the delay buffers go in.
set tap_nets {}
dict for {name iterms} $tap_sinks {
  lassign $node_place($name) x y
  set tap [new_inst $trunk(tap) clock_tap_$name [expr {$x + 1.0}] $y]
  set net [new_clock_net clock_tap_$name]
  [$tap findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tap_nets [$net getName]
  lappend hangers [dict create name $name kind registers head $tap input A source [output_net $node($name)] \
    pins [dict get $tap_registers $name] chain {}]
  puts [format "Tap %s: %d registers" [$tap getName] [llength $iterms]]
}

# Connect the taps and gates straight to their nodes
set hangers [lmap hanger $hangers {set_chain $hanger 0}]

# Build the trees below the taps
# Only the tap and gate nets are named, so the trunk above them stays as placed. Any
# other clock (pclk) keeps its own tree from its port. The names go in as one string,
# which the tree builder splits at spaces, so that escaped brackets reach it intact.
progress "clock tree"
set gated_nets {}
foreach inst [[block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [output_net $inst]
  }
}
foreach clock [all_clocks] {
  set port [[block] findBTerm [get_name $clock]]
  if {[get_name $clock] ne "clk" && $port ne "NULL"} {
    lappend tap_nets [[$port getNet] getName]
  }
}
set clock_buffers [lmap size $tree(buffers) {expr {"BUFx${size}_ASAP7_75t_$tree(vt)"}}]
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -sink_clustering_size $tree(cluster_size) \
  -sink_clustering_max_diameter $tree(cluster_diameter) -dont_use_dummy_load \
  -clk_nets [join [concat $tap_nets [lmap net $gated_nets {$net getName}]]]
set_propagated_clock [all_clocks]

# Move each tree buffer beside its loads
# Where the centre of a cluster falls on a bank, legalization leaves the buffer at
# the bank's far edge: one stood 99 um from its registers, with 95 ps of clock slew
# at the typical corner. A buffer further than the limit from the load nearest its
# loads' median goes beside that load, the lowest level of the tree first.
set tree(buffer_reach) 20.0
proc tree_level {inst} {
  regexp {^clkbuf_([0-9]+)_} [$inst getName] -> level
  return $level
}
set tree_buffers [lsort -decreasing -command {apply {{a b} {expr {[tree_level $a] - [tree_level $b]}}}} \
  [lmap inst [[block] getInsts] {expr {[regexp {^clkbuf_[0-9]+_} [$inst getName]] ? $inst : [continue]}}]]
set moved 0
foreach inst $tree_buffers {
  set points {}
  foreach load [[output_net $inst] getITerms] {
    if {[$load isInputSignal]} {
      set box [$load getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $points] == 0} {
    continue
  }
  set middle [expr {[llength $points] / 2}]
  set median_x [lindex [lsort -integer [lmap point $points {lindex $point 0}]] $middle]
  set median_y [lindex [lsort -integer [lmap point $points {lindex $point 1}]] $middle]
  set nearest [lindex [lsort -integer -index 2 [lmap point $points {
    list {*}$point [expr {abs([lindex $point 0] - $median_x) + abs([lindex $point 1] - $median_y)}]}]] 0]
  lassign $nearest x y
  lassign [$inst getLocation] inst_x inst_y
  if {abs($inst_x - $x) + abs($inst_y - $y) > [dbu $tree(buffer_reach)]} {
    $inst setLocation $x $y
    incr moved
  }
}
puts "Moved $moved of [llength $tree_buffers] tree buffers beside their loads"

# Legalize them now
# Left overlapping until the end of the stage, they moved after hold repair, which
# then missed 526 endpoints at the fast corner instead of 81.
detailed_placement

# Hang each macro clock pin on its nearest trunk node
# The buffer stands beside the pin, outside the halo, in the area that the pin faces.
foreach iterm $macro_pins {
  set macro [$iterm getInst]
  set block [[$macro getMaster] getName]
  set box [$iterm getBBox]
  set pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  lassign [box_um $macro] x0 y0 x1 y1
  set side [lindex [lsort -real -index 1 [list [list west [expr {$pin_x - $x0}]] [list east [expr {$x1 - $pin_x}]] \
    [list south [expr {$pin_y - $y0}]] [list north [expr {$y1 - $pin_y}]]]] 0 0]
  set x $pin_x
  set y $pin_y
  switch $side {
    west { set x [expr {$x0 - $plan(macro_halo_x) - 1.0}] }
    east { set x [expr {$x1 + $plan(macro_halo_x)}] }
    south { set y [expr {$y0 - $plan(macro_halo_y) - $plan(row_height)}] }
    north { set y [expr {$y1 + $plan(macro_halo_y)}] }
  }
  set name [string map {. _} [$macro getName]]
  set parent [nearest_node $x $y]
  set buffer [new_inst $trunk(pin_buffer) clock_pin_$name $x $y]
  set net [new_clock_net clock_pin_$name]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  if {$block in $setting(blocks)} {
    set kind partition
  } else {
    set kind bank
  }
  lappend hangers [dict create name $name kind $kind head $buffer input A source [output_net $node($parent)] \
    block $block pins [list "[$macro getName]/clk"] chain {}]
  puts [format "Clock pin %s/clk (%s side) from trunk node %s" [$macro getName] $side $parent]
}
connect_supplies

# Balance the taps and the macro pins
progress "trunk balance"
set hangers [lmap hanger $hangers {set_chain $hanger 0}]
estimate_parasitics -placement
set hangers [balance_trunk $hangers $trunk(cts_rounds) {estimate_parasitics -placement}]
connect_supplies

# Constrain again with the tree built
read_tree_constraints
estimate_parasitics -placement
report_partition_arrival $build_dir/cts_partitions_tree.rpt
report_stage $build_dir/cts_tree.rpt

# Stitch the top's chains again by clock tap and gate
source $flow_dir/scan.tcl
source $route_dir/top_scan.tcl
restitch_by_group [dict get $setting(chains) clk]
estimate_parasitics -placement

# Repair setup, then hold at both corners
# The margin covers what the trunk's second balance and routing take away: the
# first routed top lost 11 to 15 ps at FF on short scan paths between taps, and
# took a margin of 15 ps here. With the chains in tap order, few hops cross taps.
# With the staging registers of the present RTL, 1,401 endpoints (most of them
# scan inputs) took more buffers than a fifth of the cells, so the cap is raised.
set tree(hold_margin) 10
progress "repair setup"
repair_timing -setup -setup_margin $tree(setup_margin) -repair_tns 100
progress "repair hold"
repair_timing -hold -hold_margin $tree(hold_margin) -max_buffer_percent 35

# Legalize
progress "detailed placement"
detailed_placement
mirror_cells
check_placement -verbose
connect_supplies
estimate_parasitics -placement

write_db $build_dir/cts.odb
progress "reports"
report_partition_arrival $build_dir/cts_partitions.rpt
report_stage $build_dir/cts.rpt
report_cts -out_file $build_dir/cts.tree.rpt
stage_end
