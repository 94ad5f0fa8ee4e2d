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

# Time on the final stage's extracted wires
# extract_parasitics alone leaves the timer without wires: views written that way
# gave the application's FIFO registers 94 ps of insertion at FF, against 148 ps in
# the flat session, and hid 32 ps of hold from the top.
read_spef $build_dir/final.spef

# Write the timing model, and the LEF once
file mkdir $build_dir/abstract
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/abstract/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$level.lef
}
stage_end
