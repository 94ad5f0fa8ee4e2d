# Hold buffer classes of the top

source [file dirname [info script]]/common.tcl
source $route_dir/top_common.tcl
stage_begin hold_classes

set classes(db) [expr {[info exists ::env(HOLD_CLASS_DB)] ? $::env(HOLD_CLASS_DB) : "$build_dir/final.odb"}]
set classes(spef) [expr {[info exists ::env(HOLD_CLASS_SPEF)] ? $::env(HOLD_CLASS_SPEF) : "$build_dir/final.spef"}]
set classes(report) $build_dir/hold_classes.rpt
set classes(corners) {ss ff}
set classes(samples) 5
set classes(smallest) 20

# Margins
# The tree stage repairs hold to 10 ps on placement-estimate wires. A buffer
# counts as removable only if the hold stage's margins on extracted wires remain.
set classes(tree_margin) 10
set classes(kept_margins) {ff 8 ss 3}

# Check the inputs
file delete -force $classes(report)
foreach file [list $classes(db) $classes(spef)] {
  if {![file exists $file]} {
    error "hold classes: no file $file"
  }
}

# Read the database
read_db $classes(db)

# Find the hold buffers
# The tree stage names its buffers hold<N>, the hold and patch stages
# hold_eco_<N> and hold_patch_<N>.
set buffers {}
foreach inst [[block] getInsts] {
  if {[regexp {^hold(_eco_|_patch_)?[0-9]+$} [$inst getName] -> stage]} {
    dict set buffers [$inst getName] [dict get {{} tree _eco_ hold _patch_ patch} $stage]
  }
}
if {[dict size $buffers] == 0} {
  error "hold classes: no hold buffers in $classes(db)"
}
set stages {}
dict for {name stage} $buffers {
  dict incr stages $stage
}
puts "hold classes: [dict size $buffers] hold buffers ([join [lmap {stage count} $stages {format "%s %d" $stage $count}] {, }])"

# Read the corners
read_corners $classes(corners)

# Read the extracted wires before and after the constraints
# The port budgets take their reference register from the wires loaded when the
# constraints are read, as in the hold stage.
foreach corner $classes(corners) {
  read_spef -corner $corner $classes(spef)
}
read_tree_constraints
foreach corner $classes(corners) {
  read_spef -corner $corner $classes(spef)
}

# Measure the hold uncertainty of each clock
# With reconvergence removal off, a hold check requires the late capture arrival,
# the uncertainty and the check itself, so the uncertainty is what remains.
sta::set_crpr_enabled 0
set uncertainty {}
foreach path [find_timing_paths -path_delay min -scenes ff -group_path_count 1 -endpoint_path_count 1] {
  if {[$path is_check]} {
    set clock [get_name [get_property $path endpoint_clock]]
    dict set uncertainty $clock [expr {([$path data_required_time] - [[$path target_clk_path] arrival] - [$path margin]) * 1e12}]
  }
}
sta::set_crpr_enabled 1
dict for {clock value} $uncertainty {
  puts [format "hold classes: hold uncertainty of %s %.1f ps" $clock $value]
}

# Mean register arrival of each clock, in ps
set means {}
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure [get_name $clock]] name pins clock_means
  dict for {corner value} $clock_means {
    dict set means $name $corner [expr {$value * 1e12}]
  }
}

# Timer name of an instance pin
proc pin_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Instances whose inputs end a path
proc ends_paths {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}]
}

# Endpoint pins that a net reaches through buffers and logic
proc net_endpoints {net} {
  global net_ends
  set key [$net getName]
  if {[info exists net_ends($key)]} {
    return $net_ends($key)
  }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[ends_paths $inst]} {
      lappend found [pin_name $iterm]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[net_endpoints [$output getNet]]
      }
    }
  }
  set net_ends($key) [lsort -unique $found]
  return $net_ends($key)
}

# Walk forward from every buffer
progress "forward walk"
set reached {}
set endpoints {}
dict for {name stage} $buffers {
  set inst [[block] findInst $name]
  set ends [net_endpoints [[$inst findITerm Y] getNet]]
  if {[llength $ends] == 0} {
    error "hold classes: $name reaches no endpoint"
  }
  dict set reached $name $ends
  foreach pin $ends {
    dict set endpoints $pin 1
  }
}
puts "hold classes: [dict size $endpoints] endpoints behind the buffers"

