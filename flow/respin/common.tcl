# Metal-only respin session setup

source [file dirname [info script]]/../route/common.tcl
source $flow_dir/spares.tcl
set base_dir [file normalize $::env(RESPIN_BASE)]

set respin(gate_limit) 30
set respin(focus_reach) 30.0

# Detailed-route passes
# The first two passes walk every tile of the level, about 20 minutes each on two
# threads for the application. Later passes work only on markers that lie between
# base wires, which the router cannot move because they carry no guide, so they
# are not run; the finishing session sorts the markers.
set respin(iterations) [expr {[info exists ::env(RESPIN_ROUTE_ITERATIONS)] ? $::env(RESPIN_ROUTE_ITERATIONS) : 1}]
set touched {}
set taken {}

# Database names keep the netlist's escaped brackets
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc find_net {name} {
  set net [[block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "respin: the base has no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "respin: the base has no instance $name"
  }
  return $inst
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Net ahead of a chain of buffers, and whether an odd number of inverters lies between
proc source_through {net} {
  set inverted 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list $net $inverted]
    }
    set master [master_of [$driver getInst]]
    if {[string match BUF* $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return [list $net $inverted]
    }
  }
}

# Nets reached from a net through buffers and inverters, as {net inverted}
proc buffer_tree {net} {
  set found [list [list $net 0]]
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item current inverted
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [master_of $inst]
      if {![string match BUF* $master] && ![string match INV* $master]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set next [list $output [expr {[string match INV* $master] ? !$inverted : $inverted}]]
      lappend found $next
      lappend queue $next
    }
  }
  return $found
}

