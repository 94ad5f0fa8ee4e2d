# Routing of the top

# The partitions' routing stage serves but for its repair on global-route wires,
# which the stage before did at the top. The top's settings give M7 as the top
# layer, and the M7 bands over the tiles are obstructions in the database, which
# both routers keep clear of signal wires. The trunk comes balanced on global-route
# wires from the trunk stage.
source [file dirname [info script]]/common.tcl

stage_begin route

read_db $build_dir/global.odb
read_corners $route_corners
read_tree_constraints
restrict_cells

# Routing layers and reserves
set_routing_layers -signal M2-$setting(max_layer) -clock M4-$setting(max_layer)
foreach {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
progress "global route"
global_route -congestion_iterations 100 -congestion_report_file $build_dir/route.congestion.rpt -verbose
estimate_parasitics -global_routing
source $route_dir/top_common.tcl
report_stage $build_dir/route_global.rpt

# Report the balance on global-route wires
# Hold is left to the stage after the repair on extracted wires: on these wires
# the repair had added about 80 buffers after 35 minutes.
report_partition_arrival $build_dir/route_global_partitions.rpt

# Route in detail
progress "detailed route"
set_thread_count $route(threads)
detailed_route -output_drc $build_dir/route.drc.rpt -output_maze $build_dir/route.maze.log \
  -droute_end_iter $route(iterations) -verbose 1
set_thread_count $threads
write_db $build_dir/route.odb

# Fill every row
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
