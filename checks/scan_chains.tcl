# Scan netlist and chain list of a placed level

set database $::env(DATABASE)
set output_dir [file normalize $::env(OUTPUT_DIR)]
file mkdir $output_dir
puts "scan: reading $database"
read_db $database

# Damage the database for a test of this check
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  puts "scan: editing with $::env(EDIT)"
  source $::env(EDIT)
}

proc is_scan_flop {master} {
  return [string match SDF* [$master getName]]
}

proc signal_terms {master} {
  set terms {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend terms $mterm
    }
  }
  return $terms
}

# Elements that a net feeds through buffers and inverters
# A scan flop counts only by its SI pin and a port only if it is a scan_out. Other
# loads are functional logic and are passed over.
proc next_elements {net inversions depth} {
  set found {}
  if {$depth > 16} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend found [list block "[$inst getName]/$pin" $inversions]
      }
    } elseif {[is_scan_flop $master]} {
      if {$pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      }
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} [$master getName] -> kind]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set step [expr {[string match *INV $kind] ? 1 : 0}]
        lappend found {*}[next_elements [$output getNet] [expr {$inversions + $step}] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# Follow each chain from its scan_in port
set chains {}
set chained 0
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    incr scan_flops
  }
}

set bterms {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend bterms [list $index $bterm]
  }
}

foreach entry [lsort -integer -index 0 $bterms] {
  lassign $entry index bterm
  set net [$bterm getNet]
  set length 0
  set inversions 0
  set end none
  set owner level
  set visited {}
  while {1} {
    if {$net eq "NULL"} {
      set end "open after $length flops"
      break
    }
    set elements [next_elements $net 0 0]
    if {[llength $elements] == 0} {
      set end "open after $length flops"
      break
    }
    if {[llength $elements] > 1} {
      set end "fork after $length flops"
      break
    }
    lassign [lindex $elements 0] kind object steps
    incr inversions $steps
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {$kind eq "block"} {
      set end $object
      set owner partition
      break
    }
    if {[dict exists $visited [$object getName]]} {
      set end "loop at [$object getName]"
      break
    }
    dict set visited [$object getName] 1
    incr length
    set output [$object findITerm QN]
    if {$output eq "NULL"} {
      set output [$object findITerm Q]
    } else {
      incr inversions
    }
    set net [$output getNet]
  }
  if {$owner eq "level"} {
    incr chained $length
  }
  lappend chains [list $index $owner $end $length [expr {$inversions % 2}]]
}

# Write the chain list
set file [open $output_dir/chains.tsv w]
puts $file "# scan_flops $scan_flops"
puts $file "# index\towner\tend\tlength\tinverting"
foreach chain $chains {
  puts $file [join $chain "\t"]
}
close $file
puts "scan: [llength $chains] scan_in ports, $scan_flops scan flops, $chained on chains of this level"

# Write the netlist without physical-only cells
set physical {}
set blocks {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend blocks $master
    } elseif {[llength [signal_terms $master]] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $output_dir/netlist.v

# Write empty modules for the partitions, whose chains are checked at their own level
set file [open $output_dir/blocks.v w]
foreach master $blocks {
  set ports {}
  set directions {}
  foreach mterm [signal_terms $master] {
    set name [$mterm getName]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict lappend ports $base $bit
      dict set directions $base [$mterm getIoType]
    } else {
      dict set ports $name {}
      dict set directions $name [$mterm getIoType]
    }
  }
  puts $file "module [$master getName] ([join [dict keys $ports] {, }]);"
  dict for {name bits} $ports {
    set direction [string tolower [dict get $directions $name]]
    if {[llength $bits] > 0} {
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    } else {
      set range ""
    }
    puts $file "  $direction $range$name;"
  }
  puts $file "endmodule\n"
}
close $file
puts "scan: netlist in $output_dir/netlist.v"
