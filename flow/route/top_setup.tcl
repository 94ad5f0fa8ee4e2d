# Setup repair of the routed top by cell size
#
# The hold stage repairs setup on estimated wires before it routes, and its
# extraction can still show a miss of a few picoseconds: in a clean rebuild the
# luma TVALID input read -1.9 ps at SS, through a NAND2 and an inverter behind
# four wire buffers. The procedures below size the cells of the worst path up, or
# to a faster flavour, one cell at a time, on the parasitics that the session
# holds, and keep a change only where the path gains and no other path at SS
# nor any hold check at FF gets worse than the limits given. The caller
# legalizes the resized cells and routes their nets again.

# Database instances on the data path of a path end, after its startpoint
proc path_instances {path} {
  set insts {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
  }
  # The startpoint register stays as it is
  if {[llength $insts] > 0 && [[[lindex $insts 0] getMaster] isSequential]} {
    set insts [lrange $insts 1 end]
  }
  return $insts
}

# Same-function masters of a cell in the flavours that the level may use
proc size_candidates {master} {
  global setting
  if {![regexp {^(.+?)(x[0-9p]+f?)_ASAP7_75t_([A-Z]+)$} $master -> base drive vt]} {
    return {}
  }
  set candidates {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {$name eq $master || ![regexp "^[string map {. \\.} $base](x\[0-9p\]+f?)_ASAP7_75t_(\[A-Z\]+)\$" $name -> other_drive other_vt]} {
        continue
      }
      if {[usable_master $name $other_vt]} {
        lappend candidates $name
      }
    }
  }
  return $candidates
}

# A master of a flavour that the level uses and not among the cells kept out, as
# restrict_cells sets them (the timer's dont_use property does not show them)
proc usable_master {name vt} {
  global vt_names
  set flavours [expr {[info exists ::env(VT_FLAVOURS)] ? $::env(VT_FLAVOURS) : {LVT SLVT}}]
  if {![dict exists $vt_names $vt] || [dict get $vt_names $vt] ni $flavours} {
    return 0
  }
  set patterns [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) :
    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}}]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# Worst slack of a corner and check, in ps
proc worst_slack {corner delay} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
  return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}

proc endpoint_slack {pin} {
  set path [lindex [find_timing_paths -path_delay max -to $pin -scenes ss -group_path_count 1 -endpoint_path_count 1] 0]
  return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}

# Size the worst paths at SS until they reach the target or no change gains.
# Returns the names of the resized instances.
proc repair_setup_by_size {target hold_floor rounds} {
  set resized {}
  set hold_start [worst_slack ff min]
  set hold_limit [expr {min($hold_start, $hold_floor)}]
  for {set round 0} {$round < $rounds} {incr round} {
    set path [lindex [find_timing_paths -path_delay max -scenes ss -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
      break
    }
    set slack [get_property $path slack]
    if {$slack >= $target} {
      break
    }
    set endpoint [get_property $path endpoint]
    set best_gain 0.05
    set best {}
    foreach inst [path_instances $path] {
      if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
        continue
      }
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      foreach candidate [size_candidates $master] {
        replace_cell $name $candidate
        set after [endpoint_slack $endpoint]
        set worst [worst_slack ss max]
        set hold [worst_slack ff min]
        replace_cell $name $master
        if {$hold < $hold_limit || $worst < min($slack, $after)} {
          continue
        }
        set gain [expr {$after - $slack}]
        if {$gain > $best_gain} {
          set best_gain $gain
          set best [list $name $master $candidate]
        }
      }
    }
    if {$best eq ""} {
      puts [format "setup: %s at %.1f ps, no size gains" [get_full_name $endpoint] $slack]
      break
    }
    lassign $best name master candidate
    replace_cell $name $candidate
    lappend resized $name
    puts [format "setup: %s %s to %s, %s from %.1f to %.1f ps" $name $master $candidate \
      [get_full_name $endpoint] $slack [endpoint_slack $endpoint]]
  }
  return [lsort -unique $resized]
}