# Clock arrival of a pin at a corner, in ps
# The middle of the early and late arrival is the latency, as the port budgets
# and the stage reports take it. A hold path starts at the early one.
proc clock_time {pin clock corner side} {
  set vertex [lindex [$pin vertices] 0]
  if {$side eq "middle"} {
    set times [::clock_arrival::at_vertex $vertex rise 1]
    set key [list $clock $corner]
  } else {
    set times [::clock_arrival::edges $vertex rise min]
    set key [list [list $clock $corner rise]]
  }
  if {![dict exists $times {*}$key]} {
    error "hold classes: no $side $clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {[dict get $times {*}$key] * 1e12}]
}

# Partition view of an instance, or empty
proc partition_block {inst} {
  global setting
  set block [[$inst getMaster] getName]
  return [expr {$block in $setting(blocks) ? $block : ""}]
}

# Tap, gate or pin buffer above the tree of a clock pin
proc clock_tap {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set source [$driver getInst]
    if {[regexp {^clock_(tap|pin)_} [$source getName]] || [string match ICG* [[$source getMaster] getName]]} {
      return [$source getName]
    }
    set input [$source findITerm A]
    if {$input eq "NULL"} {
      return [$source getName]
    }
    set net [$input getNet]
  }
  error "hold classes: the clock of [$inst getName]/$pin has no driver"
}

# Clock pin, tap and partition of the instance behind a timer pin
proc clock_of {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set name [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]
  set clock [get_pins -quiet [string map {\\ {}} [$inst getName]]/$name]
  if {$clock eq ""} {
    error "hold classes: no clock pin on [$inst getName]"
  }
  return [list $clock [clock_tap $inst $name] [partition_block $inst]]
}

