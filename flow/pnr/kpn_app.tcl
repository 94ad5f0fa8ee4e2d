# Application partition settings

set setting(blocks) {}
set setting(max_layer) M6
set setting(supply_pin_layer) M6
set setting(die_height) [expr {2 * $plan(tile_height) + $plan(channel)}]
set setting(chains) [dict create clk [range 0 8]]

# Macros
# The four line memories sit in the corners, flush with the north and south edges,
# with their pins turned toward the window logic in the middle column.
set setting(macros) {
  fakeram_256x64 {corner northwest orient MY pins east}
  fakeram_256x64 {corner northeast orient R0 pins west}
  fakeram_256x64 {corner southwest orient MY pins east}
  fakeram_256x64 {corner southeast orient R0 pins west}
}

# Pins
# Banks 0 and 1 face the upper half of the west and east edges, banks 2 and 3 the
# lower half. Luma enters in the middle of the west edge, where it crosses the gap
# between B0 and B2, and filtered luma leaves in the middle of the east edge. The
# corners beside the memories stay free.
proc bank_tags {bank} {
  return [concat [bus krd_written_phase 2 [expr {2 * $bank}]] [bus krd_written_column 10 [expr {10 * $bank}]]]
}
set setting(pins) [list \
  west 0.24 0.47 [concat [bus krd_west_kernel 100] krd_west_kernel_valid [bank_tags 2]] \
  west 0.47 0.53 [concat luma_valid luma_sof [bus luma_data 10]] \
  west 0.53 0.76 [concat [bus krd_west_phase 2] [bus krd_west_column 10] krd_west_fetch [bus krd_west_fetch_column 10] [bank_tags 0] [bus krd_west_kernel 100 100]] \
  east 0.24 0.47 [concat [bus krd_east_kernel 100] krd_east_kernel_valid [bank_tags 3]] \
  east 0.47 0.53 [concat filt_valid filt_sof filt_eol [bus filt_data 10]] \
  east 0.53 0.76 [concat [bus krd_east_phase 2] [bus krd_east_column 10] krd_east_fetch [bus krd_east_fetch_column 10] [bank_tags 1] [bus krd_east_kernel 100 100]] \
  north 0.32 0.68 [concat [bus scan_in 8] scan_en [bus cfg_width 10] clk rst_n [bus cfg_height 12] [bus scan_out 8]] \
]

# Spare cells
# The rounding respin takes a 10-bit increment by sum bit 7 (ten XOR2, ten AND2) and
# an AO21 for the widened overflow, so the group beside the clamp holds that set with
# a few more on top of the grid's units.
set setting(spare_focus) {
  clamp {module kpn_app_clamp cells {xor2 12 and2 12 ao21 2 or2 2 inv 2}}
}
