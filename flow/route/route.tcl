# Global and detailed routing

source [file dirname [info script]]/common.tcl
stage_begin route

read_db $build_dir/cts.odb
read_corners $route_corners
read_tree_constraints
restrict_cells

# Pull the input buffers to their ports
# Timing-driven placement leaves some input buffers far inside, and repair may
# remove a port buffer and leave a synthesized one there. The port then drives the
# long wire with the budget's weak driver (luma_valid: 90 ps and 160 ps of slew
# over 100 um). Each buffer that is the only load of an input port and lies more
# than 10 um from it is moved to the core edge beside the port.
proc pull_input_buffers {limit} {
  set core [[block] getCoreArea]
  set moved 0
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    lassign [$inst getLocation] inst_x inst_y
    if {abs($inst_x - $x) + abs($inst_y - $y) > [dbu $limit]} {
      $inst setLocation $x $y
      incr moved
    }
  }
  return $moved
}

puts "Moved [pull_input_buffers 10] input buffers to their ports"
detailed_placement
check_placement -verbose

# Routing layers
# Signals route on M2 to the top layer, M1 is left to pin access, and the tree keeps
# to M4 and above, where the clock wire estimate was taken.
set top_layer $setting(max_layer)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Reserve part of each layer
# M2 carries the followpin rails and most pin access, and M5 the grid straps
# (0.12 um every 2.16 um), so these two keep more room for the detailed router.
foreach {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
progress "global route"
global_route -congestion_iterations 100 -congestion_report_file $build_dir/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage $build_dir/route_global.rpt

# Repair on global-route wires
# Repair runs only where the global wires broke setup or hold. The design is then
# routed globally again from the start: the incremental mode stopped with GRT-0228
# (an edge usage of 65534) after repair on the application. Port buffers stay.
lassign [corner_slack ss max] setup_wns
lassign [corner_slack ff min] hold_wns
lassign [corner_slack ss min] hold_wns_ss
if {$setup_wns < 0 || min($hold_wns, $hold_wns_ss) < 0} {
  progress "repair after global route"
  repair_design
  repair_timing -setup -setup_margin $route(setup_margin) -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin $route(hold_margin) -max_buffer_percent 20
  detailed_placement
  check_placement -verbose
  connect_supplies
  global_route -congestion_iterations 100 -congestion_report_file $build_dir/route.congestion_repair.rpt -verbose
  estimate_parasitics -global_routing
  report_stage $build_dir/route_global.rpt
}

# Route in detail
progress "detailed route"
set_thread_count $route(threads)
detailed_route -output_drc $build_dir/route.drc.rpt -output_maze $build_dir/route.maze.log \
  -droute_end_iter $route(iterations) -verbose 1
set_thread_count $threads
write_db $build_dir/route.odb

# Fill every row
# Fill goes in after routing, as it has no signal pins, and the taps stay where they
# are. Each threshold flavour needs fill of its own implant.
progress "fill"
filler_placement $route(fill)
connect_supplies
check_placement -verbose

write_db $build_dir/route.odb
progress "reports"
set out [open $build_dir/route.rpt w]
puts $out "router_violations [route_violations $build_dir/route.drc.rpt]"
close $out
report_design_area
stage_end
