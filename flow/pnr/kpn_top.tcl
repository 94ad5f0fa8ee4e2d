# Top settings

set setting(blocks) {kpn_gen kpn_app}
set setting(max_layer) M7
set setting(chains) [dict create clk [range 48 5] pclk [list 53]]

# Tiles and the application
# Tiles are placed in name order: GEN0 north-west, GEN1 north-east (mirrored about
# the vertical axis), GEN2 south-west (mirrored about the horizontal axis), GEN3
# south-east (turned by 180 degrees).
set setting(tiles) {northwest R0 northeast MY southwest MX southeast R180}

# Banks
# Each bank stands in its tile's bank column, against the tile, with its pins turned
# to the lane between it and the application. B0 and B1 end on the north edge of the
# tiles, B2 and B3 on their south edge, which leaves the gap between B0 and B2 (and
# B1 and B3) for luma and filtered luma.
set setting(macros) {
  fakeram7_256x256 {corner northwest orient MY pins east}
  fakeram7_256x256 {corner northeast orient R0 pins west}
  fakeram7_256x256 {corner southwest orient MY pins east}
  fakeram7_256x256 {corner southeast orient R0 pins west}
}

# Pins
# Streams enter on the west edge in the channel between GEN0 and GEN2, and filtered
# luma leaves on the east edge in the channel between GEN1 and GEN3. Clocks, resets,
# APB and scan are on the north edge, with clk above the application.
set height [expr {2 * $plan(core_margin) + 2 * $plan(tile_height) + $plan(channel) + $plan(north_strip)}]
set channel_from [expr {($plan(core_margin) + $plan(tile_height) + 0.5) / $height}]
set channel_to [expr {($plan(core_margin) + $plan(tile_height) + $plan(channel) - 0.5) / $height}]
proc tile_scan {tile} {
  return [concat [bus scan_in 10 [expr {10 * $tile}]] [bus scan_out 10 [expr {10 * $tile}]]]
}
set setting(pins) [list \
  west $channel_from $channel_to [concat s_axis_luma_tvalid s_axis_luma_tready s_axis_luma_tlast s_axis_luma_tuser [bus s_axis_luma_tdata 16] \
    s_axis_feat_tvalid s_axis_feat_tready s_axis_feat_tlast s_axis_feat_tuser [bus s_axis_feat_tdata 32]] \
  east $channel_from $channel_to [concat m_axis_filt_tvalid m_axis_filt_tlast m_axis_filt_tuser [bus m_axis_filt_tdata 16]] \
  north 0.03 0.30 [concat [tile_scan 0] [tile_scan 2] apb_psel apb_penable apb_pwrite [bus apb_paddr 12]] \
  north 0.30 0.42 [concat [bus apb_pwdata 32] [bus apb_prdata 32] apb_pready apb_pslverr pclk presetn] \
  north 0.47 0.53 [concat rst_n clk scan_en scan_mode] \
  north 0.58 0.70 [concat [bus scan_in 8 40] [bus scan_out 8 40] [bus scan_in 6 48] [bus scan_out 6 48]] \
  north 0.70 0.97 [concat [tile_scan 1] [tile_scan 3]] \
]

# Spare cells
# The sticky kernel-wait bit takes a clk flop and about four gates, so the group beside
# the status bits of the register file holds twice that on top of the grid's units.
set setting(spare_focus) {
  status {instances u_registers.status* cells {flop 2 and2 2 or2 2 nor2 2 inv 2 oa21 1}}
}

# Legalization reach
# The top's cells sit in narrow lanes between the banks and the partitions, and the
# placer can leave a cell more than the legalizer's default 100 rows from a free
# site (DPL-0036 on u_bank1.write_kernel[84]_reg with the final outlines), so the
# top's legalizer may move a cell up to 400 rows.
rename detailed_placement default_detailed_placement
proc detailed_placement {args} {
  default_detailed_placement -max_displacement {2000 400} {*}$args
}
