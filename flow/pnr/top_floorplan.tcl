# Floorplan of the top

source [file dirname [info script]]/setup.tcl
source $flow_dir/scan.tcl
source $flow_dir/floorplan_steps.tcl
stage_begin floorplan

read_views
read_verilog $build_dir/synth.v
link_design $level

# Outline from the partitions
# Two tiles and their channel stand on each side, the bank columns flank the
# application, and the north strip runs above them.
set db [ord::get_db]
set tile [$db findMaster kpn_gen]
set application [$db findMaster kpn_app]
set tile_width [um [$tile getWidth]]
set tile_height [um [$tile getHeight]]
set application_width [um [$application getWidth]]
set application_height [um [$application getHeight]]
set margin $plan(core_margin)
set column_height [expr {2 * $tile_height + $plan(channel)}]
if {abs($application_height - $column_height) > 0.01} {
  error "application is $application_height um tall, two tiles and a channel $column_height um"
}
set die_width [expr {2 * $margin + 2 * $tile_width + 2 * $plan(bank_column) + $application_width}]
set die_height [expr {2 * $margin + $column_height + $plan(north_strip)}]
puts [format "Tile %.3f x %.3f, application %.3f x %.3f, die %.3f x %.3f um" \
  $tile_width $tile_height $application_width $application_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

proc place_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "Placed %s (%s) at (%.3f, %.3f) %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# Place the tiles and the application
set west $margin
set east [expr {$die_width - $margin - $tile_width}]
set south $margin
set north [expr {$margin + $tile_height + $plan(channel)}]
set corners [dict create northwest [list $west $north] northeast [list $east $north] \
  southwest [list $west $south] southeast [list $east $south]]
set tiles [lsort -command compare_names [macros_of kpn_gen]]
foreach inst $tiles {place orient} $setting(tiles) {
  place_at $inst {*}[dict get $corners $place] $orient
}
set application_x [expr {$margin + $tile_width + $plan(bank_column)}]
place_at [lindex [macros_of kpn_app] 0] $application_x $margin R0

# Place the banks
# A bank keeps a halo's width from its tile, so that the tile's kernel pins can be
# reached, and leaves the rest of its column as the lane that its pins face.
set banks [lsort -command compare_names [macros_of fakeram7_256x256]]
set rules {}
foreach {master rule} $setting(macros) {
  lappend rules $rule
}
foreach inst $banks rule $rules {
  set width [um [[$inst getMaster] getWidth]]
  set height [um [[$inst getMaster] getHeight]]
  switch [dict get $rule corner] {
    northwest { set x [expr {$margin + $tile_width + $plan(macro_halo_x)}]; set y [expr {$margin + $column_height - $height}] }
    northeast { set x [expr {$die_width - $margin - $tile_width - $plan(macro_halo_x) - $width}]; set y [expr {$margin + $column_height - $height}] }
    southwest { set x [expr {$margin + $tile_width + $plan(macro_halo_x)}]; set y $margin }
    southeast { set x [expr {$die_width - $margin - $tile_width - $plan(macro_halo_x) - $width}]; set y $margin }
  }
  set x [expr {$margin + floor(($x - $margin) / $plan(site_width) + 1e-6) * $plan(site_width)}]
  set y [expr {$margin + floor(($y - $margin) / $plan(row_height) + 1e-6) * $plan(row_height)}]
  place_at $inst $x $y [dict get $rule orient]
}

# Put the macros' signal pins on the top's tracks
# A partition's pins lie on its own tracks, which start from its own origin, and a
# bank's M4 pins are 0.024 um off the M4 grid on the row grid. Off the top's tracks
# the detailed router finds no access to them (DRT-0073, DRT-0206), so each macro is
# moved by the least step, kept inside the core, that puts every signal pin on a
# track of its layer in the pin's cross direction.
proc track_grid {layer axis} {
  set grid [[block] findTrackGrid $layer]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list $origin $step]
}

