# Threshold repair after the hold stage

source [file dirname [info script]]/common.tcl
stage_begin tune

# The hold stage's new wires and the router's detours around its buffers cost
# setup, by up to 18 ps at SS on the application. Swaps that keep every wire
# win it back, as in the repair stage before.

# Repair margins
# With every corner loaded in one session, the port budgets' reference register is
# chosen over all corners at once, and port slack differs from signoff's, which
# times each corner alone, by up to 5 ps. Both margins cover that.
set eco(setup_margin) 5
set eco(hold_margin) 5
set eco(rounds) 20

read_db $build_dir/hold.odb
read_corners $route_corners
restrict_cells

# Extracted wires, then the constraints
# The port budgets count from the register nearest the mean clock arrival, which the
# constraints pick on the parasitics loaded at the time, so the SPEF is read first.
# It is read again afterwards because a load set after that pick is not seen until then.
proc read_extracted {spef} {
  global route_corners
  foreach corner $route_corners {
    read_spef -corner $corner $spef
  }
  read_tree_constraints
  foreach corner $route_corners {
    read_spef -corner $corner $spef
  }
}

# Slack of each corner as NAME VALUE lines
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

# Flavour of a cell one step slower (up) or faster (down) in threshold, same footprint
proc other_flavour {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base tag]} {
    return ""
  }
  set steps [dict get {up {SL L L R} down {R L L SL}} $direction]
  if {![dict exists $steps $tag]} {
    return ""
  }
  set cell [get_lib_cells -quiet */$base[dict get $steps $tag]]
  return [expr {[llength $cell] ? [lindex $cell 0] : ""}]
}

# Swap the threshold of one cell on each failing path
# Setup paths get a faster cell and hold paths a slower one, taken from the endpoint
# backwards, as long as the other check at that cell keeps its margin. Threshold
# swaps keep the footprint and the pins, so no wire changes.
proc threshold_swaps {delay margin other_margin rounds} {
  set direction [dict get {max down min up} $delay]
  set other [dict get {max slack_min min slack_max} $delay]
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    # A swap invalidates the paths found, so each endpoint is searched again.
    # Endpoints and pins are kept as objects, since names with brackets read as patterns.
    set targets {}
    foreach end [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
      lappend targets [get_property $end endpoint]
    }
    set done 0
    foreach target $targets {
      set end [lindex [find_timing_paths -path_delay $delay -to $target -group_path_count 1 -endpoint_path_count 1] 0]
      if {$end eq "" || [get_property $end slack] >= $margin} {
        continue
      }
      set pins {}
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
          lappend pins $pin
        }
      }
      foreach pin [lreverse $pins] {
        set cell [$pin instance]
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        if {[$inst isDoNotTouch] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} {
          continue
        }
        set swap [other_flavour $master $direction]
        if {$swap eq "" || [get_property $pin $other] < $other_margin + 5} {
          continue
        }
        replace_cell $cell $swap
        if {[get_property $pin $other] < $other_margin} {
          replace_cell $cell [lindex [get_lib_cells */$master] 0]
          continue
        }
        incr done
        break
      }
    }
    puts [format "%s round %d: %d swaps" $delay $round $done]
    incr swaps $done
    if {$done == 0} {
      break
    }
  }
  return $swaps
}

# Time the routed wires
progress "extraction"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/tune_hold.spef
read_extracted $build_dir/tune_hold.spef
report_corners $build_dir/tune_before.rpt

# Repair by threshold swaps
# Buffers or larger cells would need a new detailed route, and on a routed database
# the router rips up every net in its first iteration, as long as the first route.
set before {}
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
progress "setup repair"
threshold_swaps max $eco(setup_margin) $eco(hold_margin) $eco(rounds)
progress "hold repair"
threshold_swaps min $eco(hold_margin) $eco(setup_margin) $eco(rounds)

# Cells whose master changed, after checking that no cell was added, removed or
# given another footprint
proc swapped_cells {before} {
  set swapped {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      error "tune: repair added $name"
    }
    set old [dict get $before $name]
    set new [[$inst getMaster] getName]
    if {$old ne $new} {
      if {[[$inst getMaster] getWidth] != [[[ord::get_db] findMaster $old] getWidth]} {
        error "tune: $name changed footprint from $old to $new"
      }
      dict set swapped $name $new
    }
  }
  if {[dict size $before] != [llength [[block] getInsts]]} {
    error "tune: repair removed cells"
  }
  return $swapped
}
set swapped [swapped_cells $before]
puts "tune_swapped_cells [dict size $swapped]"

# Write the swaps into a fresh copy of the routed database
# Extraction drops the router's patches from the wires of this session, so the
# result is written from a second copy that was never extracted.
set copy [odb::dbDatabase_create]
odb::read_db $copy $build_dir/hold.odb
set copy_block [[$copy getChip] getBlock]
dict for {name master} $swapped {
  [$copy_block findInst $name] swapMaster [$copy findMaster $master]
}
odb::write_db $copy $build_dir/tune.odb

# Time the result on fresh extraction
progress "extraction"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/tune.spef
read_extracted $build_dir/tune.spef
report_corners $build_dir/tune_after.rpt
set out [open $build_dir/tune_after.rpt a]
puts $out "tune_swapped_cells [dict size $swapped]"
if {[file exists $build_dir/hold.drc.rpt]} {
  puts $out "router_violations [route_violations $build_dir/hold.drc.rpt]"
}
close $out
stage_end
