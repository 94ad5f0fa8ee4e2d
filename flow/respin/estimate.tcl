# Timing of an edited netlist on estimated wires

# For a change that has not been routed yet. Every net, the base's included, is
# timed on wires estimated from the placement, so the figures are estimates.
source [file dirname [info script]]/common.tcl
stage_begin respin_estimate

read_db $build_dir/respin_edited.odb
read_corners $route_corners
read_tree_constraints
estimate_parasitics -placement

set out [open $build_dir/respin_estimate.rpt w]
foreach {label pattern} $::env(RESPIN_ENDPOINTS) {
  report_paths $out $label [get_pins $pattern]
}
report_level $out
close $out
puts [file_text $build_dir/respin_estimate.rpt]
stage_end
