# Hold buffers on the routed database

source [file dirname [info script]]/common.tcl
stage_begin hold

# Margins and buffers
# The hold margins cover the few picoseconds by which signoff's own extraction and
# the flat timing at the top read hold worse than this report. Endpoints under the
# margin at any corner get a buffer in front of the pin, and a second or third in
# series while the estimate stays under the target. BUFx2 is the slowest buffer that
# the flow allows.
set hold(margins) {ff 8 ss 3 tt 3}
set hold(targets) {ff 10 ss 5 tt 5}
set hold(setup_margin) 3
set hold(buffer) BUFx2_ASAP7_75t_[primary_vt]
set hold(chain) 3
set hold(slew_limit) 320
set hold(slew_margin) 5
set hold(iterations) 24

file delete -force $build_dir/hold.odb $build_dir/hold.drc.rpt $build_dir/hold_after.rpt

read_db $build_dir/eco.odb
read_corners $route_corners
restrict_cells

# Extracted wires, then the constraints
# As in the repair stage, the SPEF is read once before the constraints, whose port
# budgets take their reference register from it, and once after them.
proc read_extracted {spef} {
  global route_corners
  if {![file exists $spef]} {
    error "hold: no parasitics in $spef"
  }
  foreach corner $route_corners {
    read_spef -corner $corner $spef
  }
  read_tree_constraints
  foreach corner $route_corners {
    read_spef -corner $corner $spef
  }
}

proc report_corners {file} {
  set out [open $file w]
  foreach {corner delay check} {ss max setup tt max setup ff max setup ss min hold tt min hold ff min hold} {
    lassign [corner_slack $corner $delay] wns tns failing
    puts $out [format "%s_wns_%s_ps %.1f" $check $corner $wns]
    puts $out [format "%s_tns_%s_ps %.1f" $check $corner $tns]
    puts $out "${check}_failing_endpoints_$corner $failing"
  }
  close $out
  puts [file_text $file]
}

read_extracted $build_dir/eco.spef
report_corners $build_dir/hold_before.rpt

# Find the hold endpoints under the margin
# Ports are left to the top, which times them against its own paths.
proc hold_endpoints {margins} {
  set found {}
  foreach {corner margin} $margins {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[$pin is_top_level_port]} {
        puts "hold: port [get_full_name $pin] under the margin, left to the top"
        continue
      }
      dict set found [get_full_name $pin] $pin
    }
  }
  return $found
}

# Hold slack of a pin less its target, worst corner
proc hold_shortfall {pin targets} {
  set worst inf
  foreach {corner target} $targets {
    set path [lindex [find_timing_paths -path_delay min -to $pin -scenes $corner -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack] - $target)}]
    }
  }
  return $worst
}

# Routing layers and reserves of the routing stage
set_routing_layers -signal M2-$setting(max_layer) -clock M4-$setting(max_layer)
foreach {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

remove_fillers
global_route -start_incremental

# Upsize the drivers of nets near the slew limit
# Sign-off read a few pins of a buffered high-fanout net 2 ps over the 320 ps
# limit at FF. Each driver of a pin within the margin of the limit goes two sizes
# up, and its nets are routed again with the hold buffers.
proc slew_pins {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc larger_cell {master steps} {
  set ladders {
    BUF {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f x24}
    INV {x1 x2 x3 x4 x5 x6 x8 x11 x13}
  }
  if {![regexp {^(BUF|INV)(x[0-9]+f?)(_ASAP7_75t_\w+)$} $master -> kind size suffix]} {
    return ""
  }
  set ladder [dict get $ladders $kind]
  set index [lsearch -exact $ladder $size]
  if {$index < 0 || $index == [llength $ladder] - 1} {
    return ""
  }
  return $kind[lindex $ladder [expr {min($index + $steps, [llength $ladder] - 1)}]]$suffix
}

set touched {}
set added {}
set repaired {}
set slew_limit [expr {$hold(slew_limit) * (1 - $hold(slew_margin) / 100.0)}]
for {set round 0} {$round < 3} {incr round} {
  set drivers {}
  foreach pin [slew_pins $slew_limit] {
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"] {
      dict set drivers [get_full_name [$driver instance]] 1
    }
  }
  if {[dict size $drivers] == 0} {
    break
  }
  foreach name [dict keys $drivers] {
    set inst [[block] findInst $name]
    set master [[$inst getMaster] getName]
    set larger [larger_cell $master 2]
    if {$larger eq ""} {
      puts "hold: no larger cell for $name ($master), its slew stays"
      continue
    }
    replace_cell $name $larger
    puts "hold: $name $master to $larger for slew"
    lappend repaired $name
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] || [$term isOutputSignal]} {
        lappend touched [[$term getNet] getName]
      }
    }
  }
}
set_max_transition $hold(slew_limit) [current_design]
set repaired [lsort -unique $repaired]
puts "hold: [llength $repaired] drivers upsized for slew, [llength [slew_pins $slew_limit]] pins still within the margin"
set_max_transition $hold(slew_limit) [current_design]

