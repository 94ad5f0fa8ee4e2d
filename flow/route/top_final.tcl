# Final database, netlist and timing of the top

# The top has no hold stage
set final_input eco
source [file dirname [info script]]/final.tcl

# Report the partitions' clock arrival on extracted wires
source $route_dir/top_common.tcl
report_partition_arrival $build_dir/final_partitions.rpt
