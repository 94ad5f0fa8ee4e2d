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
#
# A tile's scan ports stand above the strip of that tile outside its M7 band, where
# the wires can run straight down to the tile's scan pins in the channel. Over the
# band they had to go round it, and missed setup by up to 190 ps at global route.
# APB stands above the west lane, so that the register file sits at the head of the
# lane: with APB over the band, its configuration nets to the channel had no way
# down, and global routing overflowed over the application.
set setting(pins) [list \
  west $channel_from $channel_to [concat s_axis_luma_tvalid s_axis_luma_tready s_axis_luma_tlast s_axis_luma_tuser [bus s_axis_luma_tdata 16] \
    s_axis_feat_tvalid s_axis_feat_tready s_axis_feat_tlast s_axis_feat_tuser [bus s_axis_feat_tdata 32]] \
  east $channel_from $channel_to [concat m_axis_filt_tvalid m_axis_filt_tlast m_axis_filt_tuser [bus m_axis_filt_tdata 16]] \
  north 0.26 0.33 [concat [tile_scan 0] [tile_scan 2]] \
  north 0.34 0.46 [concat apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] [bus apb_prdata 32] \
    apb_pready apb_pslverr pclk presetn] \
  north 0.47 0.53 [concat rst_n clk scan_en scan_mode] \
  north 0.54 0.57 [concat [bus scan_in 8 40] [bus scan_out 8 40]] \
  north 0.58 0.65 [concat [bus scan_in 6 48] [bus scan_out 6 48]] \
  north 0.67 0.74 [concat [tile_scan 1] [tile_scan 3]] \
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

# Register blocks
# Groups of registers are held in place during global placement, so that the logic
# between them follows:
# - features: each tile's credit count, the register of its take count and the drain
#   strobes stand beside the feature buffer, between the west banks at the height of
#   the channel, because the count and its compare close a loop through the drain in
#   one clock. Left to the placer, tile 3's count went beside tile 3 with its take
#   register, and the loop missed setup by 421 ps on global-route wires.
# Blocks of the luma stage's registers at the west port were tried twice. The whole
# stage crowded the channel's mouth, and the feature buffer's paths there missed
# setup by 733 ps on global-route wires. Its 15 port registers alone left the
# position counters at the gap, and TVALID to TREADY then missed by 246 ps.
set setting(register_blocks) {
  features {^u_features\.(tile\[[0-9]\]\.(sent_count|taken_seen)|side\[[0-9]\]\.drained|read_pointer|write_pointer|count)} gap
}

proc hold_register_block {name pattern place} {
  global plan
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set held {}
  foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend held $inst
    }
  }
  if {[llength $held] == 0} {
    error "no register of block $name matches $pattern"
  }

  # Find the channel between the west tiles and the gap between the west banks
  set west_edge -inf
  set south_top -inf
  set north_bottom inf
  set application_x ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    switch [$master getName] {
      kpn_app { set application_x [$box xMin] }
      kpn_gen {
        if {[$box xMin] + [$box xMax] < [$core xMin] + [$core xMax]} {
          set west_edge [expr {max($west_edge, [$box xMax])}]
          if {[$box yMin] + [$box yMax] < [$core yMin] + [$core yMax]} {
            set south_top [expr {max($south_top, [$box yMax])}]
          } else {
            set north_bottom [expr {min($north_bottom, [$box yMin])}]
          }
        }
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  switch $place {
    gap { set x0 [expr {int(($west_edge + $application_x) / 2)}] }
    port { set x0 [expr {[$core xMin] + round(4.0 * $dbu)}] }
  }
  set y0 [expr {int(($south_top + $north_bottom) / 2) - round(2.0 * $dbu)}]

  # Set the registers on every second row, eight to a row
  set site [expr {round($plan(site_width) * $dbu)}]
  set row [expr {round($plan(row_height) * $dbu)}]
  set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site) * $site}]
  set y0 [expr {[$core yMin] + (($y0 - [$core yMin]) / $row) * $row}]
  set per_row 8
  set index 0
  foreach inst $held {
    set width [[$inst getMaster] getWidth]
    set step [expr {(($width + $site - 1) / $site + 2) * $site}]
    $inst setLocation [expr {$x0 + ($index % $per_row) * $step}] [expr {$y0 + ($index / $per_row) * 2 * $row}]
    $inst setPlacementStatus FIRM
    incr index
  }
  puts [format "Register block %s: %d registers from (%.3f, %.3f)" $name [llength $held] \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
  return $held
}

rename global_placement default_global_placement
proc global_placement {args} {
  global setting
  set held {}
  foreach {name pattern place} $setting(register_blocks) {
    lappend held {*}[hold_register_block $name $pattern $place]
  }
  default_global_placement {*}$args
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  cover_trunk_nodes
}

