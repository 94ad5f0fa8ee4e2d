# Views of a routed partition

source [file dirname [info script]]/common.tcl
set corner $::env(CORNER)
stage_begin abstract_$corner

read_db $build_dir/final.odb
read_corners [list $corner]

# Read the constraints without input drivers
# write_timing_model counts a driving cell on the clock port into every arc, which the
# top would then see twice.
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints func
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# Write the timing model, and the LEF once
file mkdir $build_dir/abstract
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/abstract/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$level.lef
}
stage_end
