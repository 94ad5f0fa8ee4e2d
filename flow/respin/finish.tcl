# Checks, views and timing of a routed respin

source [file dirname [info script]]/common.tcl
stage_begin respin_finish

read_db $build_dir/respin_routed.odb

# Pins and wire size of every net
proc net_table {block} {
  set table {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    set wire [$net getWire]
    set size [expr {$wire eq "NULL" ? "" : "[$wire length] [$wire count]"}]
    dict set table [$net getName] [list [lsort $pins] $size]
  }
  return $table
}

# Compare the nets with the base
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_dir/final.odb
set base_nets [net_table [[$base_db getChip] getBlock]]
set nets [net_table [block]]
set changed {}
set rerouted {}
set open {}
dict for {name entry} $nets {
  lassign $entry pins size
  set old [expr {[dict exists $base_nets $name] ? [dict get $base_nets $name] : [list {} ""]}]
  if {$pins ne [lindex $old 0]} {
    dict set changed $name 1
  }
  if {$size ne [lindex $old 1]} {
    dict set rerouted $name 1
  }
  if {[llength $pins] > 1 && $size eq "" && ([dict exists $changed $name] || [lindex $old 1] ne "")} {
    lappend open $name
  }
}
set neighbours 0
dict for {name flag} $rerouted {
  if {![dict exists $changed $name]} {
    incr neighbours
  }
}
puts "respin: [dict size $changed] nets with new pins, [dict size $rerouted] with new wires, $neighbours of them neighbours"
if {[llength $open] > 0} {
  error "respin: [llength $open] nets have no wire: [lrange $open 0 9]"
}

# Sort the router's markers
# A marker that names no changed net lies between base wires and stays as the
# base has it; it is counted apart.
set drc_file $build_dir/respin.drc.rpt
if {![file exists $drc_file]} {
  error "respin: no router report $drc_file"
}
set change_markers 0
set base_markers 0
set marker ""
foreach line [split [file_text $drc_file] \n] {
  if {[regexp {violation type:\s*(.*)} $line -> type]} {
    set marker $type
  } elseif {$marker ne "" && [regexp {srcs:\s*(.*)} $line -> sources]} {
    set ours 0
    foreach source $sources {
      regsub {^[a-z]+:} $source {} source
      if {[dict exists $changed $source] || [string match spare_* $source]} {
        set ours 1
      }
    }
    if {$ours} {
      incr change_markers
    } else {
      incr base_markers
    }
    set marker ""
  }
}
puts "respin: router markers on the change $change_markers, between base wires $base_markers"

# Check the cells against the base
set placement [compare_with_base $base_dir/final.odb]
foreach key {moved spare_moved changed missing} {
  puts "respin: [llength [dict get $placement $key]] instances $key [lrange [dict get $placement $key] 0 9]"
}
set moves [expr {[llength [dict get $placement moved]] + [llength [dict get $placement spare_moved]]
  + [llength [dict get $placement changed]] + [llength [dict get $placement missing]] + [dict get $placement added]}]
lassign [spares_in_use] gates flops
puts "respin: $gates spare gates and $flops spare flops in use"

# Write the revision ahead of extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $route(physical_cells) $build_dir/final.v

# Time the revision on extracted wires
progress "extraction"
read_corners $route_corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_extracted $build_dir/final.spef

set out [open $build_dir/respin.rpt w]
puts $out "gates_used $gates"
puts $out "spare_flops_used $flops"
puts $out "nets_with_new_pins [dict size $changed]"
puts $out "nets_with_new_wires [dict size $rerouted]"
puts $out "neighbour_nets_rerouted $neighbours"
puts $out "router_markers_on_change $change_markers"
puts $out "router_markers_between_base_wires $base_markers"
puts $out "moved_instances [llength [dict get $placement moved]]"
puts $out "moved_spares [llength [dict get $placement spare_moved]]"
puts $out "changed_masters [llength [dict get $placement changed]]"
foreach {label pattern} $::env(RESPIN_ENDPOINTS) {
  report_paths $out $label [get_pins $pattern]
}
set flop_pins {}
foreach inst [spare_insts] {
  if {[spare_kind [master_of $inst]] eq "flop"
      && [[[$inst findITerm D] getNet] getName] ne [db_name spare_[spare_group [$inst getName]]_low]} {
    lappend flop_pins [get_pins [plain_name [$inst getName]]/D]
  }
}
if {[llength $flop_pins] > 0} {
  report_paths $out spare_flop $flop_pins
}
report_level $out
close $out
puts [file_text $build_dir/respin.rpt]

# Fail on what a metal-only change must not do
if {$gates > $respin(gate_limit)} {
  error "respin: $gates gates, over the limit of $respin(gate_limit)"
}
if {$moves > 0} {
  error "respin: the base's cells changed"
}
if {$change_markers > 0} {
  error "respin: $change_markers router markers on the changed nets, see $drc_file"
}
stage_end
