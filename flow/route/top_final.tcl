# Final database, netlist and timing of the top

# The top continues from its hold stage, which has no threshold repair after it
set final_input $::env(TOP_FINAL_INPUT)
source [file dirname [info script]]/final.tcl

# Add the hold stage's routing figures
if {$final_input eq "hold"} {
  set out [open $build_dir/final.rpt a]
  puts $out "hold_router_violations [route_violations $build_dir/hold.drc.rpt]"
  close $out
}

# Report the partitions' clock arrival on extracted wires
source $route_dir/top_common.tcl
report_partition_arrival $build_dir/final_partitions.rpt
