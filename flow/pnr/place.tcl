# Placement with scan stitching

source [file dirname [info script]]/setup.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
source $flow_dir/report.tcl
stage_begin place

read_db $build_dir/pdn.odb
read_corners
read_constraints func
restrict_cells

# Spread the tie cells and buffer the ports
# The repair works on one master at a time: take each tie master that the netlist
# holds. Naming the first flavour in the libraries instead left the top's tie-low
# net, which synthesis built from another flavour, with 244 loads and 16.8 ns of slew.
progress "ties and port buffers"
set tie_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIELOx1_ASAP7_75t_} $master]} {
    dict set tie_pins $master L
  } elseif {[regexp {^TIEHIx1_ASAP7_75t_} $master]} {
    dict set tie_pins $master H
  }
}
dict for {master pin} $tie_pins {
  puts "Tie repair on $master"
  repair_tie_fanout -separation 2 [get_lib_pins */$master/$pin]
}
buffer_ports

# Place globally, timing driven
# The target density leaves the placer some slack over the share of the free core
# that the cells take now.
set areas [level_areas]
set free [expr {[core_area] - [dict get $areas macro]}]
set density [expr {min(0.85, ([dict get $areas cells] + [dict get $areas taps]) / $free + $plan(density_margin))}]
puts [format "Placement density %.2f" $density]
progress "global placement"
global_placement -timing_driven -density $density

# Open the hold strips to the legalizer
# The strips only hold down the density of global placement. The legalizer treats any
# hard blockage as closed, and the hold buffers added later must land there.
foreach blockage [[block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setSoft
  }
}

# Insert the spare cells
# Spare flops are scan flops already, so that stitching puts them on the chains of
# their clock.
progress "spare cells"
insert_spares

# Stitch the scan chains by location
progress "scan chains"
stitch_scan_chains $setting(chains)
estimate_parasitics -placement

# Repair slew, capacitance and fanout
# The enable is held by case analysis in the functional constraints, and the
# resizer leaves constant nets alone: release it so that its tree is built.
progress "repair_design"
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# Repair setup before legalization
progress "repair_timing"
repair_timing -setup -repair_tns 100
estimate_parasitics -placement

# Legalize
progress "detailed placement"
detailed_placement
mirror_cells
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_spare_map $build_dir/spares.csv

# Report timing, area and congestion
progress "reports"
report_level $build_dir/place.rpt
stage_end