proc pin_offsets {inst} {
  set offsets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set bounds [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set axis y
          set center [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
        } else {
          set axis x
          set center [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
        }
        lassign [track_grid $layer $axis] origin step
        dict set offsets $axis [$iterm getMTerm] [list [expr {($center - $origin) % $step}] $step [$layer getName]]
      }
    }
  }
  return $offsets
}

proc snap_to_tracks {inst} {
  set core [[block] getCoreArea]
  set box [$inst getBBox]
  set shift {x 0 y 0}
  dict for {axis pins} [pin_offsets $inst] {
    lassign [lindex [dict values $pins] 0] offset step
    if {$offset == 0} {
      continue
    }
    if {$axis eq "x"} {
      set room_low [expr {[$box xMin] - [$core xMin]}]
      set room_high [expr {[$core xMax] - [$box xMax]}]
    } else {
      set room_low [expr {[$box yMin] - [$core yMin]}]
      set room_high [expr {[$core yMax] - [$box yMax]}]
    }
    set up [expr {$step - $offset}]
    set down [expr {-$offset}]
    if {($up <= -$down && $up <= $room_high) || -$down > $room_low} {
      dict set shift $axis $up
    } else {
      dict set shift $axis $down
    }
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + [dict get $shift x]}] [expr {$y + [dict get $shift y]}]
  $inst setPlacementStatus FIRM

  # Check every pin again
  set off 0
  dict for {axis pins} [pin_offsets $inst] {
    dict for {mterm entry} $pins {
      if {[lindex $entry 0] != 0} {
        puts [format "Pin %s/%s on %s is %.3f um off the %s tracks" [$inst getName] [$mterm getName] \
          [lindex $entry 2] [um [lindex $entry 0]] $axis]
        incr off
      }
    }
  }
  if {$off > 0} {
    error "[$inst getName] keeps $off signal pins off the top's tracks"
  }
  puts [format "Snapped %s by (%.3f, %.3f) um" [$inst getName] [um [dict get $shift x]] [um [dict get $shift y]]]
}

foreach inst [concat $tiles [macros_of kpn_app] $banks] {
  snap_to_tracks $inst
}

# Reserve M7 over the tiles
# A band stands over the middle of every tile, inset from its edges, and the bands
# of the two columns of tiles together cover the share of the die width that the NPU
# buses need. They hold neither signal nor supply.
set band_width [expr {ceil($plan(m7_share) * $die_width / 2 / 0.064 + 1) * 0.064}]
set m7 [[$db getTech] findLayer M7]
foreach inst $tiles {
  set box [$inst getBBox]
  set center [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set x0 [expr {$center - $band_width / 2}]
  set x1 [expr {$center + $band_width / 2}]
  set y0 [expr {[um [$box yMin]] + $plan(m7_band_margin)}]
  set y1 [expr {[um [$box yMax]] - $plan(m7_band_margin)}]
  odb::dbObstruction_create [block] $m7 [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  puts [format "M7 band over %s: x %.3f to %.3f, y %.3f to %.3f" [$inst getName] $x0 $x1 $y0 $y1]
}

insert_taps
place_level_pins
reserve_hold_strips

# Replace the flops by scan flops
swap_scan_flops

# Report the plan
set areas [level_areas]
set report [open $build_dir/floorplan.rpt w]
foreach {key value} [list \
  die_um [format "%.3f x %.3f" $die_width $die_height] \
  core_um [format "%.3f x %.3f" [expr {$die_width - 2 * $margin}] [expr {$die_height - 2 * $margin}]] \
  aspect [format %.3f [expr {$die_width / $die_height}]] \
  cell_area_um2 [format %.1f [dict get $areas cells]] \
  tap_area_um2 [format %.1f [dict get $areas taps]] \
  macro_area_um2 [format %.1f [dict get $areas macro]] \
  m7_band_width_um [format %.3f $band_width]] {
  puts $report "$key $value"
  puts "$key $value"
}
close $report

write_db $build_dir/floorplan.odb
stage_end
