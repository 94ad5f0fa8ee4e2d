# Scan insertion by odb

# Synchronizer instances
# Flops inside a kpn_sync keep their plain masters. The netlist either keeps kpn_sync as
# a module, which gives the instance paths, or is flat, in which case the instance
# names from the RTL are matched against flop and net names.
proc sync_prefixes {} {
  global build_dir root_dir level
  set prefixes {}
  set netlist [read_file $build_dir/synth.v]
  set modules {}
  set start 0
  while {[set end [string first endmodule $netlist $start]] >= 0} {
    set body [string range $netlist $start $end]
    if {[regexp {module\s+(\S+)} $body -> name]} {
      dict set modules [string trimleft $name \\] $body
    }
    set start [expr {$end + 9}]
  }
  set syncs [lsearch -all -inline -regexp [dict keys $modules] {kpn_sync}]
  if {[llength $syncs] > 0} {
    set prefixes [instance_paths $modules $level $syncs ""]
  } else {
    foreach file [design_files] {
      foreach {all name} [regexp -all -inline {\mkpn_sync\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} [read_file $file]] {
        lappend prefixes $name
      }
    }
  }
  return [lsort -unique $prefixes]
}

proc instance_paths {modules module targets path} {
  set found {}
  if {![dict exists $modules $module]} {
    return $found
  }
  foreach {all type name} [regexp -all -line -inline {^\s*(\S+)\s+(\S+)\s*\(} [dict get $modules $module]] {
    set type [string trimleft $type \\]
    set name [string trimleft $name \\]
    if {![dict exists $modules $type]} {
      continue
    }
    if {$type in $targets} {
      lappend found $path$name
    } else {
      lappend found {*}[instance_paths $modules $type $targets $path$name/]
    }
  }
  return $found
}

# RTL files of the level, as its design description lists them
proc design_files {} {
  global root_dir level
  set files {}
  if {[regexp {"files"\s*:\s*\[([^\]]*)\]} [read_file $root_dir/designs/$level.json] -> list]} {
    foreach pattern [regexp -all -inline {"([^"]+)"} $list] {
      if {![string match {"*} $pattern]} {
        lappend files {*}[glob -nocomplain -directory $root_dir $pattern]
      }
    }
  }
  return $files
}

proc read_file {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

proc is_sync_flop {inst prefixes} {
  set names [list [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
      lappend names [[$iterm getNet] getName]
    }
  }
  foreach name $names {
    foreach prefix $prefixes {
      if {[regexp "(^|\[./\])[string map {. \\. [ \\[ ] \\]} $prefix]\[./\]" $name]} {
        return 1
      }
    }
  }
  return 0
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x\d_} [[$inst getMaster] getName]]
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

# Replace the flops
# DFFHQN and DFFLQN have the same function as SDFH and SDFL with the enable low, on QN.
# The flops with a Q output (DFFHQx4, DFFLQx4) have no scan twin: their QN feeds an
# inverter that drives the old Q net.
proc swap_scan_flops {} {
  set prefixes [sync_prefixes]
  set enable [port_net scan_en]
  set swapped 0
  set kept 0
  set inverted 0
  foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF(H|L)(QN?)x(\d)_ASAP7_75t_(R|L|SL)$} $name -> edge output size vt]} {
      continue
    }
    if {[is_sync_flop $inst $prefixes]} {
      incr kept
      continue
    }
    set master [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create [block] $master $inst_name]
    foreach pin {CLK D} {
      if {[dict exists $nets $pin]} {
        [$flop findITerm $pin] connect [dict get $nets $pin]
      }
    }
    [$flop findITerm SE] connect $enable
    if {$output eq "QN"} {
      if {[dict exists $nets QN]} {
        [$flop findITerm QN] connect [dict get $nets QN]
      }
    } elseif {[dict exists $nets Q]} {
      set inverter [odb::dbInst_create [block] [[ord::get_db] findMaster INVx2_ASAP7_75t_$vt] ${inst_name}_q]
      set net [odb::dbNet_create [block] ${inst_name}_qn]
      [$flop findITerm QN] connect $net
      [$inverter findITerm A] connect $net
      [$inverter findITerm Y] connect [dict get $nets Q]
      incr inverted
    }
    incr swapped
  }
  puts "Scan flops: $swapped swapped ($inverted with an inverter on Q), $kept synchronizer flops kept"
  if {[llength $prefixes] > 0} {
    puts "Synchronizer instances: [join $prefixes {, }]"
  }
}

