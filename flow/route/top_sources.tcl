# Supply feed points of the top

source [file dirname [info script]]/../pnr/setup.tcl

# The NPU's grid comes down on the M7 straps of each supply 32.4 um apart across the
# die, the first strap included, at points 40 um apart along the strap, centred on
# its length.
set feed(layer) M7
set feed(across) 32.4
set feed(pitch) 40.0

read_db $build_dir/final.odb

# Find the M7 straps of a supply
# A strap may be cut where it crosses a band, so its pieces are gathered by their
# centre line.
proc supply_straps {net_name layer_name} {
  set straps {}
  set net [[block] findNet $net_name]
  if {$net eq "NULL"} {
    error "the database has no net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name || [$box getDY] <= [$box getDX]} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      dict lappend straps $x [list [$box yMin] [$box yMax]]
    }
  }
  return $straps
}

# Points along the chosen straps
proc feed_points {net_name} {
  global feed
  set straps [supply_straps $net_name $feed(layer)]
  set xs [lsort -integer [dict keys $straps]]
  set points {}
  set chosen 0
  foreach x $xs {
    set steps [expr {[um [expr {$x - [lindex $xs 0]}]] / $feed(across)}]
    if {abs($steps - round($steps)) > 1e-3} {
      continue
    }
    incr chosen
    set pieces [dict get $straps $x]
    set low [tcl::mathfunc::min {*}[lmap piece $pieces {lindex $piece 0}]]
    set high [tcl::mathfunc::max {*}[lmap piece $pieces {lindex $piece 1}]]
    set length [um [expr {$high - $low}]]
    set count [expr {int(floor($length / $feed(pitch))) + 1}]
    set first [expr {[um $low] + ($length - ($count - 1) * $feed(pitch)) / 2}]
    for {set step 0} {$step < $count} {incr step} {
      set y [expr {$first + $step * $feed(pitch)}]
      foreach piece $pieces {
        if {[dbu $y] >= [lindex $piece 0] && [dbu $y] <= [lindex $piece 1]} {
          lappend points [list [um $x] $y]
          break
        }
      }
    }
  }
  puts [format "Feed points of %s: %d on %d of %d straps" $net_name [llength $points] $chosen [llength $xs]]
  return $points
}

# Find the points of both supplies before the file is written
foreach net_name {VDD VSS} {
  set points($net_name) [feed_points $net_name]
  if {[llength $points($net_name)] == 0} {
    error "no $feed(layer) strap of $net_name"
  }
}

# Write the sources
set name $::env(SOURCES_FILE)
set out [open $name w]
puts $out "# Supply feed points of kpn_top, written by flow/route/top_sources.tcl from the routed"
puts $out "# database: M7 straps 32.4 um apart across the die, points 40 um apart along each"
puts $out ""
puts $out "\[power\]"
foreach net_name {VDD VSS} {
  puts $out "sources.$net_name = \["
  foreach point $points($net_name) {
    puts $out [format "  \[\"%s\", %.3f, %.3f\]," $feed(layer) {*}$point]
  }
  puts $out "\]"
}
close $out
puts "Wrote $name"
