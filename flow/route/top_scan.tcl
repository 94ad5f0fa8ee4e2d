# Scan chains of the top by clock tap

# The top's chains were stitched by location at placement, before the taps and
# gates existed. In runs/016, 564 of the 694 scan hops that needed hold buffers
# went from one tap or gate to another, with 2.66 buffers each against 1.18 for a
# hop within one. Each chain keeps its flops, and its flops are put in order of
# their tap or gate, the groups in the order in which the chain met them first.

# Tap or clock gate that a register's clock comes through
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match clock_tap_* [$driver getName]] || [string match ICG* $master]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return [$driver getName]
    }
    set net [$input getNet]
  }
  error "scan: no tap or gate above [$inst getName]"
}

# Scan inputs that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
        lappend found $iterm
      } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Flops of a chain from its scan input, in order
proc chain_flops {index} {
  set net [port_net "scan_in\[$index\]"]
  set flops {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      error "scan: chain $index forks after [llength $flops] flops"
    }
    set flop [[lindex $loads 0] getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL" || [llength $flops] > 100000} {
      break
    }
  }
  return $flops
}

# Order a chain's flops by clock group
proc group_order {flops} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [clock_group $flop] $flop
  }
  set sequence {}
  dict for {group members} $groups {
    lappend sequence {*}$members
  }
  return [list [dict size $groups] $sequence]
}

# Stitch a chain again in a new order
# The first flop takes the net that fed the old first one, so a port buffer stays.
# Nets and buffers that only carried the old order go.
proc restitch_chain {index sequence} {
  set old_first [lindex [chain_flops $index] 0]
  set head [[$old_first findITerm SI] getNet]
  set old_nets {}
  foreach flop $sequence {
    set si [$flop findITerm SI]
    lappend old_nets [[$si getNet] getName]
    $si disconnect
  }
  set previous $head
  foreach flop $sequence {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [block] "[$flop getName]_scan"]
      $output connect $previous
    }
  }

  # Drive scan_out from the new last flop
  set port [[block] findBTerm "scan_out\[$index\]"]
  set net [$port getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    lappend old_nets [[$input getNet] getName]
    $input disconnect
    $input connect $previous
  } else {
    if {$net ne "NULL"} {
      lappend old_nets [$net getName]
      $port disconnect
    }
    $port connect $previous
  }
  foreach name [lsort -unique $old_nets] {
    set old [[block] findNet $name]
    if {$old ne "NULL"} {
      remove_if_unloaded $old
    }
  }
}

proc restitch_by_group {indices} {
  foreach index $indices {
    set flops [chain_flops $index]
    set before 0
    set previous ""
    foreach flop $flops {
      set group [clock_group $flop]
      if {$previous ne "" && $group ne $previous} {
        incr before
      }
      set previous $group
    }
    lassign [group_order $flops] groups sequence
    restitch_chain $index $sequence
    set after [llength [chain_flops $index]]
    if {$after != [llength $flops]} {
      error "scan: chain $index has $after flops after stitching, [llength $flops] before"
    }
    puts "Scan chain $index: [llength $flops] flops in $groups clock groups, $before group changes before, [expr {$groups - 1}] after"
  }
}
