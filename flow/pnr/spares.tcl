# Spare cells

# Every spare instance and its tie net carry this prefix, which the map and the
# spare check look for.
set spare_prefix spare_

proc is_spare {inst} {
  global spare_prefix
  return [string match $spare_prefix* [$inst getName]]
}

# Masters with a signal pin; taps, fillers and decaps have none
proc has_signal {master} {
  global signal_masters
  set name [$master getName]
  if {![info exists signal_masters($name)]} {
    set signal_masters($name) 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal_masters($name) 1
        break
      }
    }
  }
  return $signal_masters($name)
}

proc spare_master {cell} {
  set name ${cell}_ASAP7_75t_[primary_vt]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_kind {master_name} {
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

proc spare_group {name} {
  global spare_prefix
  if {[regexp "^${spare_prefix}(\[^_\]+)_" $name -> group]} {
    return $group
  }
  return ""
}

# Logic cells that the spares serve, as {inst x y} at their centres
proc logic_cells {} {
  set cells {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_spare $inst] || ![has_signal $master]} {
      continue
    }
    lappend cells [list $inst {*}[center_of $inst]]
  }
  return $cells
}

# Group anchors on a grid of square tiles
# Each tile that holds logic gets a group at its cell nearest the tile centre, so that
# a group never lands on a macro or in a region without rows.
proc grid_anchors {cells pitch} {
  set core [[block] getCoreArea]
  set columns [expr {max(1, int(ceil([$core dx] / double($pitch))))}]
  set rows [expr {max(1, int(ceil([$core dy] / double($pitch))))}]
  set width [expr {[$core dx] / double($columns)}]
  set height [expr {[$core dy] / double($rows)}]
  set best {}
  foreach cell $cells {
    lassign $cell inst x y
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $width))}]
    set row [expr {min($rows - 1, int(($y - [$core yMin]) / $height))}]
    set distance [expr {hypot($x - [$core xMin] - ($column + 0.5) * $width, $y - [$core yMin] - ($row + 0.5) * $height)}]
    set key [format %03d,%03d $row $column]
    if {![dict exists $best $key] || $distance < [lindex [dict get $best $key] 0]} {
      dict set best $key [list $distance $x $y]
    }
  }
  set anchors {}
  foreach key [lsort [dict keys $best]] {
    lappend anchors [lrange [dict get $best $key] 1 2]
  }
  return $anchors
}

