# Sticky kernel-wait respin of the top

source [file dirname [info script]]/common.tcl
stage_begin respin

# The session reads no timing views, to keep the router's memory down
read_db $base_dir/final.odb

# Find the kept holding flop of STATUS bit 2
# Its D input hangs on a kept tie cell and its output on the read multiplexer.
set holding [find_inst u_registers.status_reserved_reg]
set tie_net [[$holding findITerm D] getNet]
set tie [net_driver $tie_net]
if {$tie eq "NULL" || ![string match TIELO* [master_of [$tie getInst]]]} {
  error "respin: the holding flop's D input is not on a tie cell"
}
set kept [find_net u_registers.status_reserved]
set output [[$holding findITerm QN] getNet]
if {[lindex [source_through $kept] 0] ne $output} {
  error "respin: u_registers.status_reserved does not come from the holding flop"
}
set read_gates {}
foreach iterm [$output getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" && [$iterm getInst] ne [[net_driver $kept] getInst]} {
    lappend read_gates [[$iterm getInst] getName]
  }
}
if {[llength $read_gates] == 0} {
  error "respin: the holding flop has no read term"
}
set anchor [center_of $holding]
set group [focus_group {*}$anchor]
puts "respin: holding flop [$holding getName] on tie [[$tie getInst] getName], read by $read_gates, spare group $group"

# Choose a spare flop on a clk leaf and a scan chain
# The clock pin must reach the clk port through tree buffers alone, the scan input
# must come from a chain, and the output must feed the next scan input or a scan
# output, through hold buffers where the chain has them.
proc clock_domain {iterm} {
  set root [lindex [source_through [$iterm getNet]] 0]
  foreach bterm [$root getBTerms] {
    return [$bterm getName]
  }
  return ""
}

proc on_chain {flop} {
  set low [db_name spare_[spare_group [$flop getName]]_low]
  set scan_in [[$flop findITerm SI] getNet]
  set scan_out [[$flop findITerm QN] getNet]
  set enable [[$flop findITerm SE] getNet]
  if {$scan_in eq "NULL" || [$scan_in getName] eq $low || $enable eq "NULL" || $scan_out eq "NULL"} {
    return 0
  }
  foreach item [buffer_tree $scan_out] {
    set net [lindex $item 0]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return 1
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

set flop ""
set candidates {}
foreach inst [spare_insts] {
  if {[spare_kind [master_of $inst]] ne "flop" || ![spare_is_free $inst]} {
    continue
  }
  set domain [clock_domain [$inst findITerm CLK]]
  set chained [on_chain $inst]
  lassign [center_of $inst] x y
  lappend candidates [list [expr {hypot($x - [lindex $anchor 0], $y - [lindex $anchor 1])}] $inst $domain $chained]
}
foreach candidate [lsort -real -index 0 $candidates] {
  lassign $candidate distance inst domain chained
  if {$domain eq "clk" && $chained} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "respin: no free spare flop on a clk leaf and a scan chain"
}
dict set taken [$flop getName] flop
set clock_net [[$flop findITerm CLK] getNet]
puts [format "respin: spare flop %s, clock %s, scan in %s, %.1f um from the holding flop" [$flop getName] \
  [$clock_net getName] [[[$flop findITerm SI] getNet] getName] [um [expr {int($distance)}]]]

# Find the nets of the kernel wait, the frame start and the core reset
# Each is taken from the buffer tree of its source where a pin comes nearest the
# holding flop: TVALID, TREADY inverted, the frame-start flag inverted, and the
# core reset state (1 while running).
proc nearest_net {source inverted anchor label} {
  lassign [nearest_in_tree [buffer_tree $source] $inverted {*}$anchor] net distance
  if {$net eq ""} {
    error "respin: no net for $label"
  }
  puts [format "respin: %s from %s, %.1f um away" $label [$net getName] [um [expr {int($distance)}]]]
  return $net
}
set tvalid [nearest_net [[[block] findBTerm s_axis_luma_tvalid] getNet] 0 $anchor "luma TVALID"]
set tready_flop [find_inst u_luma.s_tready_reg]
set tready_n [nearest_net [[$tready_flop findITerm QN] getNet] 0 $anchor "luma TREADY inverted"]
set sof_flop [find_inst u_luma.luma_sof_reg]
set sof_n [nearest_net [[$sof_flop findITerm QN] getNet] 0 $anchor "luma start of frame inverted"]
set core_flop [find_inst u_reset.core_n_reg]
set core_n [nearest_net [[$core_flop findITerm QN] getNet] 1 $anchor "core reset state"]

set edit_only [expr {[info exists ::env(RESPIN_EDIT_ONLY)] && $::env(RESPIN_EDIT_ONLY)}]
if {!$edit_only} {
  begin_changes
}

# Build the sticky bit
# sticky = ~QN of the spare flop. The flop takes (wait | sticky) & keep, where
# wait = TVALID & ~TREADY and keep = core running & ~start of frame.
set sticky [spare_gate inv $anchor $group [list [[$flop findITerm QN] getNet]] kernel_wait_sticky]
set wait [spare_gate and2 $anchor $group [list $tvalid $tready_n] kernel_wait]
set keep [spare_gate and2 $anchor $group [list $core_n $sof_n] kernel_wait_keep]
set next [spare_gate oa21 $anchor $group [list $wait $sticky $keep] kernel_wait_next]
attach $flop D $next

# Drive the holding flop from the sticky bit
attach $holding D $sticky

lassign [spares_in_use] gates flops
puts "respin: $gates spare gates and $flops spare flops in use"

# Write the edited netlist ahead of routing
# RESPIN_EDIT_ONLY=1 ends the session here. The crossings check reads only the
# netlist, which routing leaves as it is.
write_db $build_dir/respin_edited.odb
if {$edit_only} {
  stage_end
  exit 0
}

# Route the changed nets
# The finishing session checks the routed database against the base, writes
# the revision's views and times it.
progress "routing"
route_changes
stage_end
