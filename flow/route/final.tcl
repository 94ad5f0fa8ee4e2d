# Final database, netlist and timing

source [file dirname [info script]]/common.tcl
stage_begin final

# Partitions continue from the hold stage and its threshold repair, the top from
# its repair stage
if {![info exists final_input]} {
  set final_input tune
}
read_db $build_dir/$final_input.odb
read_corners $route_corners
read_tree_constraints

# Connect the supplies of the spares
# global_connect passes over dont_touch instances, so the spares lose their
# supply pins unless the flag is lifted for it.
set held {}
foreach inst [[block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
connect_supplies
foreach inst $held {
  $inst setDoNotTouch 1
}
set loose 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  error "$loose supply pins are on no net"
}

# Write the layout and the netlist
# The database and the DEF are written ahead of extraction, which drops the
# router's patches. The netlist leaves out fill and taps, which have no logic.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $route(physical_cells) $build_dir/final.v

# Time on extracted wires
progress "extraction"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# Read the parasitics back for every corner
# Extraction alone does not reach the timer. The constraints are read again in
# between, since the port budgets take their reference register from the
# extracted clock arrivals.
foreach corner $route_corners {
  read_spef -corner $corner $build_dir/final.spef
}
read_tree_constraints
foreach corner $route_corners {
  read_spef -corner $corner $build_dir/final.spef
}
report_stage $build_dir/final.rpt

# Add the routing figures
set out [open $build_dir/final.rpt a]
puts $out "router_violations [route_violations $build_dir/route.drc.rpt]"
if {$final_input eq "tune" && [file exists $build_dir/hold.drc.rpt]} {
  puts $out "hold_router_violations [route_violations $build_dir/hold.drc.rpt]"
}
set die [[block] getDieArea]
set core [[block] getCoreArea]
puts $out [format "die_um %.3f x %.3f" [um [$die dx]] [um [$die dy]]]
puts $out [format "core_um %.3f x %.3f" [um [$core dx]] [um [$core dy]]]
close $out
stage_end
