# Power grid of a partition

source [file dirname [info script]]/setup.tcl
stage_begin pdn

read_db $build_dir/floorplan.odb

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Grid of the standard cells
# Rails on M1 and M2 follow the rows. M5 runs north over the rows and over the
# macros, where it lands on their M4 supply rails. M6 runs east and carries the pins
# that the top reaches from M7.
define_pdn_grid -name core -pins $setting(supply_pin_layer)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $plan(m5_width) -spacing $plan(m5_spacing) \
  -pitch $plan(m5_pitch) -offset $plan(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $plan(m6_width) -spacing $plan(m6_spacing) \
  -pitch $plan(m6_pitch) -offset $plan(m6_offset) -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro supply rails
# Each macro gets its own M5 straps over its body, tied to its M4 rails below and to
# the core M6 straps above.
# The core grid stops half a row inside the placement halo above and below a macro.
# With the full halo, the core M5 straps ended on the rail at the halo's edge, got no
# via to it, and left that rail fed from the first strap beside the macro only: the
# tile's memory, 35 um wide, gave 1.9% of static drop on that one VSS rail.
set names [lsort -unique [lmap inst [macros] {[$inst getMaster] getName}]]
if {[llength $names] > 0} {
  set grid_halo_y [expr {$plan(macro_halo_y) - $plan(row_height) / 2}]
  define_pdn_grid -name macros -macro -cells $names \
    -halo [list $plan(macro_halo_x) $grid_halo_y $plan(macro_halo_x) $grid_halo_y]
  add_pdn_stripe -grid macros -layer M5 -width $plan(m5_width) -spacing $plan(m5_spacing) \
    -pitch $plan(m5_pitch) -offset $plan(m5_offset)
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}
}

pdngen

# Check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/pdn.odb
stage_end
