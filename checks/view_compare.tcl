# Boundary paths on views against flat timing

set check_name views
source [file dirname [info script]]/timing_session.tcl

set top [setting TOP kpn_top]
set role [setting ROLE flat]
set corner [setting CORNER ss]
set side [setting SIDE max]
set sdc [setting SDC constraints/$top.func.sdc]
set list_file [setting LIST]
set path_count [setting PATHS 10]
set block_instances [setting BLOCK_INSTANCES {u_gen0 u_gen1 u_gen2 u_gen3 u_app}]
set allowed [setting ALLOWED 5.0]
set own_level $top

# The top-level net where a path crosses a block's edge
# A crossing is the first pair of pins on the path whose owners differ. Its net
# is taken on the top's side, so that the session on views finds it by name.
proc crossing_net {path} {
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {$previous ne "" && [owner $previous] ne [owner $name]} {
      set outer [expr {[owner $name] eq $::own_level ? $pin : [get_pins $previous]}]
      return [get_full_name [get_nets -of_objects $outer]]
    }
    set previous $name
  }
  return ""
}

proc pin_or_port {name} {
  set found [get_pins -quiet $name]
  if {$found eq ""} {
    set found [get_ports -quiet $name]
  }
  if {$found eq ""} {
    error "no pin or port $name"
  }
  return $found
}

# Ports are left out: their budgets count from the register nearest the mean
# clock arrival, which the flat session takes from the partitions' registers too
proc is_port {name} {
  return [expr {[get_ports -quiet $name] ne ""}]
}

proc path_slack {path} {
  return [format %.1f [get_property $path slack]]
}

# Collect the worst boundary paths of the flat design
proc collect_flat {} {
  global block_instances side path_count list_file corner
  set edge [get_pins -quiet [lmap instance $block_instances {string cat $instance /*}]]
  set paths [find_timing_paths -path_delay $side -through $edge -group_path_count [expr {$path_count * 4}] \
    -endpoint_path_count 1 -sort_by_slack]
  set out [open $list_file w]
  set written 0
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set net [crossing_net $path]
    if {$net eq "" || [is_port $start] || [is_port $end]} {
      continue
    }
    puts $out [list $start $end $net [path_slack $path]]
    say "$corner $side flat [path_slack $path] ps $start -> $end through $net"
    if {[incr written] == $path_count} {
      break
    }
  }
  close $out
  if {$written < $path_count} {
    finding "only $written boundary paths found"
  }
}

# Time the same paths on the partitions' views
# A point inside a block is not in this netlist, so the path is found through
# the crossing net, from or to the block instance's pins. A view may read a path
# worse than flat timing, but not better by more than the allowed difference.
proc time_views {} {
  global side list_file corner
  if {![file exists $list_file]} {
    finding "missing path list $list_file"
    return
  }
  set in [open $list_file]
  set total 0
  set worst 0.0
  while {[gets $in line] >= 0} {
    lassign $line start end net flat
    set options [list -path_delay $side]
    if {[owner $start] eq $::own_level} {
      lappend options -from [pin_or_port $start]
    } else {
      lappend options -through [get_nets $net]
    }
    if {[owner $end] eq $::own_level} {
      lappend options -to [pin_or_port $end]
    } else {
      set block_pins {}
      foreach pin [get_pins -quiet -of_objects [get_nets $net]] {
        if {[get_full_name [get_cells -of_objects $pin]] eq [owner $end]} {
          lappend block_pins $pin
        }
      }
      if {![llength $block_pins]} {
        finding "no pin of [owner $end] on $net"
        continue
      }
      lappend options -to $block_pins
    }
    set paths [find_timing_paths {*}$options -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      finding "no path on the views through $net ($start -> $end)"
      continue
    }
    set view [path_slack [lindex $paths 0]]
    set difference [format %.1f [expr {$view - $flat}]]
    say "$corner $side flat $flat ps, views $view ps, views - flat $difference ps: $start -> $end through $net"
    if {$difference > $::allowed} {
      finding "$corner $side views read $difference ps better than flat timing: $start -> $end"
    }
    incr total
    if {abs($difference) > abs($worst)} {
      set worst $difference
    }
  }
  close $in
  say "$corner $side $total paths, largest difference views - flat $worst ps"
}

set failed [catch {
  read_views
  if {[read_design $top] && [read_parasitics] && [read_constraints $sdc]} {
    if {$role eq "flat"} {
      foreach cell [setting BLOCK_MACROS] {
        set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$cell]
        set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$cell]
      }
      collect_flat
    } else {
      time_views
    }
  }
} message]
if {$failed} {
  finding "session stopped: $message"
}
if {[llength $findings]} {
  say "FAIL $corner $side $role"
  exit 1
}
say "done $corner $side $role"
