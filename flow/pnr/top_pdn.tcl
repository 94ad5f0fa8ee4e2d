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

# Straps beside the banks' halos
# A pair of M5 straps that meets a bank's halo loses the strap that overlaps it. In
# the east lane the VDD strap at x 274.45 met bank 3's halo, and the lane's cells
# east of the last VDD strap drew their current along 4 um of M2 rail: sign-off read
# 2.16% of VDD drop there (runs/011), against 1.66% of VSS, whose strap stood. The
# lost strap goes back on the near side of its pair's survivor, and where a halo
# cuts a whole pair, the pair goes back beside the halo.
proc strap_span {centre net} {
  global plan
  set w $plan(m5_width)
  set s $plan(m5_spacing)
  # pdngen puts the first strap of a pair (VSS) centred on the offset, the second
  # (VDD) a spacing to its right
  if {$net eq "VSS"} {
    return [list [expr {$centre - $w / 2}] [expr {$centre + $w / 2}]]
  }
  return [list [expr {$centre + $w / 2 + $s}] [expr {$centre + $w / 2 + $s + $w}]]
}
proc lane_straps {} {
  global plan
  set core [[block] getCoreArea]
  set x0 [um [$core xMin]]
  set w $plan(m5_width)
  # pdngen drops a lone strap that stands a pair's spacing from another net's
  set s 0.2
  set straps {}
  foreach inst [macros] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
      continue
    }
    set box [$inst getBBox]
    set west [expr {[um [$box xMin]] - $plan(macro_halo_x)}]
    set east [expr {[um [$box xMax]] + $plan(macro_halo_x)}]
    # Pairs that end at the west halo edge and start at the east one
    set k [expr {int(floor(($west - $x0 - $plan(m5_offset)) / $plan(m5_pitch)))}]
    set centre [expr {$x0 + $plan(m5_offset) + $k * $plan(m5_pitch)}]
    lassign [strap_span $centre VSS] a0 a1
    lassign [strap_span $centre VDD] b0 b1
    if {$a1 <= $west && $b1 > $west} {
      lappend straps VDD [expr {$a0 - $s - $w}] [$inst getName] west
    } elseif {$a1 > $west} {
      lappend straps VDD [expr {$west - 0.1 - $w}] [$inst getName] west
      lappend straps VSS [expr {$west - 0.1 - 2 * $w - $s}] [$inst getName] west
    }
    set k [expr {int(ceil(($east - $x0 - $plan(m5_offset)) / $plan(m5_pitch)))}]
    set centre [expr {$x0 + $plan(m5_offset) + ($k - 1) * $plan(m5_pitch)}]
    lassign [strap_span $centre VSS] a0 a1
    lassign [strap_span $centre VDD] b0 b1
    if {$a0 < $east && $b0 >= $east} {
      lappend straps VSS [expr {$b1 + $s}] [$inst getName] east
    } elseif {$b0 < $east} {
      lappend straps VSS [expr {$east + 0.1}] [$inst getName] east
      lappend straps VDD [expr {$east + 0.1 + $w + $s}] [$inst getName] east
    }
  }
  # Banks above one another share their lanes
  set unique {}
  set seen {}
  foreach {net left inst side} $straps {
    set key [format "%s %.3f" $net $left]
    if {$key ni $seen} {
      lappend seen $key
      lappend unique $net $left $inst $side
    }
  }
  return $unique
}
set die_width [um [[[block] getDieArea] dx]]
foreach {net left inst side} [lane_straps] {
  set offset [expr {$left + $plan(m5_width) / 2 - [um [[[block] getCoreArea] xMin]]}]
  # Snap the centre to the manufacturing grid
  set offset [expr {round($offset / 0.004) * 0.004}]
  puts [format "Lane strap: %s at x %.3f, %s side of %s" $net [expr {$left}] $side $inst]
  add_pdn_stripe -grid core -layer M5 -width $plan(m5_width) -spacing $plan(m5_spacing) -nets $net \
    -pitch $die_width -offset $offset -number_of_straps 1
}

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
# The core grid stops half a row inside the placement halo above and below a bank,
# as in the partitions. With the full halo, the M1 rail along the lower edge of
# bank 1's halo got no via from the core's M5 straps under the halo and drew its
# current from the east lane's strap at its west end alone: 1.94% of VSS drop.
set bank_halo_y [expr {$plan(macro_halo_y) - $plan(row_height) / 2}]
define_pdn_grid -name banks -macro -cells fakeram7_256x256 \
  -halo [list $plan(macro_halo_x) $bank_halo_y $plan(macro_halo_x) $bank_halo_y]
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
