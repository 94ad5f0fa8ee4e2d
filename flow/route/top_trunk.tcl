# Trunk balance of the top on global-route wires

# The chains of the clock stage are fitted to the placement estimate of the clock
# wires, and the global routes of the trunk, which keep to the free area and M7, come
# out longer. This stage routes globally, fits the chains again and writes the
# database for the routing stage. The fit is a session of its own because a timing
# repair after chains were changed on global-route parasitics stopped with EST-0104.
source [file dirname [info script]]/common.tcl
source $route_dir/top_common.tcl
source $route_dir/top_balance.tcl
stage_begin trunk

read_db $build_dir/cts.odb
read_corners $route_corners
read_tree_constraints
restrict_cells

# Route globally
set_routing_layers -signal M2-$setting(max_layer) -clock M4-$setting(max_layer)
foreach {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
progress "global route"
global_route -congestion_iterations 100 -congestion_report_file $build_dir/trunk.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage $build_dir/trunk_global.rpt
report_partition_arrival $build_dir/trunk_global_partitions.rpt

# Fit the chains
progress "trunk balance"
set hangers [balance_trunk [find_hangers] 1 {}]

# Legalize the new delay buffers
detailed_placement
check_placement -verbose
connect_supplies

write_db $build_dir/trunk.odb
stage_end
