# Floorplan plan shared by the levels

# Outline of the top
# The tiles of a column, the channel between them and the application end on the same
# rows. The tile height is chosen so that the top comes out about twice as wide as
# tall: with the first synthesis (tile 4,770 um2 of cells and one 64x256 memory,
# application 2,920 um2 and four 256x64 memories) a height of 97.2 um gives a tile
# about 156 um wide, an application about 64 um wide and a die of about 468 x 221 um.
set plan(tile_height) 97.2
set plan(channel) 10.8
set plan(channel_limit) 12.0
set plan(north_strip) 14.04
set plan(bank_column) 45.36

# Grid of the outlines
set plan(core_margin) 1.08
set plan(row_height) 0.27
set plan(site_width) 0.054
set plan(grid_x) 0.432
set plan(grid_y) 0.54

# Utilization
# The target is the routed value. Cells grow after synthesis by scan, placement repair,
# the clock tree, timing repair and hold buffers. The plan started from 15%; the first
# placement of the tile used all of that (scan 7.4%, placement repair 7.6%), so 25% is
# taken, which leaves about 10% for the tree, timing repair and hold buffers.
set plan(utilization) 0.52
set plan(utilization_tolerance) 0.02
set plan(growth) 0.25

# Macro keep-out
# Rows stop this far from a macro. The pin side also gets a strip of low density for
# the hold buffers that the macro inputs will need.
set plan(macro_halo_x) 2.16
set plan(macro_halo_y) 1.08
set plan(hold_buffers_per_pin) 5
set plan(hold_buffer) BUFx2_ASAP7_75t_R
set plan(hold_strip_density) 0.25

# Taps
set plan(tap_distance) 25
set plan(tap_limit) 30

# Partition pins
set plan(pin_layer_vertical_edge) M4
set plan(pin_layer_horizontal_edge) M5
set plan(pin_length) 0.192

# Partition grid
# M5 and M6 straps come in pairs (VDD, VSS) every 16 rows. The M6 pitch also sets how
# often the top's M7 straps find a pin to land on.
set plan(m5_width) 0.12
set plan(m5_spacing) 0.072
set plan(m5_pitch) 4.32
set plan(m5_offset) 1.08
set plan(m6_width) 0.288
set plan(m6_spacing) 0.096
set plan(m6_pitch) 4.32
set plan(m6_offset) 1.08

# Top grid
# M7 straps in pairs every 10.8 um, outside the reserved bands.
set plan(m7_width) 0.544
set plan(m7_spacing) 0.544
set plan(m7_pitch) 10.8
set plan(m7_offset) 2.16

# Routing layers
# A partition routes on M1 to M6, with its supply pins on M6. The top adds M7, of which
# bands over the tile interiors, a third of the die width, stay free for the NPU.
set plan(partition_max_layer) M6
set plan(top_max_layer) M7
set plan(m7_share) [expr {1.0 / 3}]
set plan(m7_band_margin) 5.0

# Placement
set plan(density_margin) 0.12

# Spare cells
# A group holds one scan flop and units of one gate of each kind that a respin may
# need: the rounding increment takes XOR2 and AND2 with an AO21 for the widened
# overflow, and the sticky status bit takes AND2, OR2, INV and NOR2 (or an INV and an
# OA21). The groups stand on a grid whose pitch leaves a margin under the 30 um limit
# for the spread of a group and for legalization, and which is made finer until a
# group needs no more than the largest number of units. Cells grow after placement
# by repair, the clock tree and hold buffers, so the spares are sized from 2.5% of
# the cell area at insertion to keep 2% at the end.
set plan(spare_distance) 30.0
set plan(spare_margin) 5.0
set plan(spare_share) 0.025
set plan(spare_units_max) 2
set plan(spare_row_width) 3.24
set plan(spare_kinds) {
  xor2 XOR2x2 xnor2 XNOR2x2 and2 AND2x2 nand2 NAND2x1 nor2 NOR2x1
  or2 OR2x2 inv INVx1 ao21 AO21x1 oa21 OA21x2
}
set plan(spare_flop) SDFHx1
set plan(spare_tie) TIELOx1

# Scan
# Chains of each level, as the interface numbers its scan ports
set plan(chain_limit) 600
set plan(chains_kpn_gen) 10
set plan(chains_kpn_app) 8
set plan(chains_kpn_top) 6

# Integers from first, count of them
proc range {first count} {
  set values {}
  for {set i $first} {$i < $first + $count} {incr i} {
    lappend values $i
  }
  return $values
}

# Bits of a bus, lowest first
proc bus {name width {low 0}} {
  set bits {}
  for {set i $low} {$i < $low + $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
