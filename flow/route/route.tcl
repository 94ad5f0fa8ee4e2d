# Global and detailed routing

source [file dirname [info script]]/common.tcl
stage_begin route

read_db $build_dir/cts.odb
read_corners $route_corners
read_tree_constraints
restrict_cells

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
# Repair runs only where the global wires broke setup or hold, and the moved cells
# are routed again incrementally.
lassign [corner_slack ss max] setup_wns
lassign [corner_slack ff min] hold_wns
lassign [corner_slack ss min] hold_wns_ss
if {$setup_wns < 0 || min($hold_wns, $hold_wns_ss) < 0} {
  progress "repair after global route"
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $route(setup_margin) -repair_tns 100
  repair_timing -hold -hold_margin $route(hold_margin) -max_buffer_percent 20
  detailed_placement
  check_placement -verbose
  connect_supplies
  global_route -end_incremental -congestion_report_file $build_dir/route.congestion_repair.rpt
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
