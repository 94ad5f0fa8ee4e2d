# Tile settings with three faults that the floorplan check must catch

source [file normalize [file dirname [info script]]/../../../flow/pnr/kpn_gen.tcl]

# Route on M7, which a partition must leave to the top
set setting(max_layer) M7

# Expect the preset memory pins on its west side, against the tile edge
set setting(macros) {
  fakeram7_64x256 {corner northwest orient R0 pins west}
}

# Ask for more chains than the tile has
set setting(chains) [dict create clk [range 0 12]]