# Stitch the chains by location
# Each clock domain has its own chains. Its flops are cut into one stripe per chain with
# equal counts, across the edge that holds the scan pins. A chain runs away from that
# edge in the outer half of its stripe and back in the inner half, so that it starts
# and ends beside its pins.
proc stitch_scan_chains {chains} {
  set domains {}
  foreach inst [[block] getInsts] {
    if {[is_scan_flop $inst]} {
      dict lappend domains [clock_root [$inst findITerm CLK]] $inst
    }
  }
  set lengths {}
  dict for {domain indices} $chains {
    if {![dict exists $domains $domain]} {
      error "no scan flops on $domain"
    }
    lappend lengths {*}[stitch_domain [dict get $domains $domain] $indices]
    dict unset domains $domain
  }
  if {[dict size $domains] > 0} {
    error "scan flops on clocks without chains: [dict keys $domains]"
  }
  puts "Scan chains: [llength $lengths], lengths [join $lengths { }]"
  return $lengths
}

proc stitch_domain {flops indices} {
  set count [llength $indices]
  set side [port_side [[block] findBTerm "scan_in\[[lindex $indices 0]\]"]]
  if {$side in {north south}} {
    set along 0
    set across 1
  } else {
    set along 1
    set across 0
  }
  set away [expr {$side in {south west} ? "-increasing" : "-decreasing"}]
  set back [expr {$side in {south west} ? "-decreasing" : "-increasing"}]

  set points {}
  foreach flop $flops {
    set location [$flop getLocation]
    lappend points [list $flop [lindex $location 0] [lindex $location 1]]
  }
  set points [lsort -real -index [expr {$along + 1}] $points]

  # Chains in the order of their pins along the edge
  set pins {}
  foreach index $indices {
    lappend pins [list $index [port_position [[block] findBTerm "scan_in\[$index\]"] $along]]
  }
  set order [lsort -real -index 1 $pins]

  set total [llength $points]
  set lengths {}
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set chain [lindex $order $stripe 0]
    set begin [expr {$stripe * $total / $count}]
    set end [expr {($stripe + 1) * $total / $count - 1}]
    set members [lrange $points $begin $end]
    set members [lsort -real -index [expr {$along + 1}] $members]
    set half [expr {[llength $members] / 2}]
    set outer [lsort -real $away -index [expr {$across + 1}] [lrange $members 0 [expr {$half - 1}]]]
    set inner [lsort -real $back -index [expr {$across + 1}] [lrange $members $half end]]
    set sequence {}
    foreach point [concat $outer $inner] {
      lappend sequence [lindex $point 0]
    }
    connect_chain $chain $sequence
    lappend lengths [llength $sequence]
  }
  return $lengths
}

# Port that clocks a pin, through buffers, inverters and clock gates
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
      return [$net getName]
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set term [$inst findITerm $input]
    if {$term eq "NULL"} {
      return [$inst getName]
    }
    set net [$term getNet]
  }
  return unknown
}

proc connect_chain {index sequence} {
  set previous [port_net "scan_in\[$index\]"]
  foreach flop $sequence {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [block] "[$flop getName]_scan"]
      $output connect $previous
    }
  }
  # Drive scan_out from the last flop. The port keeps its buffer, if it has one, and
  # the tie cell that held it low goes.
  set port [[block] findBTerm "scan_out\[$index\]"]
  set net [$port getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set old $net
    if {$net ne "NULL"} {
      $port disconnect
    }
    $port connect $previous
  }
  remove_if_unloaded $old
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc remove_if_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      odb::dbInst_destroy $inst
      remove_if_unloaded $upstream
    }
  }
  odb::dbNet_destroy $net
}

proc port_side {bterm} {
  set die [[block] getDieArea]
  set box [$bterm getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side west
  set best inf
  foreach {name distance} $distances {
    if {$distance < $best} {
      set best $distance
      set side $name
    }
  }
  return $side
}

proc port_position {bterm axis} {
  set box [$bterm getBBox]
  if {$axis == 0} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
