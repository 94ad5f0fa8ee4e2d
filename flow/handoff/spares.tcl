# Hand-off spare-cell map

source [file dirname [info script]]/common.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
stage_begin spares

read_db $source_dir/final.odb

proc net_name {net} {
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# State of a spare
# A spare is free while its inputs sit on its group's tie net (scan and clock pins
# aside) and, for a gate, while its output drives nothing. A tie is used once its net
# reaches a cell that is not a spare.
proc spare_state {inst kind} {
  global spare_prefix
  set low ${spare_prefix}[spare_group [$inst getName]]_low
  if {$kind eq "tie"} {
    foreach iterm [[[$inst findITerm L] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![is_spare [$iterm getInst]]} {
        return used
      }
    }
    return free
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE CLK}
        && [net_name [$iterm getNet]] ne $low} {
      return used
    }
  }
  if {$kind ne "flop"} {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
      return used
    }
  }
  return free
}

# Cell that drives an input pin, or the port
proc driver_name {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  set driver [driver_of $net]
  return [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
}

# Chain and position of a scan flop
# The chain is followed back from the flop's SI through buffers and inverters to the
# port or partition pin that starts it. Position 1 is the first flop after that start.
proc chain_position {inst} {
  set iterm [$inst findITerm SI]
  set position 1
  for {set step 0} {$step < 100000} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "the SI of [$inst getName] is on no net"
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $position]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "the chain of [$inst getName] has an undriven net [$net getName]"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[[$cell getMaster] isBlock]} {
      return [list [$cell getName]/[[$driver getMTerm] getName] $position]
    } elseif {[is_scan_flop $cell]} {
      incr position
      set iterm [$cell findITerm SI]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set iterm [$cell findITerm A]
    } else {
      error "the chain of [$inst getName] passes $master [$cell getName]"
    }
  }
  error "the chain of [$inst getName] does not end"
}

# Write one line a spare
set spares {}
foreach inst [[block] getInsts] {
  if {[is_spare $inst]} {
    lappend spares [list [$inst getName] $inst]
  }
}
if {[llength $spares] == 0} {
  error "$level has no spare cells"
}
set map $output_dir/$level.spares.csv
set out [open $map w]
puts $out "instance,master,kind,group,state,x_um,y_um,clock,clock_leaf,scan_chain,scan_position"
set counts {}
foreach spare [lsort -dictionary -index 0 $spares] {
  set inst [lindex $spare 1]
  set master [[$inst getMaster] getName]
  set kind [spare_kind $master]
  set state [spare_state $inst $kind]
  lassign [center_of $inst] x y
  set clock ""
  set leaf ""
  set chain ""
  set position ""
  if {$kind eq "flop"} {
    set clock [clock_root [$inst findITerm CLK]]
    set leaf [driver_name [$inst findITerm CLK]]
    lassign [chain_position $inst] chain position
  }
  puts $out [format "%s,%s,%s,%s,%s,%.3f,%.3f,%s,%s,%s,%s" [$inst getName] $master $kind \
    [spare_group [$inst getName]] $state [um $x] [um $y] $clock $leaf $chain $position]
  dict incr counts "$kind $state"
}
close $out

# Report the totals
set summary {}
foreach key [lsort [dict keys $counts]] {
  lappend summary "$key [dict get $counts $key]"
}
puts "Spare map of $level: [llength $spares] cells ([join $summary {, }]), $map"
stage_end
