# Generator tile settings

set setting(blocks) {}
set setting(max_layer) M6
set setting(supply_pin_layer) M6
set setting(die_height) $plan(tile_height)
set setting(chains) [dict create clk [range 0 10]]

# Grid
# The top's M7 straps reach the tile only outside the reserved band, which leaves
# 86 um of its width fed sideways along M6. Straps twice as dense and nearly twice
# as wide as the plan's bring the static drop there from 1.68% to 0.75%.
set plan(m6_width) 0.544
set plan(m6_pitch) 2.16

# Macros
# The preset memory sits in the outer corner, away from the feature pins, with its pins
# (all on its left edge) turned east toward the projection logic.
set setting(macros) {
  fakeram7_64x256 {corner northwest orient MY pins east}
}

# Pins
# Each group is spread in order over its share of the edge, from west to east on a
# horizontal edge and from south to north on a vertical one.
set setting(pins) [list \
  east 0.02 0.98 [concat kern_valid kern_ready [bus kern_phase 2] [bus kern_column 10] [bus kern_data 200]] \
  south 0.04 0.40 [concat pw_valid [bus pw_address 9] [bus pw_data 32]] \
  south 0.42 0.52 [list clk rst_n scan_en] \
  south 0.54 0.96 [concat feat_valid feat_ready [bus feat_phase 2] [bus feat_column 10] [bus feat_preset 4] [bus feat_data 32] [bus scan_in 10] [bus scan_out 10]] \
]

# Spare cells
# No respin change lands in the tile, so its spares stand on the grid alone.
set setting(spare_focus) {}
