# Timing session of the project's checks

set findings {}

proc say {text} {
  puts "$::check_name: $text"
}

proc finding {text} {
  lappend ::findings $text
  say "FAIL $text"
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Convert seconds to ps, the Liberty time unit
proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# Read the views of one corner
# The kit's timing groups on output pins are known and harmless (1212), and clk
# and pclk are asynchronous, so they have no common period (1010).
proc read_views {} {
  suppress_msg 1212 1010
  foreach file [setting LIBERTY] {
    if {![file exists $file]} {
      finding "missing Liberty $file"
      continue
    }
    read_liberty $file
  }
}

# Read and link the netlists
# Black boxes are refused, so that a cell without a view or a block without a
# netlist stops the link.
proc read_design {top} {
  foreach file [setting NETLISTS] {
    if {![file exists $file]} {
      finding "missing netlist $file"
      return 0
    }
    read_verilog $file
  }
  if {[catch {link_design -no_black_boxes $top} message] || ![sta::network_is_linked]} {
    finding "unlinked design $top: $message"
    return 0
  }
  set unlinked 0
  foreach instance [sta::network_leaf_instances] {
    if {[[$instance cell] liberty_cell] eq "NULL"} {
      incr unlinked
    }
  }
  if {$unlinked} {
    finding "$unlinked leaf instances without a Liberty cell"
    return 0
  }
  say "linked $top, [sta::network_leaf_instance_count] cells from [llength [setting NETLISTS]] netlists"
  return 1
}

# Read the parasitics of the level and of each block instance
# SPEF_BLOCKS holds instance and file pairs. A level or block instance named in
# SPEF_OPTIONAL may lack its file, and its nets then stay unannotated. Any
# other missing file stops the session before timing. SPEF_FLAT, the files
# joined across the blocks' edges into one, replaces them all.
proc read_parasitics {} {
  set flat_file [setting SPEF_FLAT]
  if {$flat_file ne ""} {
    if {![file exists $flat_file]} {
      finding "missing flat parasitics $flat_file"
      return 0
    }
    read_spef $flat_file
    say "read the flat parasitics $flat_file"
    return 1
  }
  set top_file [setting SPEF_TOP]
  set optional [setting SPEF_OPTIONAL]
  set complete 1
  foreach {instance file} [concat [list $::own_level $top_file] [setting SPEF_BLOCKS]] {
    if {$file eq "" || ![file exists $file]} {
      if {$instance in $optional} {
        say "no parasitics for $instance, allowed for development only"
        continue
      }
      finding "missing parasitics for $instance: $file"
      set complete 0
      continue
    }
    if {$instance eq $::own_level} {
      read_spef $file
    } else {
      read_spef -path $instance $file
    }
  }
  return $complete
}

# The block instance that owns a pin, or else the level itself
proc owner {name} {
  set first [lindex [split $name /] 0]
  if {$first ne $name && $first in $::block_instances} {
    return $first
  }
  return $::own_level
}

# Whether a driver pin has a load
proc loaded {pin} {
  set vertex [lindex [$pin vertices] end]
  set edges [$vertex out_edge_iterator]
  set found 0
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      set found 1
      break
    }
  }
  $edges finish
  return $found
}

# Check that the driver of every loaded net is annotated
# The report lists unannotated drivers, and then partially annotated drivers,
# each followed by its unannotated loads on lines indented further. Drivers
# owned by a level in SPEF_OPTIONAL are counted but not failed, and neither
# are partial ones while any level lacks its file, because a net across a
# block's edge is then annotated on one side only.
proc check_annotation {} {
  set text [captured {report_parasitic_annotation -report_unannotated}]
  set dump [setting ANNOTATION_REPORT]
  if {$dump ne ""} {
    set out [open $dump w]
    puts -nonewline $out $text
    close $out
  }
  set optional [setting SPEF_OPTIONAL]
  set missing_any [expr {[llength $optional] > 0}]
  set counts {}
  set examples {}
  set unloaded 0
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
      set kind [expr {$partial eq "" ? "unannotated" : "partially annotated"}]
      continue
    }
    if {$kind eq "" || ![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    if {$kind eq "unannotated" && ![loaded [sta::find_pin $name]]} {
      incr unloaded
      continue
    }
    set key [list $kind [owner $name]]
    dict incr counts $key
    if {![dict exists $examples $key]} {
      dict set examples $key $name
    }
  }
  say "parasitics: $unloaded unannotated drivers without a load, not counted"
  if {![dict size $counts]} {
    say "parasitics: every loaded net annotated"
    return
  }
  dict for {key count} $counts {
    lassign $key kind level
    set text "parasitics: $count $kind drivers in $level, such as [dict get $examples $key]"
    if {$level in $optional || ($kind eq "partially annotated" && $missing_any)} {
      say "$text (level without parasitics)"
    } else {
      finding $text
    }
  }
}

# Read the mode's constraints with the clock tree built
# Clock-path slew limits are recorded on the way for the clock-tree check.
set clock_path_slew {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -not -glob $args -*]
    lassign $values limit objects
    foreach clock $objects {
      dict set ::clock_path_slew [get_name $clock] $limit
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

proc read_constraints {sdc} {
  if {![file exists $sdc]} {
    finding "missing constraints $sdc"
    return 0
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Read the top's parasitics again, because a port load set after them is
  # timed without them. The parasitics must also come before the constraints,
  # whose port budgets are taken from the clock arrivals with wires, so a
  # flat file is read twice as well.
  set top_file [setting SPEF_FLAT [setting SPEF_TOP]]
  if {$top_file ne "" && [file exists $top_file]} {
    read_spef $top_file
  }
  return 1
}

# Level and block instances of the session
set own_level [setting LEVEL [setting TOP kpn_top]]
set block_instances {}
foreach {instance file} [setting SPEF_BLOCKS] {
  lappend block_instances $instance
}
