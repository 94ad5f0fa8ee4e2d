# Clock tree of one level at one corner and mode

set check_name clock
source [file dirname [info script]]/timing_session.tcl

set level [setting LEVEL kpn_gen]
set mode [setting MODE func]
set corner [setting CORNER ss]
set sdc [setting SDC constraints/$level.$mode.sdc]
set macro_cells {fakeram7_256x256 fakeram7_64x256 fakeram_256x64}
set label "$level $corner $mode"

proc statistics {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $count $low $mean $high]
}

# Register arrivals by clock and owner, in ps
# An arrival is midway between the early and the late one, as the port
# budgets take it. Memories are no registers here.
proc register_arrivals {} {
  global macro_cells block_instances
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies $macro_cells] {
    dict for {pin corners} $pins {
      set time [ps [lindex [dict values $corners] 0]]
      dict lappend arrivals [list $clock [owner [get_full_name $pin]]] $time
      if {[llength $block_instances]} {
        dict lappend arrivals [list $clock all] $time
      }
    }
  }
  return $arrivals
}

# Report insertion delay and skew of each clock and owner
proc report_registers {arrivals} {
  global label
  dict for {key values} $arrivals {
    lassign $key clock owner
    lassign [statistics $values] count low mean high
    say [format "%s %s registers %s: %d, insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
      $label $clock $owner $count $low $mean $high [expr {$high - $low}]]
  }
}

# Report each memory's clock arrival and its lead over its level's registers
proc report_macros {arrivals} {
  global label macro_cells
  set instances {}
  foreach cell $macro_cells {
    lappend instances {*}[get_cells -quiet -hierarchical -filter "ref_name == $cell" *]
  }
  foreach instance $instances {
    set name [get_full_name $instance]
    set pin [get_pins $name/clk]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict for {clock corners} $times {
      set time [ps [lindex [dict values $corners] 0]]
      set owner [owner $name]
      lassign [statistics [dict get $arrivals [list $clock $owner]]] count low mean high
      say [format "%s %s memory %s: arrival %.1f ps, %.1f ps ahead of the mean of registers %s" \
        $label $clock $name $time [expr {$mean - $time}] $owner]
    }
  }
}

# Check the slew at every pin of the clock network
# A clock-path limit comes from set_max_transition -clock_path in the
# constraints.
proc report_slew {} {
  global label clock_path_slew
  set worst {}
  set over {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slew [get_full_name $pin]]
      }
      if {[dict exists $clock_path_slew $name] && $slew > [dict get $clock_path_slew $name]} {
        dict incr over $name
      }
    }
  }
  dict for {clock entry} $worst {
    lassign $entry slew pin
    set text [format "%s %s clock-path slew max %.1f ps at %s" $label $clock $slew $pin]
    if {![dict exists $clock_path_slew $clock]} {
      say "$text, no limit in the constraints"
    } elseif {[dict exists $over $clock]} {
      finding "$text, [dict get $over $clock] pins over the limit of [dict get $clock_path_slew $clock] ps"
    } else {
      say "$text, within the limit of [dict get $clock_path_slew $clock] ps"
    }
  }
}

say "$label: constraints $sdc"
say "$label: the specification sets no limit of insertion delay or skew, figures only"
set failed [catch {
  read_views
  if {[read_design $level] && [read_parasitics] && [read_constraints $sdc]} {
    check_annotation
    set arrivals [register_arrivals]
    if {![dict size $arrivals]} {
      finding "$label: no register has a propagated clock"
    }
    report_registers $arrivals
    report_macros $arrivals
    report_slew
  }
} message]
if {$failed} {
  finding "$label sta error: $message"
}

if {[llength $findings]} {
  say "FAIL $label, [llength $findings] findings"
  exit 1
}
say "PASS $label"
exit 0
