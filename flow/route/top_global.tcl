# Repair of the top on global-route wires

# Die-crossing nets are only seen at their length once routed globally. This stage
# buffers the long nets, repairs setup on global-route wires and writes the
# database that the routing stage routes again from the start.
source [file dirname [info script]]/common.tcl

# Take the input-buffer pull from the partitions' stage
set command ""
foreach line [split [file_text $route_dir/route.tcl] \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[regexp {^proc pull_input_buffers } $command]} {
      eval $command
    }
    set command ""
  }
}

stage_begin global

read_db $build_dir/trunk.odb
read_corners $route_corners
read_tree_constraints
restrict_cells

puts "Moved [pull_input_buffers 10] input buffers to their ports"
detailed_placement
check_placement -verbose

# Take the nets from the west channel to the strip along the lane (top_corridor.tcl)
source $route_dir/top_corridor.tcl
set global(corridor_leg) 60
corridor_repeaters BUFx12f_ASAP7_75t_[primary_vt] $global(corridor_leg) corridor
detailed_placement
check_placement -verbose

# Buffer the long nets ahead of global routing
# On global-route wires, repair_design rerouted and legalized after each change
# and had not checked a tenth of the nets after 10 minutes. On the placement
# estimate it takes seconds, so the long nets are split there, with margins on
# slew and capacitance for the detours that the global router adds around the
# partitions. Detailed routing adds capacitance too: one flop output that met its
# limit at the tree stage drove 46.8 fF against 46.1 fF once extracted.
set global(max_wire_length) 150
set global(slew_margin) 20
set global(cap_margin) 20
progress "repair_design"
estimate_parasitics -placement
repair_design -max_wire_length $global(max_wire_length) -slew_margin $global(slew_margin) \
  -cap_margin $global(cap_margin)
detailed_placement
check_placement -verbose
connect_supplies

# Routing layers and reserves
set_routing_layers -signal M2-$setting(max_layer) -clock M4-$setting(max_layer)
foreach {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
progress "global route"
global_route -congestion_iterations 100 -congestion_report_file $build_dir/global.congestion.rpt -verbose
estimate_parasitics -global_routing
source $route_dir/top_common.tcl
lassign [corner_slack ss max] setup_wns setup_tns setup_failing
puts [format "Setup at ss before repair: %.1f ps, %.1f ps total, %d endpoints" $setup_wns $setup_tns $setup_failing]
foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1] {
  puts [format "setup_ss %.1f ps %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Count the hold endpoints that the hold stage will take
# Partition inputs keep a larger margin there, and each costs up to five buffers.
set partition_hold 0
set other_hold 0
foreach path [find_timing_paths -path_delay min -scenes ff -slack_max 25 -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName] in $setting(blocks)} {
    incr partition_hold
  } elseif {[get_property $path slack] < 8} {
    incr other_hold
  }
}
puts "Hold at ff: $partition_hold partition inputs under 25 ps, $other_hold other endpoints under 8 ps"

# Repair setup in a bounded number of moves
# Each move is routed and legalized again, so only the failing paths are taken,
# with pin swaps and cloning left out.
set global(setup_margin) 5
set global(passes) 5
set global(iterations) 150
if {$setup_wns < $global(setup_margin)} {
  progress "repair_timing"
  repair_timing -setup -setup_margin $global(setup_margin) -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -max_passes $global(passes) -max_iterations $global(iterations)
  lassign [corner_slack ss max] setup_wns setup_tns setup_failing
  puts [format "Setup at ss after repair: %.1f ps, %.1f ps total, %d endpoints" $setup_wns $setup_tns $setup_failing]
}

# Repair slew on global-route wires
# The placement estimate draws a straight line across a partition, while the
# router takes such a net over it on the upper layers or round it. Each round takes
# the pins over the limit less a margin for detailed routing, strengthens their
# drivers, legalizes and routes the changes globally again.
source $route_dir/top_repair.tcl
source $route_dir/top_strip.tcl
set global(slew_limit) 320
set global(slew_margin) 15
set global(slew_steps) 3
set global(slew_rounds) 3
set global(slew_buffer) BUFx12f_ASAP7_75t_[primary_vt]
set limit [expr {$global(slew_limit) * (1 - $global(slew_margin) / 100.0)}]
progress "slew repair"
puts "Slew at ff to ss: [llength [slew_pins $global(slew_limit)]] pins over $global(slew_limit) ps, [llength [slew_pins $limit]] over [format %.0f $limit] ps"
puts "Strong drivers before slew repair: [strong_drivers]"

# Take nets across the application through repeaters in the strip
# The nets are judged on global-route wires, and the new cells' wires are then
# estimated from placement: each buffer inserted on global-route parasitics routed
# its nets again, about 3 s a buffer.
set ::slew_before_edits {estimate_parasitics -placement}
global_route -start_incremental
lassign [strip_repeaters $limit $global(slew_buffer) strip_global] strip_cells strip_nets
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/global_strip.congestion.rpt
estimate_parasitics -global_routing
puts "Strip repeaters: [llength $strip_cells] buffers, [llength [slew_pins $limit]] pins left over [format %.0f $limit] ps"

# Size drivers that set the slew, and split the nets whose wire sets it
set ::slew_driver_share 0.5
set slew_resized {}
set slew_inserted $strip_cells
for {set round 0} {$round < $global(slew_rounds)} {incr round} {
  global_route -start_incremental
  lassign [repair_slew_round $limit $global(slew_steps) $global(slew_buffer) slew_global] resized inserted touched
  lappend slew_resized {*}$resized
  lappend slew_inserted {*}$inserted
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/global_slew.congestion.rpt
  estimate_parasitics -global_routing
  puts "Slew round $round: [llength $resized] drivers resized, [llength $inserted] buffers, [llength [slew_pins $limit]] pins left over [format %.0f $limit] ps"
  if {[llength $resized] + [llength $inserted] == 0} {
    break
  }
}
# Sharpen the edges at the partitions' inputs
# On the tiles' scan inputs, port buffers drove up to 300 ps of slew, and the top
# read setup there 48 ps better than flat timing.
set global(partition_slew) 100
for {set round 0} {$round < $global(slew_rounds)} {incr round} {
  set pins [partition_input_pins $global(partition_slew)]
  if {[llength $pins] == 0} {
    break
  }
  global_route -start_incremental
  lassign [repair_slew_round $global(partition_slew) 2 $global(slew_buffer) slew_edge $pins] resized inserted touched
  lappend slew_resized {*}$resized
  lappend slew_inserted {*}$inserted
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/global_slew.congestion.rpt
  estimate_parasitics -global_routing
  puts "Partition inputs round $round: [llength $pins] pins over $global(partition_slew) ps, [llength $resized] drivers resized, [llength $inserted] buffers"
}
puts "Partition inputs: [llength [partition_input_pins $global(partition_slew)]] pins left over $global(partition_slew) ps"

set_max_transition $global(slew_limit) [current_design]
puts "Slew repair: [llength [lsort -unique $slew_resized]] drivers resized, [llength $slew_inserted] buffers, [llength [slew_pins $global(slew_limit)]] pins over $global(slew_limit) ps"
puts "Strong drivers after slew repair: [strong_drivers]"
lassign [corner_slack ss max] setup_wns setup_tns setup_failing
puts [format "Setup at ss after slew repair: %.1f ps, %.1f ps total, %d endpoints" $setup_wns $setup_tns $setup_failing]

# Legalize the new and resized cells
progress "detailed placement"
detailed_placement
check_placement -verbose
connect_supplies

write_db $build_dir/global.odb
stage_end