# Clock trunk nodes
# The trunk runs in the free area: the lanes between each bank column and the
# application, the channels between the two tiles of a column, and the north strip
# above everything. The strip has a node above each column of tiles too, for the scan
# and spare registers at its ends. Each node is {name x y parent} in um, from the
# floorplan alone, so that the spare cells can cover the places that the tree stage
# fills later.
proc box_um {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc trunk_nodes {} {
  set core [[block] getCoreArea]
  set application ""
  set tiles {}
  set banks {}
  foreach inst [macros] {
    switch [[$inst getMaster] getName] {
      kpn_app { set application $inst }
      kpn_gen { lappend tiles $inst }
      default { lappend banks $inst }
    }
  }
  lassign [box_um $application] app_x0 app_y0 app_x1 app_y1
  set app_center [expr {($app_x0 + $app_x1) / 2}]
  set core_x0 [um [$core xMin]]
  set core_x1 [um [$core xMax]]
  set core_y0 [um [$core yMin]]
  set core_y1 [um [$core yMax]]
  set strip_y [expr {($app_y1 + $core_y1) / 2}]

  set nodes {}
  foreach side {west east} {
    set lane_edge [expr {$side eq "west" ? -inf : inf}]
    foreach bank $banks {
      lassign [box_um $bank] x0 y0 x1 y1
      if {$side eq "west" && $x1 < $app_center} {
        set lane_edge [expr {max($lane_edge, $x1)}]
      } elseif {$side eq "east" && $x0 > $app_center} {
        set lane_edge [expr {min($lane_edge, $x0)}]
      }
    }
    set lane_x [expr {$side eq "west" ? ($lane_edge + $app_x0) / 2 : ($lane_edge + $app_x1) / 2}]
    set channel_y0 -inf
    set channel_y1 inf
    set pin_x 0
    foreach tile $tiles {
      lassign [box_um $tile] x0 y0 x1 y1
      if {($side eq "west") != ($x1 < $app_center)} {
        continue
      }
      if {($y0 + $y1) / 2 < ($core_y0 + $core_y1) / 2} {
        set channel_y0 [expr {max($channel_y0, $y1)}]
      } else {
        set channel_y1 [expr {min($channel_y1, $y0)}]
      }
      set box [[$tile findITerm clk] getBBox]
      set pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    set channel_y [expr {($channel_y0 + $channel_y1) / 2}]
    puts [format "%s lane at x %.3f, channel at y %.3f (%.3f to %.3f), tile clock pins at x %.3f" \
      $side $lane_x $channel_y $channel_y0 $channel_y1 $pin_x]

    # The channel has a second node at its outer end. From the node at its inner end
    # alone, the tree reached a spare flop 100 um away with 117 ps of slew at the
    # typical corner on global-route wires.
    set end_x [expr {$side eq "west" ? ($core_x0 + $pin_x) / 2 : ($pin_x + $core_x1) / 2}]
    lappend nodes \
      [list ${side}_strip $pin_x $strip_y port] \
      [list ${side}_lane $lane_x [expr {($strip_y + $channel_y) / 2}] port] \
      [list ${side}_gap $lane_x $channel_y ${side}_lane] \
      [list ${side}_channel [expr {($lane_x + $pin_x) / 2}] $channel_y ${side}_gap] \
      [list ${side}_end $end_x $channel_y ${side}_channel] \
      [list ${side}_south $lane_x [expr {($core_y0 + $channel_y0) / 2}] ${side}_gap]
  }
  return $nodes
}

# Spares over the trunk
# The spare stage covers every logic cell of the placement within reach. The trunk's
# buffers, taps and delay chains come later, in the tree stage, anywhere between a
# node and its registers, so the trunk's wires are covered as if they were logic:
# points every 5 um from each node's parent along the parent's row, then down the
# node's column, outside the macros. In runs/014 the node above the east tiles held
# one spare flop's tap and a chain of 22 delay buffers, up to 61.6 um from a spare,
# in a part of the strip where placement had put no logic. The spare script is
# sourced after these settings, so its cover step is wrapped once placement has run.
proc trunk_cover_points {} {
  set port [[[block] findBTerm clk] getBBox]
  set core [[block] getCoreArea]
  set places(port) [list [um [expr {min(max(([$port xMin] + [$port xMax]) / 2, [$core xMin]), [$core xMax])}]] \
    [um [expr {min(max(([$port yMin] + [$port yMax]) / 2, [$core yMin]), [$core yMax])}]]]
  set nodes [trunk_nodes]
  foreach node $nodes {
    lassign $node name x y
    set places($name) [list $x $y]
  }
  set boxes [lmap inst [macros] {box_um $inst}]
  set points {}
  foreach node $nodes {
    lassign $node name x y parent
    lassign $places($parent) parent_x parent_y
    set path {}
    set steps [expr {int(ceil(abs($x - $parent_x) / 5.0))}]
    for {set step 0} {$step <= $steps} {incr step} {
      lappend path [list [expr {$parent_x + ($x - $parent_x) * $step / max($steps, 1)}] $parent_y]
    }
    set steps [expr {int(ceil(abs($y - $parent_y) / 5.0))}]
    for {set step 1} {$step <= $steps} {incr step} {
      lappend path [list $x [expr {$parent_y + ($y - $parent_y) * $step / double($steps)}]]
    }
    foreach point $path {
      lassign $point px py
      set inside 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend points $point
      }
    }
  }
  return $points
}

proc cover_trunk_nodes {} {
  if {[info procs cover_logic_cells] ne ""} {
    return
  }
  rename cover_cells cover_logic_cells
  proc cover_cells {cells anchors reach} {
    set points {}
    foreach point [trunk_cover_points] {
      lassign $point x y
      lappend points [list "" [dbu $x] [dbu $y]]
    }
    puts "Spare cover: [llength $points] points along the clock trunk"
    return [cover_logic_cells [concat $cells $points] $anchors $reach]
  }
}
