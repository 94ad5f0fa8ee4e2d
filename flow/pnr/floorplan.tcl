# Floorplan

source [file dirname [info script]]/setup.tcl
source $flow_dir/scan.tcl
source $flow_dir/floorplan_steps.tcl
stage_begin floorplan

read_views
read_verilog $build_dir/synth.v
link_design $level

# Size the core
# The routed utilization counts cells, taps and macros over the core. Cells are taken
# at their synthesized area plus the planned growth; taps are measured on a first
# floorplan and scaled to the final width.
set areas [level_areas]
set cell_area [dict get $areas cells]
set macro_area [dict get $areas macro]
set margin $plan(core_margin)
set die_height [snap $setting(die_height) $plan(grid_y)]
set core_height [expr {$die_height - 2 * $margin}]
set needed [expr {$cell_area * (1 + $plan(growth)) + $macro_area}]
puts [format "Synthesized cells %.1f um2 (%d), macros %.1f um2" $cell_area [dict get $areas count] $macro_area]

proc make_floorplan {core_width} {
  global margin core_height die_height plan platform_dir
  set die_width [expr {$core_width + 2 * $margin}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  source $platform_dir/openRoad/make_tracks.tcl
}

proc remove_taps {} {
  foreach inst [[block] getInsts] {
    if {[is_tap $inst]} {
      odb::dbInst_destroy $inst
    }
  }
}

set tap_area 0.0
foreach pass {first final} {
  set core_width [expr {($needed + $tap_area) / ($plan(utilization) * $core_height)}]
  set core_width [snap $core_width $plan(grid_x)]
  make_floorplan $core_width
  place_level_macros
  insert_taps
  set measured [dict get [level_areas] taps]
  puts [format "Pass %s: core %.3f x %.3f um, taps %.1f um2" $pass $core_width $core_height $measured]
  if {$pass eq "first"} {
    # Taps scale with the core width at a fixed height.
    set new_width [expr {($needed + $measured) / ($plan(utilization) * $core_height)}]
    set tap_area [expr {$measured * $new_width / $core_width}]
    remove_taps
  }
}

# Place the pins
place_level_pins

# Keep room for hold buffers beside the macro inputs
reserve_hold_strips

# Replace the flops by scan flops
swap_scan_flops

# Report the plan
set areas [level_areas]
set core [core_area]
set predicted [expr {($cell_area * (1 + $plan(growth)) + [dict get $areas taps] + $macro_area) / $core}]
set die [[block] getDieArea]
set report [open $build_dir/floorplan.rpt w]
foreach {key value} [list \
  die_um [format "%.3f x %.3f" [um [$die dx]] [um [$die dy]]] \
  core_um [format "%.3f x %.3f" [um [[[block] getCoreArea] dx]] [um [[[block] getCoreArea] dy]]] \
  synthesized_cell_area_um2 [format %.1f $cell_area] \
  scan_cell_area_um2 [format %.1f [dict get $areas cells]] \
  tap_area_um2 [format %.1f [dict get $areas taps]] \
  macro_area_um2 [format %.1f $macro_area] \
  growth_assumed $plan(growth) \
  utilization_now [format %.4f [expr {([dict get $areas cells] + [dict get $areas taps] + $macro_area) / $core}]] \
  utilization_predicted [format %.4f $predicted]] {
  puts $report "$key $value"
  puts "$key $value"
}
close $report

write_db $build_dir/floorplan.odb
stage_end
