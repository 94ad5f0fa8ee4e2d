# Hand-off Liberty of a level

source [file dirname [info script]]/common.tcl
set corner $::env(CORNER)
stage_begin liberty_$corner

read_db $source_dir/final.odb
read_corners [list $corner]

# Read the constraints without input drivers and derates
# write_timing_model counts a driving cell on the clock port into every arc, and the
# derates into every delay, and the level that integrates the block applies both
# again. The partitions' views for the top are written the same way.
rename set_driving_cell kept_set_driving_cell
rename set_timing_derate kept_set_timing_derate
proc set_driving_cell {args} {}
proc set_timing_derate {args} {}
set ::clock_tree_built 1
read_constraints func
rename set_driving_cell {}
rename set_timing_derate {}
rename kept_set_driving_cell set_driving_cell
rename kept_set_timing_derate set_timing_derate
set_propagated_clock [all_clocks]

# Time on the final extraction
read_spef $source_dir/final.spef

# Write the timing model
write_timing_model -library_name ${level}_$corner -cell_name $level $output_dir/${level}_$corner.lib
puts "Wrote $output_dir/${level}_$corner.lib"
stage_end