# Hold path of an endpoint at a corner, in ps
# A partition's registers follow its clock pin by the view's insertion delay, so
# the skew counts from there and the view's check loses it. The clock derate is
# the spread of the early launch and the late capture less the reconvergence
# credit, so that slack = data + buffered - skew - derate - requirement.
proc endpoint_timing {pin corner} {
  global insertion means uncertainty
  set path [lindex [find_timing_paths -path_delay min -scenes $corner -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq "" || ![$path is_check] && ![$path is_output_delay]} {
    return {}
  }
  set clock [get_name [get_property $path endpoint_clock]]
  set points [get_property $path points]
  set start [get_property [lindex $points 0] pin]

  # Sum the hold buffers on the path
  set buffered 0.0
  set chain {}
  set previous {}
  foreach point $points {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {[regexp {^(hold(?:_eco_|_patch_)?[0-9]+)/Y$} $name -> inst] && [lindex $previous 0] eq "$inst/A"} {
      set buffered [expr {$buffered + $arrival - [lindex $previous 1]}]
      lappend chain $inst
    }
    set previous [list $name $arrival]
  }

  # Launch at an input port counts from the mean, as its budget does
  if {[$start is_top_level_port]} {
    set launch [get_property [lindex $points 0] arrival]
    set launch_middle [dict get $means $clock $corner]
    set launch_tap port
    set launch_extra 0.0
  } else {
    lassign [clock_of $start] launch_pin launch_tap block
    set launch_extra [expr {$block eq "" ? 0.0 : $insertion($block,$corner)}]
    set launch [clock_time $launch_pin $clock $corner early]
    set launch_middle [clock_time $launch_pin $clock $corner middle]
  }

  # Capture at an output port counts from the mean too
  set check [expr {[$path margin] * 1e12}]
  set target [$path target_clk_path]
  set capture_pin [expr {$target eq "NULL" ? "" : [$target pin]}]
  if {[$path is_output_delay] || $capture_pin eq "" || [$capture_pin is_top_level_port]} {
    set capture_late [expr {[$path data_required_time] * 1e12 - $check - [dict get $uncertainty $clock]}]
    set capture_middle [dict get $means $clock $corner]
    set capture_tap port
    set capture_extra 0.0
  } else {
    set capture_late [expr {[$target arrival] * 1e12}]
    set capture_middle [clock_time $capture_pin $clock $corner middle]
    set capture_inst [sta::sta_to_db_inst [$capture_pin instance]]
    set capture_tap [clock_tap $capture_inst [lindex [split [get_full_name $capture_pin] /] end]]
    set block [partition_block $capture_inst]
    set capture_extra [expr {$block eq "" ? 0.0 : $insertion($block,$corner)}]
  }

  set required [expr {[$path data_required_time] * 1e12}]
  set arrival [expr {[$path data_arrival_time] * 1e12}]
  set reconvergence [expr {$capture_late + [dict get $uncertainty $clock] + $check - $required}]
  set skew [expr {$capture_middle + $capture_extra - $launch_middle - $launch_extra}]
  set derate [expr {$capture_late - $capture_middle + $launch_middle - $launch - $reconvergence}]
  set data [expr {$arrival - $launch - $launch_extra - $buffered}]
  set slack [expr {[$path slack] * 1e12}]
  set requirement [expr {[dict get $uncertainty $clock] + $check - $capture_extra}]
  if {$reconvergence < -0.05} {
    error [format "hold classes: %s at %s gets %.2f ps of reconvergence credit, so the uncertainty is wrong" [get_full_name $pin] $corner $reconvergence]
  }
  return [dict create slack $slack skew $skew derate $derate requirement $requirement data $data \
    buffered $buffered chain $chain start [get_full_name $start] launch_tap $launch_tap capture_tap $capture_tap]
}

# Time every endpoint at both corners
progress "endpoint timing"
set timing {}
set untimed 0
set index 0
foreach name [dict keys $endpoints] {
  set pin [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  if {$pin eq ""} {
    error "hold classes: the timer has no pin $name"
  }
  set results {}
  foreach corner $classes(corners) {
    set result [endpoint_timing $pin $corner]
    if {$result ne ""} {
      dict set results $corner $result
    }
  }
  if {[dict size $results] == [llength $classes(corners)]} {
    dict set timing $name $results
  } else {
    incr untimed
  }
  incr index
  if {$index % 500 == 0} {
    progress "endpoint timing: $index of [dict size $endpoints]"
  }
}
puts "hold classes: [dict size $timing] endpoints timed, $untimed without a hold check at every corner"
if {[dict size $timing] == 0} {
  error "hold classes: no endpoint behind the buffers has a hold check"
}

# Endpoints that each buffer serves at FF
set served {}
dict for {name corners} $timing {
  foreach inst [dict get $corners ff chain] {
    dict lappend served $inst $name
  }
}

# Capture group of an endpoint
proc capture_group {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return "output ports"
  }
  set inst [string range $name 0 [expr {$slash - 1}]]
  set pin [string range $name [expr {$slash + 1}] end]
  if {[regexp {^u_(gen[0-9]+|app)$} $inst]} {
    return [expr {[string match scan_in* $pin] ? "tile and application scan inputs" : "tile and application inputs"}]
  }
  if {[regexp {^u_bank[0-9]+\.sram\.} $inst]} {
    return "bank memory inputs"
  }
  if {$pin eq "SI"} {
    return "top scan inputs"
  }
  if {[regexp {^u_bank[0-9]+\.} $inst]} {
    return "bank write registers"
  }
  if {[regexp {^u_features\.} $inst]} {
    return "feature distributor registers"
  }
  if {[regexp {^u_apb\.} $inst]} {
    return "APB registers"
  }
  return "other top registers"
}

# Launch group of a path's start
proc launch_group {start} {
  set slash [string last / $start]
  if {$slash < 0} {
    foreach {pattern group} {scan_in* "scan ports" apb_* "APB ports" s_axis_* "stream ports"} {
      if {[string match $pattern $start]} {
        return $group
      }
    }
    return "input ports"
  }
  set inst [string range $start 0 [expr {$slash - 1}]]
  if {[regexp {^u_gen[0-9]+$} $inst]} {
    return "u_gen*"
  }
  if {[string match spare_* $inst]} {
    return "spare flops"
  }
  return [regsub -all {[0-9]+} [lindex [split $inst .] 0] *]
}

# Class every endpoint and every buffer
# A buffer belongs to the served endpoint with the least hold slack at FF. One on
# no endpoint's worst path at FF goes with the worst endpoint that it reaches.
set endpoint_class {}
dict for {name corners} $timing {
  if {[llength [dict get $corners ff chain]]} {
    dict set endpoint_class $name "[capture_group $name] <- [launch_group [dict get $corners ff start]]"
  }
}
set buffer_class {}
set off_path 0
dict for {inst stage} $buffers {
  if {[dict exists $served $inst]} {
    set candidates [dict get $served $inst]
  } else {
    set candidates [lmap name [dict get $reached $inst] {expr {[dict exists $timing $name] ? $name : [continue]}}]
    incr off_path
  }
  if {[llength $candidates] == 0} {
    error "hold classes: $inst reaches no timed endpoint"
  }
  set worst [lindex [lsort -real -index 1 [lmap name $candidates {list $name [dict get $timing $name ff slack]}]] 0 0]
  set class "[capture_group $worst] <- [launch_group [dict get $timing $worst ff start]]"
  dict set buffer_class $inst $class
  if {![dict exists $endpoint_class $worst]} {
    dict set endpoint_class $worst $class
  }
}
puts "hold classes: $off_path buffers on no endpoint's worst path at FF"

# Fold small classes into one per capture group
# A small class stays as it is when it is the only small one of its group.
set sizes {}
dict for {inst class} $buffer_class {
  dict incr sizes $class
}
set small {}
dict for {class count} $sizes {
  if {$count < $classes(smallest)} {
    dict lappend small [lindex [split $class <] 0] $class
  }
}
set renamed {}
dict for {group members} $small {
  if {[llength $members] > 1} {
    foreach class $members {
      dict set renamed $class "$group<- other"
    }
  }
}
set buffer_class [dict map {inst class} $buffer_class {expr {[dict exists $renamed $class] ? [dict get $renamed $class] : $class}}]
set endpoint_class [dict map {name class} $endpoint_class {expr {[dict exists $renamed $class] ? [dict get $renamed $class] : $class}}]

proc median {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  set sorted [lsort -real $values]
  set middle [expr {[llength $sorted] / 2}]
  if {[llength $sorted] % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

# Split each endpoint's buffer delay at FF by cause
# The buffers lift the slack from its bare value to its final one. The part below
# zero is needed: it goes first to skew, then to the clock derate, and the rest to a
# data path shorter than the requirement. The part from zero up to the tree stage's
# margin and one buffer more, since chains end past their target by up to a buffer,
# is margin. Any part above that is slack that the path gained after the tree stage
# timed it on placement-estimate wires and an unrouted clock.
set parts {}
dict for {name class} $endpoint_class {
  set ff [dict get $timing $name ff]
  set buffered [dict get $ff buffered]
  set count [llength [dict get $ff chain]]
  set bare [expr {[dict get $ff slack] - $buffered}]
  set ceiling [expr {$classes(tree_margin) + ($count ? $buffered / $count : 0.0)}]
  set needed [expr {min(max(-$bare, 0.0), $buffered)}]
  set margin [expr {min(max(min($bare + $buffered, $ceiling) - max($bare, 0.0), 0.0), $buffered - $needed)}]
  set gained [expr {$buffered - $needed - $margin}]
  set skew [expr {min(max([dict get $ff skew], 0.0), $needed)}]
  set derate [expr {min(max([dict get $ff derate], 0.0), $needed - $skew)}]
  set short [expr {$needed - $skew - $derate}]

  # Count the buffers that could go
  # A buffer could go if it serves this endpoint alone and every corner keeps the
  # hold stage's margin without it.
  set own [llength [lmap inst [dict get $ff chain] {expr {[llength [dict get $served $inst]] == 1 ? $inst : [continue]}}]]
  set removable $own
  foreach {corner kept} $classes(kept_margins) {
    set result [dict get $timing $name $corner]
    set length [llength [dict get $result chain]]
    if {$length > 0} {
      set step [expr {[dict get $result buffered] / $length}]
      set removable [expr {min($removable, max(0, int(floor(([dict get $result slack] - $kept) / $step))))}]
    }
  }
  dict set parts $name [list $skew $derate $short $margin $gained $own $removable]
}

# Class lines
set causes {"clock skew" "clock derate" "short data path" margin "gained after the tree stage"}
set lines {}
set removable_total 0
set order [lsort -decreasing -integer -index 1 [lmap class [lsort -unique [dict values $buffer_class]] {
  list $class [llength [lmap {inst each} $buffer_class {expr {$each eq $class ? 1 : [continue]}}]]}]]
foreach entry $order {
  lassign $entry class count
  set members [lmap {name each} $endpoint_class {expr {$each eq $class ? $name : [continue]}}]
  set origin {tree 0 hold 0 patch 0}
  dict for {inst each} $buffer_class {
    if {$each eq $class} {
      dict incr origin [dict get $buffers $inst]
    }
  }
  set sums {0.0 0.0 0.0 0.0 0.0 0 0}
  set total 0.0
  set crossing 0
  set registers 0
  foreach key {skew data derate ff_slack ss_slack} {
    set values($key) {}
  }
  foreach name $members {
    set ff [dict get $timing $name ff]
    lappend values(skew) [dict get $ff skew]
    lappend values(data) [dict get $ff data]
    lappend values(derate) [dict get $ff derate]
    lappend values(ff_slack) [dict get $ff slack]
    lappend values(ss_slack) [dict get $timing $name ss slack]
    set total [expr {$total + [dict get $ff buffered]}]
    set sums [lmap sum $sums part [dict get $parts $name] {expr {$sum + $part}}]
    if {[dict get $ff launch_tap] ne "port" && [dict get $ff capture_tap] ne "port"} {
      incr registers
      if {[dict get $ff launch_tap] ne [dict get $ff capture_tap]} {
        incr crossing
      }
    }
  }

  # Share the class's buffers out in proportion to the delay of each cause
  set shares {}
  foreach cause $causes part [lrange $sums 0 4] {
    dict set shares $cause [expr {$total > 0 ? $count * $part / $total : 0.0}]
  }
  set cause [lindex [lsort -real -decreasing -stride 2 -index 1 $shares] 0]
  set endpoints [llength $members]
  set removable_total [expr {$removable_total + [lindex $sums 6]}]
  lappend lines [format "class %-48s buffers %4d endpoints %4d per_endpoint %.2f skew_ff %+.1f data_ff %.1f derate_ff %.1f slack_ff %.1f slack_ss %.1f crossing_taps %d/%d stages %s shares %s removable %d cause %s" \
    "{$class}" $count $endpoints [expr {$endpoints ? double($count) / $endpoints : 0.0}] \
    [median $values(skew)] [median $values(data)] [median $values(derate)] [median $values(ff_slack)] [median $values(ss_slack)] \
    $crossing $registers [join [dict values $origin] /] [join [lmap {key value} $shares {format "%.0f" $value}] /] [lindex $sums 6] "{$cause}"]
}

# Sample endpoints of each class
# They are taken at even steps through the class in the order of their buffer
# counts, from the fewest to the most.
set samples {}
foreach entry $order {
  set class [lindex $entry 0]
  set members [lsort -integer -index 1 [lmap {name each} $endpoint_class {
    expr {$each eq $class ? [list $name [llength [dict get $timing $name ff chain]]] : [continue]}}]]
  set taken {}
  for {set step 0} {$step < $classes(samples) && $step < [llength $members]} {incr step} {
    set index [expr {[llength $members] == 1 ? 0 : $step * ([llength $members] - 1) / ($classes(samples) - 1)}]
    lappend taken [lindex $members $index 0]
  }
  foreach name [lsort -unique $taken] {
    set ff [dict get $timing $name ff]
    set ss [dict get $timing $name ss]
    lappend samples [format "sample {%s} %s from %s chain %d buffered_ff %.1f slack_ff %.1f slack_ss %.1f skew_ff %+.1f skew_ss %+.1f data_ff %.1f data_ss %.1f taps %s %s" \
      $class $name [dict get $ff start] [llength [dict get $ff chain]] [dict get $ff buffered] [dict get $ff slack] [dict get $ss slack] \
      [dict get $ff skew] [dict get $ss skew] [dict get $ff data] [dict get $ss data] \
      [string map {\\ {}} [dict get $ff launch_tap]] [string map {\\ {}} [dict get $ff capture_tap]]]
  }
}

# Every served endpoint
set rows {}
dict for {name class} $endpoint_class {
  set ff [dict get $timing $name ff]
  set ss [dict get $timing $name ss]
  lassign [dict get $parts $name] skew derate short margin gained own removable
  lappend rows [format "endpoint %s {%s} from %s chain %d own %d removable %d buffered_ff %.1f slack_ff %.1f slack_ss %.1f skew_ff %+.1f derate_ff %.1f requirement_ff %.1f data_ff %.1f parts %.1f/%.1f/%.1f/%.1f/%.1f taps %s %s" \
    $name $class [dict get $ff start] [llength [dict get $ff chain]] $own $removable [dict get $ff buffered] [dict get $ff slack] [dict get $ss slack] \
    [dict get $ff skew] [dict get $ff derate] [dict get $ff requirement] [dict get $ff data] $skew $derate $short $margin $gained \
    [string map {\\ {}} [dict get $ff launch_tap]] [string map {\\ {}} [dict get $ff capture_tap]]]
}

# Write the report
set out [open $classes(report) w]
puts $out "database $classes(db)"
puts $out "parasitics $classes(spef)"
puts $out "hold_buffers [dict size $buffers] [join [lmap {stage count} $stages {format "%s %d" $stage $count}] { }]"
puts $out "served_endpoints [dict size $endpoint_class]"
puts $out "buffers_off_worst_path $off_path"
puts $out [format "mean_arrival_ff_ps %.1f" [dict get $means clk ff]]
puts $out [format "hold_wns_ff_ps %.1f" [lindex [corner_slack ff min] 0]]
puts $out [format "hold_wns_ss_ps %.1f" [lindex [corner_slack ss min] 0]]
puts $out "stages: tree/hold/patch buffers"
puts $out "shares: [join $causes /], in buffers"
foreach line $lines {
  puts $line
  puts $out $line
}
foreach line [concat $samples $rows] {
  puts $out $line
}
puts $out "removable_buffers $removable_total"
close $out
puts "hold classes: [llength $lines] classes, $removable_total removable buffers, written to $classes(report)"
stage_end