# Member of a buffer tree with the given polarity whose pins come nearest a point
proc nearest_in_tree {tree inverted x y} {
  set best ""
  set best_distance inf
  foreach item $tree {
    lassign $item net polarity
    if {$polarity != $inverted} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [iterm_center $iterm] px py
      set distance [expr {hypot($px - $x, $py - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  return [list $best $best_distance]
}

# Spare groups and their centres
proc spare_groups {} {
  set groups {}
  foreach inst [spare_insts] {
    dict lappend groups [spare_group [$inst getName]] $inst
  }
  return $groups
}

proc group_center {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [center_of $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

# Largest spare group within reach of a point
proc focus_group {x y} {
  global respin
  set reach [dbu $respin(focus_reach)]
  set best ""
  set best_size 0
  dict for {name insts} [spare_groups] {
    lassign [group_center $insts] gx gy
    if {hypot($gx - $x, $gy - $y) <= $reach && [llength $insts] > $best_size} {
      set best $name
      set best_size [llength $insts]
    }
  }
  if {$best eq ""} {
    error "respin: no spare group within $respin(focus_reach) um of the change"
  }
  return $best
}

# A spare is free while every input sits on its group's tie net and its output
# drives nothing
proc spare_is_free {inst} {
  global taken
  if {[dict exists $taken [$inst getName]]} {
    return 0
  }
  set low [db_name spare_[spare_group [$inst getName]]_low]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE CLK}} {
      if {$net eq "NULL" || [$net getName] ne $low} {
        return 0
      }
    }
  }
  if {[spare_kind [master_of $inst]] eq "flop"} {
    return 1
  }
  set output [[$inst findITerm Y] getNet]
  return [expr {$output eq "NULL" || [llength [$output getITerms]] < 2}]
}

# Spare instances, found once
proc spare_insts {} {
  global spare_list
  if {![info exists spare_list]} {
    set spare_list {}
    foreach inst [[block] getInsts] {
      if {[is_spare $inst]} {
        lappend spare_list $inst
      }
    }
  }
  return $spare_list
}

# Free spare of a kind nearest a point, from the focus group first
proc take_spare {kind x y group} {
  global taken
  set best ""
  set best_distance inf
  foreach pass {group any} {
    foreach inst [spare_insts] {
      if {[spare_kind [master_of $inst]] ne $kind} {
        continue
      }
      if {$pass eq "group" && [spare_group [$inst getName]] ne $group} {
        continue
      }
      if {![spare_is_free $inst]} {
        continue
      }
      lassign [center_of $inst] sx sy
      set distance [expr {hypot($sx - $x, $sy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $inst
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    error "respin: no free spare $kind"
  }
  dict set taken [$best getName] $kind
  return $best
}

# Connect a pin to a net, noting both nets for routing
# Spares and their tie nets are dont_touch, which odb enforces on connections, so
# the flag is lifted for the edit only.
proc attach {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "respin: [$inst getName] has no pin $pin"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
    dict set touched [$old getName] 1
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
  dict set touched [$net getName] 1
}

proc new_net {name} {
  if {[[block] findNet $name] ne "NULL"} {
    error "respin: net $name exists in the base"
  }
  return [odb::dbNet_create [block] $name]
}

# One spare gate: kind, point to take it near, input nets in pin order, output net name
proc spare_gate {kind point group inputs output} {
  set pins [dict get {
    xor2 {A B} xnor2 {A B} and2 {A B} nand2 {A B} nor2 {A B} or2 {A B}
    inv {A} ao21 {A1 A2 B} oa21 {A1 A2 B}
  } $kind]
  if {[llength $pins] != [llength $inputs]} {
    error "respin: $kind takes [llength $pins] inputs"
  }
  set inst [take_spare $kind {*}$point $group]
  foreach pin $pins net $inputs {
    attach $inst $pin $net
  }
  set net [new_net $output]
  attach $inst Y $net
  puts [format "respin: %s %s drives %s" [$inst getName] [master_of $inst] $output]
  return $net
}

# Start the incremental route before the netlist changes
proc begin_changes {} {
  global setting route
  set_routing_layers -signal M2-$setting(max_layer) -clock M4-$setting(max_layer)
  foreach {layer adjustment} $route(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

# Route the changed nets again
# Guides stay only on the changed nets, so that the detailed router keeps the
# base's wires on every other net. The routed database goes to the finishing
# session, which checks it against the base.
proc route_changes {} {
  global touched route build_dir threads respin
  dict for {name flag} $touched {
    set wire [[[block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $build_dir/respin_congestion.rpt
  foreach net [[block] getNets] {
    if {![dict exists $touched [$net getName]]} {
      $net clearGuides
    }
  }
  puts "respin: [dict size $touched] nets to route"
  set start [clock seconds]
  set_thread_count $route(threads)
  detailed_route -output_drc $build_dir/respin.drc.rpt -droute_end_iter $respin(iterations) -verbose 1
  set_thread_count $threads
  set seconds [expr {[clock seconds] - $start}]
  puts "respin: detailed route $seconds s"
  write_db $build_dir/respin_routed.odb
}

# Compare every instance with the base database
proc compare_with_base {base_odb} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $base_odb
  set base_block [[$db getChip] getBlock]
  set moved {}
  set spare_moved {}
  set changed {}
  set missing {}
  foreach inst [$base_block getInsts] {
    set now [[block] findInst [$inst getName]]
    if {$now eq "NULL"} {
      lappend missing [$inst getName]
      continue
    }
    if {[$now getLocation] ne [$inst getLocation] || [$now getOrient] ne [$inst getOrient]
        || [$now getPlacementStatus] ne [$inst getPlacementStatus]} {
      if {[is_spare $inst]} {
        lappend spare_moved [$inst getName]
      } else {
        lappend moved [$inst getName]
      }
    }
    if {[master_of $now] ne [master_of $inst]} {
      lappend changed [$inst getName]
    }
  }
  set added [expr {[llength [[block] getInsts]] - [llength [$base_block getInsts]] + [llength $missing]}]
  return [dict create moved $moved spare_moved $spare_moved changed $changed missing $missing added $added]
}

# Spare gates and flops that drive logic
proc spares_in_use {} {
  set gates 0
  set flops 0
  foreach inst [spare_insts] {
    set kind [spare_kind [master_of $inst]]
    if {$kind eq "tie"} {
      continue
    }
    if {$kind eq "flop"} {
      set net [[$inst findITerm D] getNet]
      if {$net ne "NULL" && [$net getName] ne [db_name spare_[spare_group [$inst getName]]_low]} {
        incr flops
      }
    } else {
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        incr gates
      }
    }
  }
  return [list $gates $flops]
}

# Parasitics of a corner set, with the constraints read in between as the flow does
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

# Worst slack to a set of pins at a corner, as {slack startpoint endpoint}
proc worst_to {pins corner delay} {
  set path [lindex [find_timing_paths -to $pins -path_delay $delay -scenes $corner \
    -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    return [list "" "" ""]
  }
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# Slack of the changed paths at both corners
proc report_paths {out label pins} {
  foreach {corner delay check} {ss max setup ff max setup ss min hold ff min hold} {
    lassign [worst_to $pins $corner $delay] slack from to
    if {$slack eq ""} {
      error "respin: no $check path to the $label endpoints at $corner"
    }
    puts $out [format "%s_%s_%s_ps %.1f %s -> %s" $label $check $corner $slack $from $to]
  }
}

# Slack of the whole level
proc report_level {out} {
  foreach {corner delay check} {ss max setup ff min hold} {
    lassign [corner_slack $corner $delay] wns tns failing
    puts $out [format "level_%s_wns_%s_ps %.1f" $check $corner $wns]
    puts $out "level_${check}_failing_endpoints_$corner $failing"
  }
}
