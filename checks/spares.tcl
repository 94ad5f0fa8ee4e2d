# Spare-cell check of a level

set design $::env(DESIGN)
set label [expr {[info exists ::env(LABEL)] ? $::env(LABEL) : $design}]
set share_limit $::env(SPARE_SHARE)
set distance_limit $::env(SPARE_DISTANCE)
set kinds $::env(SPARE_KINDS)
set clocks $::env(SPARE_CLOCKS)
set prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : "spare_"}]

puts "spares: $label from $design"
read_db $design
set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]

set failures 0
proc verdict {item ok detail} {
  global failures label
  if {$ok} {
    puts "spares: PASS $label $item: $detail"
  } else {
    puts "spares: FAIL $label $item: $detail"
    incr failures
  }
}

proc kind_of {master_name} {
  if {[string match SDF* $master_name]} {
    return flop
  }
  if {[string match TIE* $master_name]} {
    return tie
  }
  if {[regexp {^([A-Z]+[0-9]*)x} $master_name -> function]} {
    return [string tolower $function]
  }
  return other
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Sort the cells
# Spares are found by their prefix. Taps, fillers and decaps have no signal pin and
# are neither logic nor spares.
set spares {}
set logic {}
set logic_area 0.0
set spare_area 0.0
set signal_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {![dict exists $signal_masters $name]} {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signals 1
        break
      }
    }
    dict set signal_masters $name $signals
  }
  if {![dict get $signal_masters $name]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match $prefix* [$inst getName]]} {
    set kind [kind_of $name]
    dict lappend spares $kind [list $inst $x $y]
    if {$kind ne "tie"} {
      set spare_area [expr {$spare_area + $area}]
    }
  } else {
    lappend logic [list $x $y]
    set logic_area [expr {$logic_area + $area}]
  }
}
set counts {}
dict for {kind members} $spares {
  lappend counts "$kind [llength $members]"
}
puts "spares: $label: [llength $logic] logic cells, spares [join [lsort $counts] {, }]"

# Area share
if {$logic_area == 0} {
  verdict area 0 "no logic cells"
} else {
  set share [expr {$spare_area / $logic_area}]
  verdict area [expr {$share >= $share_limit}] [format "%.1f um2 of spares, %.2f%% of %.1f um2 of logic, limit %.1f%%" \
    $spare_area [expr {100 * $share}] $logic_area [expr {100 * $share_limit}]]
}

# Distance from every logic cell to the nearest spare of each kind
# Distances are straight lines between cell centres. The spares of a kind are put
# in square bins of the limit's size, so any spare within the limit lies in the bin
# of the cell or in one of its eight neighbours. A cell with none there is beyond the
# limit, and its exact distance is searched over every spare of the kind.
proc farthest {points targets limit} {
  set bins {}
  foreach target $targets {
    lassign $target inst x y
    dict lappend bins [expr {int(floor($x / $limit))}],[expr {int(floor($y / $limit))}] [list $x $y]
  }
  set worst 0.0
  set where {}
  set beyond 0
  foreach point $points {
    lassign $point x y
    set column [expr {int(floor($x / $limit))}]
    set row [expr {int(floor($y / $limit))}]
    set best inf
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$column + $dx}],[expr {$row + $dy}]
        if {![dict exists $bins $key]} {
          continue
        }
        foreach target [dict get $bins $key] {
          set distance [expr {hypot($x - [lindex $target 0], $y - [lindex $target 1])}]
          if {$distance < $best} {
            set best $distance
          }
        }
      }
    }
    if {$best > $limit} {
      incr beyond
      foreach target $targets {
        set distance [expr {hypot($x - [lindex $target 1], $y - [lindex $target 2])}]
        if {$distance < $best} {
          set best $distance
        }
      }
    }
    if {$best > $worst} {
      set worst $best
      set where [list $x $y]
    }
  }
  return [list $worst $where $beyond]
}

set overall 0.0
foreach kind $kinds {
  if {![dict exists $spares $kind]} {
    verdict distance_$kind 0 "no spare of kind $kind"
    continue
  }
  lassign [farthest $logic [dict get $spares $kind] $distance_limit] worst where beyond
  set overall [expr {max($overall, $worst)}]
  verdict distance_$kind [expr {$beyond == 0}] [format "farthest cell %.1f um from a %s spare, at (%.1f %.1f), %d cells beyond %.0f um" \
    $worst $kind {*}$where $beyond $distance_limit]
}
puts [format "spares: %s: farthest cell from a spare of some kind: %.1f um" $label $overall]

# Clock of a spare flop
# The clock pin must reach a clock port through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set term [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$term eq "NULL"} {
      return ""
    }
    set net [$term getNet]
  }
  return ""
}

# Port that drives a net through buffers
proc source_port {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Scan flops and output ports that a net reaches through buffers
proc chain_loads {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
      } elseif {$pin eq "A" && [is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return [list $flops $ports]
}

# Trace every chain from its scan input to its scan output
set chained {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set members {}
  set complete 0
  set visited {}
  while {$net ne "NULL"} {
    lassign [chain_loads $net] flops ports
    if {"scan_out\[$index\]" in $ports} {
      set complete 1
    }
    set next {}
    foreach flop $flops {
      if {![dict exists $visited [$flop getName]]} {
        lappend next $flop
      }
    }
    if {[llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    dict set visited [$flop getName] 1
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {$complete} {
    set chain_clocks {}
    foreach flop $members {
      dict incr chain_clocks [clock_root [$flop findITerm CLK]]
    }
    foreach flop $members {
      dict set chained [$flop getName] [list $index [dict keys $chain_clocks]]
    }
  }
}

# Spare flops: on a clock port, on a complete chain of that clock only, enable from scan_en
set problems {}
set per_clock {}
set flops [expr {[dict exists $spares flop] ? [dict get $spares flop] : {}}]
foreach spare $flops {
  set inst [lindex $spare 0]
  set name [$inst getName]
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock ni $clocks} {
    lappend problems "$name clocked from '$clock'"
    continue
  }
  dict incr per_clock $clock
  if {![dict exists $chained $name]} {
    lappend problems "$name on no complete chain"
  } elseif {[lindex [dict get $chained $name] 1] ne [list $clock]} {
    lappend problems "$name on chain [lindex [dict get $chained $name] 0] of clocks [lindex [dict get $chained $name] 1]"
  }
  if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    lappend problems "$name with SE not from scan_en"
  }
}
set clock_counts {}
dict for {clock count} $per_clock {
  lappend clock_counts "$count on $clock"
}
verdict flops [expr {[llength $flops] > 0 && [llength $problems] == 0}] \
  "[llength $flops] spare flops ([join $clock_counts {, }]), [llength $problems] faults [lrange $problems 0 4]"

if {$failures > 0} {
  puts "spares: FAIL $label, $failures items failed"
  exit 1
}
puts "spares: PASS $label"