set endpoints [hold_endpoints $hold(margins)]
puts "hold: [dict size $endpoints] endpoints under the margin"
if {[dict size $endpoints] == 0 && [llength $repaired] == 0} {
  puts "hold: no endpoint under the margin and no slew repair, eco.odb passes unchanged"
  file copy -force $build_dir/eco.odb $build_dir/hold.odb
  file copy -force $build_dir/hold_before.rpt $build_dir/hold_after.rpt
  set out [open $build_dir/hold_after.rpt a]
  puts $out "hold_cells 0"
  puts $out "slew_repaired_cells 0"
  close $out
  stage_end
  exit
}

# Insert the buffers beside the pins
# Each new cell goes on the pin's own spot and is legalized below. The nets on
# both sides of every buffer lose their wires. insert_buffer appends a number to
# the names given, so a new cell is found as the driver of the pin's net.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Setup slack of a pin at the slow corner
proc setup_slack {pin} {
  set path [lindex [find_timing_paths -path_delay max -to $pin -scenes ss -group_path_count 1 -endpoint_path_count 1] 0]
  return [expr {$path eq "" ? "inf" : [get_property $path slack]}]
}

# Take a buffer out again and join its load to the net ahead of it
proc remove_hold_buffer {inst iterm} {
  set input ""
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      set input [$term getNet]
    }
  }
  set net [$iterm getNet]
  $iterm disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  $iterm connect $input
}

set skipped {}
set index 0
dict for {name pin} $endpoints {
  set slash [string last / $name]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  set original [[$iterm getNet] getName]
  set box [$iterm getBBox]
  set location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set before [hold_shortfall $pin $hold(targets)]
  set cells {}
  for {set link 0} {$link < $hold(chain)} {incr link} {
    insert_buffer -buffer_cell $hold(buffer) -load_pins $pin -location $location \
      -buffer_name hold_eco_$index -net_name hold_eco_net_$index
    incr index
    lappend cells [net_driver [$iterm getNet]]
    set shortfall [hold_shortfall $pin $hold(targets)]
    if {$shortfall >= 0} {
      break
    }
  }

  # Keep the setup margin on functional inputs
  set setup [setup_slack $pin]
  if {$setup < $hold(setup_margin)} {
    foreach cell [lreverse $cells] {
      remove_hold_buffer $cell $iterm
    }
    lappend skipped $name
    puts [format "hold: %s left alone, a buffer takes setup to %.1f ps" $name $setup]
    continue
  }
  lappend touched $original [[$iterm getNet] getName]
  foreach cell $cells {
    lappend added [$cell getName]
    foreach term [$cell getITerms] {
      if {[$term isInputSignal] || [$term isOutputSignal]} {
        lappend touched [[$term getNet] getName]
      }
    }
  }
  puts [format "hold: %s %d buffers, %.1f to %.1f ps from the target, setup %.1f ps" $name [llength $cells] $before $shortfall $setup]
}
set touched [lsort -unique $touched]

# Legalize the new cells only
set new_cells [dict create {*}[concat {*}[lmap name [concat $added $repaired] {list $name 1}]]]
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the changed nets again
# The nets on both sides of every new buffer lose their wires, and global routing
# gives them new guides around the wires that stay.
progress "routing"
foreach name $touched {
  set wire [[[block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
connect_supplies
global_route -end_incremental -congestion_report_file $build_dir/hold_congestion.rpt
set route_start [clock seconds]
set_thread_count $route(threads)
detailed_route -output_drc $build_dir/hold.drc.rpt -droute_end_iter $hold(iterations) -verbose 1
set_thread_count $threads
set route_seconds [expr {[clock seconds] - $route_start}]
set violations [route_violations $build_dir/hold.drc.rpt]
puts "hold: router_violations $violations, detailed route $route_seconds s"
if {$violations > 0} {
  error "hold: $violations routing violations remain after $hold(iterations) iterations, see $build_dir/hold.drc.rpt"
}

# Fill and supplies
# global_connect passes over dont_touch instances, so the spares' flag is lifted
# for it.
progress "fill"
filler_placement $route(fill)
set spares {}
foreach inst [[block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend spares $inst
    $inst setDoNotTouch 0
  }
}
connect_supplies
foreach inst $spares {
  $inst setDoNotTouch 1
}
check_placement -verbose
write_db $build_dir/hold.odb

# Time the result on fresh extraction
# Extraction drops the router's patches from this session's wires, so it comes
# after the database is written.
progress "extraction"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/hold.spef
read_extracted $build_dir/hold.spef
report_corners $build_dir/hold_after.rpt
set out [open $build_dir/hold_after.rpt a]
puts $out "hold_endpoints [dict size $endpoints]"
puts $out "hold_cells [llength $added] $hold(buffer)"
puts $out "slew_repaired_cells [llength $repaired]"
puts $out "rerouted_nets [llength $touched]"
puts $out "router_violations $violations"
puts $out "router_runtime_s $route_seconds"
close $out
puts [file_text $build_dir/hold_after.rpt]
lassign [corner_slack ss max] setup_wns
if {$setup_wns < $hold(setup_margin)} {
  puts "hold: setup at ss is [format %.1f $setup_wns] ps, under the margin of $hold(setup_margin) ps"
}
stage_end
