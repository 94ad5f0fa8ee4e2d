# Power grid of the top

source [file dirname [info script]]/setup.tcl
stage_begin pdn

read_db $build_dir/floorplan.odb

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Grid of the top
# Rails follow the rows on M1 and M2, M5 and M6 straps serve the strips and lanes of
# top logic, and M7 runs north over the whole die outside the reserved bands, where it
# lands on the partitions' M6 pins. The supply pins of the top are its M7 straps.
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $plan(m5_width) -spacing $plan(m5_spacing) \
  -pitch $plan(m5_pitch) -offset $plan(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $plan(m6_width) -spacing $plan(m6_spacing) \
  -pitch $plan(m6_pitch) -offset $plan(m6_offset)
# M7 gets two pairs of straps in each pitch of the plan. With one pair, the clock
# taps in the east lane, which no feed point reaches, dropped 2.14% on VDD, and the
# kit allows no M7 strap wider than 0.544 um.
add_pdn_stripe -grid core -layer M7 -width $plan(m7_width) -spacing $plan(m7_spacing) \
  -pitch [expr {$plan(m7_pitch) / 2}] -offset $plan(m7_offset) -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen puts the M6 to M7 cuts 34 nm apart, closer than the via spacing rule allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Partitions
# Their M6 pins meet the top's M7 straps.
define_pdn_grid -name partitions -macro -cells $setting(blocks) -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# Banks
# M5 straps over each bank land on its M4 rails and reach the top's M6 straps.
define_pdn_grid -name banks -macro -cells fakeram7_256x256 \
  -halo [list $plan(macro_halo_x) $plan(macro_halo_y) $plan(macro_halo_x) $plan(macro_halo_y)]
add_pdn_stripe -grid banks -layer M5 -width $plan(m5_width) -spacing $plan(m5_spacing) \
  -pitch $plan(m5_pitch) -offset $plan(m5_offset)
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# Check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/pdn.odb
stage_end
