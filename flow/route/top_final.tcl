# Final database, netlist and timing of the top

# The top continues from its hold stage or its patch, which have no threshold repair
# after them
set final_input $::env(TOP_FINAL_INPUT)
source [file dirname [info script]]/final.tcl

# Add the hold stage's routing figures
if {$final_input in {hold patch}} {
  set out [open $build_dir/final.rpt a]
  puts $out "hold_router_violations [route_violations $build_dir/hold.drc.rpt]"
  if {$final_input eq "patch"} {
    puts $out "patch_router_violations [route_violations $build_dir/patch.drc.rpt]"
  }
  close $out
}

# Report the partitions' clock arrival on extracted wires
source $route_dir/top_common.tcl
report_partition_arrival $build_dir/final_partitions.rpt