proc nearest_distance {x y anchors} {
  set best inf
  foreach anchor $anchors {
    lassign $anchor ax ay
    set distance [expr {hypot($x - $ax, $y - $ay)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Add groups where a cell is still out of reach
# The farthest cell gets the next group until every cell is within reach.
proc cover_cells {cells anchors reach} {
  set distances {}
  foreach cell $cells {
    lappend distances [nearest_distance [lindex $cell 1] [lindex $cell 2] $anchors]
  }
  while {[llength $cells] > 0} {
    set farthest 0
    set index 0
    foreach distance $distances {
      if {$distance > [lindex $distances $farthest]} {
        set farthest $index
      }
      incr index
    }
    if {[lindex $distances $farthest] <= $reach} {
      break
    }
    set anchor [lrange [lindex $cells $farthest] 1 2]
    lappend anchors $anchor
    set updated {}
    foreach cell $cells distance $distances {
      lappend updated [expr {min($distance, [nearest_distance [lindex $cell 1] [lindex $cell 2] [list $anchor]])}]
    }
    set distances $updated
  }
  return $anchors
}

# Member of a set of cells nearest their centroid
proc central_cell {members} {
  set sx 0.0
  set sy 0.0
  foreach member $members {
    set sx [expr {$sx + [lindex $member 1]}]
    set sy [expr {$sy + [lindex $member 2]}]
  }
  set cx [expr {$sx / [llength $members]}]
  set cy [expr {$sy / [llength $members]}]
  set best {}
  set best_distance inf
  foreach member $members {
    set distance [expr {hypot([lindex $member 1] - $cx, [lindex $member 2] - $cy)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [lrange $member 1 2]
    }
  }
  return $best
}

# Cells of a focus, by module or by instance name
proc focus_members {rule cells} {
  set members {}
  if {[dict exists $rule module]} {
    set wanted {}
    foreach modinst [[block] getModInsts] {
      if {[[$modinst getMaster] getName] eq [dict get $rule module]} {
        foreach inst [module_insts [$modinst getMaster]] {
          dict set wanted [$inst getName] 1
        }
      }
    }
    foreach cell $cells {
      if {[dict exists $wanted [[lindex $cell 0] getName]]} {
        lappend members $cell
      }
    }
  } else {
    foreach cell $cells {
      if {[string match [dict get $rule instances] [[lindex $cell 0] getName]]} {
        lappend members $cell
      }
    }
  }
  return $members
}

proc module_insts {module} {
  set insts [$module getInsts]
  foreach child [$module getChildren] {
    lappend insts {*}[module_insts [$child getMaster]]
  }
  return $insts
}

# Functional scan flops with the clock port that drives them, as {x y clock}
proc clocked_flops {} {
  set flops {}
  foreach inst [[block] getInsts] {
    if {[is_scan_flop $inst] && ![is_spare $inst]} {
      lappend flops [list {*}[center_of $inst] [clock_root [$inst findITerm CLK]]]
    }
  }
  return $flops
}

# Clock of most functional flops within reach of a point, or the default with none
proc local_clock {x y flops reach default} {
  set votes {}
  foreach flop $flops {
    lassign $flop fx fy clock
    if {hypot($x - $fx, $y - $fy) <= $reach} {
      dict incr votes $clock
    }
  }
  set best $default
  set most 0
  dict for {clock count} $votes {
    if {$count > $most} {
      set most $count
      set best $clock
    }
  }
  return $best
}

# Spares of one group, placed in a block of rows around its anchor
# The cells start overlapping the logic there; the legalizer makes room later. The
# gate inputs and the flop data input hang on one tie cell. The gates are dont_touch,
# the flop is not, so that the tree builder reaches its clock pin and stitching
# gives it SI.
proc build_group {name anchor units extras clock} {
  global plan spare_prefix
  set cells [list tie $plan(spare_tie) flop $plan(spare_flop)]
  for {set unit 0} {$unit < $units} {incr unit} {
    lappend cells {*}$plan(spare_kinds)
  }
  dict for {kind count} $extras {
    set cell [expr {$kind eq "flop" ? $plan(spare_flop) : [dict get $plan(spare_kinds) $kind]}]
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells $kind $cell
    }
  }

  set low [odb::dbNet_create [block] ${spare_prefix}${name}_low]
  set insts {}
  set counts {}
  foreach {kind cell} $cells {
    set instance_name ${spare_prefix}${name}_$kind
    if {$kind ne "tie"} {
      append instance_name _[expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    }
    dict incr counts $kind
    set inst [odb::dbInst_create [block] [spare_master $cell] $instance_name]
    lappend insts $inst
    if {$kind eq "tie"} {
      [$inst findITerm L] connect $low
      $inst setDoNotTouch 1
    } elseif {$kind eq "flop"} {
      [$inst findITerm D] connect $low
      [$inst findITerm CLK] connect [port_net $clock]
      [$inst findITerm SE] connect [port_net scan_en]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  place_group $insts $anchor
  return $counts
}

proc place_group {insts anchor} {
  global plan
  set site [dbu $plan(site_width)]
  set height [dbu $plan(row_height)]
  set limit [dbu $plan(spare_row_width)]
  set core [[block] getCoreArea]

  # Rows of the block, filled up to the row width
  set lines {}
  set line {}
  set width 0
  foreach inst $insts {
    set cell_width [[$inst getMaster] getWidth]
    if {$width > 0 && $width + $cell_width > $limit} {
      lappend lines $line
      set line {}
      set width 0
    }
    lappend line $inst
    incr width $cell_width
  }
  lappend lines $line

  # Row orientations by height
  set orients {}
  foreach row [[block] getRows] {
    dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
  }

  # Rows from the anchor's outward, alternately above and below
  lassign $anchor x y
  set base [expr {[$core yMin] + int(($y - [$core yMin]) / $height) * $height}]
  set index 0
  foreach line $lines {
    set offset [expr {($index + 1) / 2 * ($index % 2 ? 1 : -1)}]
    set row_y [expr {min(max($base + $offset * $height, [$core yMin]), [$core yMax] - $height)}]
    set orient [expr {[dict exists $orients $row_y] ? [dict get $orients $row_y] :
      ((($row_y - [$core yMin]) / $height) % 2 ? "MX" : "R0")}]
    set total 0
    foreach inst $line {
      incr total [[$inst getMaster] getWidth]
    }
    set left [expr {$x - $total / 2}]
    set left [expr {min(max($left, [$core xMin]), [$core xMax] - $total)}]
    set left [expr {[$core xMin] + (($left - [$core xMin]) / $site) * $site}]
    foreach inst $line {
      $inst setOrient $orient
      $inst setLocation $left $row_y
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
    }
    incr index
  }
}

# Insert the spare groups of the level
proc insert_spares {} {
  global plan setting
  set cells [logic_cells]
  set area 0.0
  foreach cell $cells {
    set area [expr {$area + [area_of [lindex $cell 0]]}]
  }

  # Areas of a unit, a flop and the focus groups' extra cells
  set unit_area 0.0
  foreach {kind cell} $plan(spare_kinds) {
    set unit_area [expr {$unit_area + [master_area [spare_master $cell]]}]
  }
  set flop_area [master_area [spare_master $plan(spare_flop)]]
  set extra_area 0.0
  foreach {focus rule} $setting(spare_focus) {
    dict for {kind count} [dict get $rule cells] {
      set cell [expr {$kind eq "flop" ? $plan(spare_flop) : [dict get $plan(spare_kinds) $kind]}]
      set extra_area [expr {$extra_area + $count * [master_area [spare_master $cell]]}]
    }
  }
  set target [expr {$plan(spare_share) * $area}]

  # Grid pitch
  # A square tile of side reach * sqrt(2) keeps its corners within reach of its
  # centre. The pitch shrinks until a group needs no more than the largest number of
  # units for the area target.
  set reach [dbu [expr {$plan(spare_distance) - $plan(spare_margin)}]]
  set pitch [expr {$reach * sqrt(2)}]
  while {1} {
    set anchors [grid_anchors $cells $pitch]
    set groups [expr {[llength $anchors] + [dict size $setting(spare_focus)]}]
    set units [expr {max(1, int(ceil(($target - $groups * $flop_area - $extra_area) / ($groups * $unit_area))))}]
    if {$units <= $plan(spare_units_max)} {
      break
    }
    set pitch [expr {$pitch * 0.95}]
  }
  set grid [llength $anchors]
  set anchors [cover_cells $cells $anchors $reach]
  puts [format "Spare grid: pitch %.1f um, %d groups and %d to cover the rest, %d units a group, reach %.1f um" \
    [um [expr {int($pitch)}]] $grid [expr {[llength $anchors] - $grid}] $units [um $reach]]

  # Groups and their clocks
  # In a level with several clock domains a group takes the clock of most flops
  # within reach, and the first clock where there are none. A domain whose central
  # flop has no group of its own clock within reach gets one there.
  set clocks [dict keys $setting(chains)]
  set flops [clocked_flops]
  set plans {}
  set index 0
  foreach anchor $anchors {
    dict set plans g$index [list $anchor {}]
    incr index
  }
  foreach {focus rule} $setting(spare_focus) {
    set members [focus_members $rule $cells]
    if {[llength $members] == 0} {
      error "no cells for the spare group $focus"
    }
    dict set plans $focus [list [central_cell $members] [dict get $rule cells]]
  }
  set group_clocks {}
  dict for {name group} $plans {
    lassign [lindex $group 0] x y
    dict set group_clocks $name [local_clock $x $y $flops $reach [lindex $clocks 0]]
  }
  foreach clock $clocks {
    set members {}
    foreach flop $flops {
      if {[lindex $flop 2] eq $clock} {
        lappend members [list {} {*}[lrange $flop 0 1]]
      }
    }
    if {[llength $members] == 0} {
      continue
    }
    lassign [central_cell $members] x y
    set served 0
    dict for {name group} $plans {
      lassign [lindex $group 0] gx gy
      if {[dict get $group_clocks $name] eq $clock && hypot($x - $gx, $y - $gy) <= $reach} {
        set served 1
      }
    }
    if {!$served} {
      dict set plans $clock [list [list $x $y] {}]
      dict set group_clocks $clock $clock
    }
  }

  # Build the groups
  set totals {}
  dict for {name group} $plans {
    lassign $group anchor extras
    dict for {kind count} [build_group $name $anchor $units $extras [dict get $group_clocks $name]] {
      dict incr totals $kind $count
    }
  }
  set spare_area 0.0
  foreach inst [[block] getInsts] {
    if {[is_spare $inst] && [spare_kind [[$inst getMaster] getName]] ne "tie"} {
      set spare_area [expr {$spare_area + [area_of $inst]}]
    }
  }
  set summary {}
  dict for {kind count} $totals {
    lappend summary "$kind $count"
  }
  set per_clock {}
  foreach clock $clocks {
    lappend per_clock "$clock [llength [lsearch -all [dict values $group_clocks] $clock]]"
  }
  puts "Spare groups: [dict size $plans] ([join $per_clock {, }]), cells: [join $summary {, }]"
  puts [format "Spare area: %.1f um2, %.2f%% of %.1f um2 of logic" $spare_area [expr {100 * $spare_area / $area}] $area]
}

# Spare-cell map: one line a spare, centre in um, clock of its group's flop
proc write_spare_map {file} {
  set spares {}
  set clocks {}
  foreach inst [[block] getInsts] {
    if {![is_spare $inst]} {
      continue
    }
    set kind [spare_kind [[$inst getMaster] getName]]
    set group [spare_group [$inst getName]]
    if {$kind eq "flop"} {
      dict set clocks $group [clock_root [$inst findITerm CLK]]
    }
    lappend spares [list $group [$inst getName] $inst $kind]
  }
  set out [open $file w]
  puts $out "instance,master,kind,group,x_um,y_um,clock"
  foreach spare [lsort -dictionary -index 1 $spares] {
    lassign $spare group name inst kind
    lassign [center_of $inst] x y
    set clock [expr {[dict exists $clocks $group] ? [dict get $clocks $group] : ""}]
    puts $out [format "%s,%s,%s,%s,%.3f,%.3f,%s" $name [[$inst getMaster] getName] $kind $group [um $x] [um $y] $clock]
  }
  close $out
  puts "Spare map: [llength $spares] cells in [dict size $clocks] groups, $file"
}

# Run alone, write the map of a database
if {![info exists flow_dir]} {
  source [file dirname [info script]]/setup.tcl
  source $flow_dir/scan.tcl
  read_db $::env(SPARE_DB)
  write_spare_map $build_dir/spares.csv
}
