# Hand-off constraints of a level

source [file dirname [info script]]/common.tcl
set mode $::env(MODE)
stage_begin sdc_$mode

read_db $source_dir/final.odb
read_corners $route_corners

# Read the final extraction ahead of the constraints
# The port budgets take their reference register from the extracted clock arrivals,
# as they do in the final stage and in sign-off.
foreach corner $route_corners {
  read_spef -corner $corner $source_dir/final.spef
}

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]

# Write them out as plain commands
set sdc $output_dir/$level.$mode.sdc
write_sdc -no_timestamp $build_dir/$level.$mode.written.sdc

# Title the file and state its units
# write_sdc gives times and loads in the Liberty units without saying so.
set out [open $sdc w]
puts $out "# $level constraints, $mode mode"
puts $out "set_units -time ps -capacitance fF"
puts -nonewline $out [file_text $build_dir/$level.$mode.written.sdc]
close $out
puts "Wrote $sdc"
stage_end
