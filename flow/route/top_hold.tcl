# Clock skew, slew and hold repair of the routed top

# The partitions' hold stage serves with three additions: port registers clocked
# too early get a delay buffer at their clock pin, partition inputs keep a larger
# hold margin, and a chain may be longer.
source [file dirname [info script]]/common.tcl
stage_begin hold

# Margins and buffers
# The hold margins cover the few picoseconds by which signoff's own extraction
# reads hold worse than this report. Endpoints under the margin at any corner get a
# buffer in front of the pin, and more in series while the estimate stays under the
# target. BUFx2 is the slowest buffer that the flow allows.
set hold(margins) {ff 8 ss 3 tt 3}
set hold(targets) {ff 10 ss 5 tt 5}
set hold(setup_margin) 3
set hold(buffer) BUFx2_ASAP7_75t_[primary_vt]
set hold(chain) 5

# Partition inputs
# The views' hold checks are derated in the top's constraints, which bring them
# within a few picoseconds of flat timing. Before that, flat timing of the top of
# runs/011 missed hold by 10.3 to 17.1 ps at FF from the top's scan ports to each
# tile's first scan flop, where the top met it, and these margins were 5 and 22 ps.
set hold(partition_extra) 3
set hold(scan_extra) 3

# Port registers
# Sign-off holds every register on a port path within 5% of the period (42.1 ps)
# of the mean clock arrival. A register earlier than the limit below at any corner
# gets a delay buffer at its clock pin, and another while it stays early.
set skew(limit) 30
set skew(buffer) BUFx2_ASAP7_75t_SL
set skew(rounds) 3

# Inputs that reach no port register
# The scan controls are held in the functional mode, and the resets are timed
# without clock latency.
set skew(skip_ports) {scan_en scan_mode rst_n presetn}
set hold(slew_limit) 320
set hold(slew_margin) 5
set hold(slew_buffer) BUFx12f_ASAP7_75t_[primary_vt]
set hold(port_buffer) BUFx4f_ASAP7_75t_[primary_vt]
set hold(iterations) 24

file delete -force $build_dir/hold.odb $build_dir/hold.drc.rpt $build_dir/hold_after.rpt $build_dir/hold_unrouted.odb \
  $build_dir/hold_restart.pins

read_db $build_dir/eco.odb
read_corners $route_corners
restrict_cells

source $route_dir/top_droute.tcl

read_extracted $build_dir/eco.spef
report_corners $build_dir/hold_before.rpt

# Extra hold margin of an endpoint: a partition input takes more
proc hold_extra {pin} {
  global hold setting
  if {[$pin is_top_level_port]} {
    return 0
  }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master getName] ni $setting(blocks)} {
    return 0
  }
  return [expr {[string match scan_in* [get_name $pin]] ? $hold(scan_extra) : $hold(partition_extra)}]
}

# Find the hold endpoints under the margin
# Output ports are timed against the budget alone and keep the plain margin.
proc hold_endpoints {margins extra} {
  set found {}
  foreach {corner margin} $margins {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max [expr {$margin + $extra}] \
        -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $path slack] >= $margin + [hold_extra $pin]} {
        continue
      }
      if {[$pin is_top_level_port]} {
        puts "hold: port [get_full_name $pin] under the margin, left alone"
        continue
      }
      dict set found [get_full_name $pin] $pin
    }
  }
  return $found
}

# Hold slack of a pin less its target, worst corner
proc hold_shortfall {pin targets} {
  set worst inf
  set extra [hold_extra $pin]
  foreach {corner target} $targets {
    set path [lindex [find_timing_paths -path_delay min -to $pin -scenes $corner -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack] - $target - $extra)}]
    }
  }
  return $worst
}

# Routing layers and reserves of the routing stage
set_routing_layers -signal M2-$setting(max_layer) -clock M4-$setting(max_layer)
foreach {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

remove_fillers
global_route -start_incremental

# Repair slew
# Sign-off read a few pins of a buffered high-fanout net 2 ps over the 320 ps limit
# at FF, and die-crossing nets far over it. The drivers of pins within the margin
# of the limit are strengthened (top_repair.tcl), and their nets are routed again
# with the hold buffers.
source $route_dir/top_repair.tcl
source $route_dir/top_strip.tcl

set touched {}
set added {}
set repaired {}

# Registers on port paths of the functional mode
# The scan enable is held for the search, as in sign-off's functional mode, so that
# the chains' first registers count only where a port reaches them there.
proc port_registers {skip} {
  set_case_analysis 0 [get_ports scan_en]
  set inputs [lmap port [all_inputs -no_clocks] {expr {[get_name $port] in $skip ? [continue] : $port}}]
  set names {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![$pin is_top_level_port]} {
      dict set names [get_full_name [$pin instance]] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 20] {
    set pin [get_property $path startpoint]
    if {![$pin is_top_level_port]} {
      dict set names [get_full_name [$pin instance]] 1
    }
  }
  unset_case_analysis [get_ports scan_en]
  return $names
}

# Clock arrival of the port registers against the mean, in ps
# Returns {name {pin corner offset ...}} for the registers of clk.
proc port_offsets {names} {
  lassign [::clock_arrival::measure clk] clock pins means
  set offsets {}
  dict for {pin corners} $pins {
    set name [get_full_name [$pin instance]]
    if {![dict exists $names $name]} {
      continue
    }
    set values [list pin $pin]
    dict for {corner time} $corners {
      lappend values $corner [expr {($time - [dict get $means $corner]) * 1e12}]
    }
    dict set offsets $name $values
  }
  return $offsets
}

progress "port register skew"
set port_names [port_registers $skew(skip_ports)]
puts "skew: [dict size $port_names] instances on port paths"
set skew_cells {}
for {set round 0} {$round < $skew(rounds)} {incr round} {
  set offsets [port_offsets $port_names]
  set early {}
  dict for {name values} $offsets {
    set worst [tcl::mathfunc::min {*}[dict values [dict remove $values pin]]]
    set latest [tcl::mathfunc::max {*}[dict values [dict remove $values pin]]]
    if {$worst < -$skew(limit)} {
      puts [format "skew: %s from %.1f to %+.1f ps off the mean" $name $worst $latest]
      lappend early [get_full_name [dict get $values pin]] [dict get $values pin]
    }
  }
  if {[llength $early] == 0} {
    break
  }
  foreach {name pin} $early {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
    set box [$iterm getBBox]
    set location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set original [[$iterm getNet] getName]
    set index [llength $skew_cells]
    insert_buffer -buffer_cell $skew(buffer) -load_pins $pin -location $location \
      -buffer_name clock_skew_$index -net_name clock_skew_net_$index
    set net [$iterm getNet]
    $net setSigType CLOCK
    set cell [net_driver $net]
    lappend skew_cells [$cell getName]
    lappend touched $original [$net getName]
  }
}
set offsets [port_offsets $port_names]
set worst 0.0
set where ""
dict for {name values} $offsets {
  foreach {corner offset} [dict remove $values pin] {
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set where "$name at $corner"
    }
  }
}
if {[dict size $offsets]} {
  puts [format "skew: %d delay buffers, %d port registers, worst %+.1f ps off the mean (%s)" [llength $skew_cells] [dict size $offsets] $worst $where]
}

# Delay the clock of stream registers that meet their input budget narrowly
# The luma stage's registers stand at the gap between the west banks, 160 ps of
# wire from the west pins, on a tap that arrives 81 ps before the register that the
# port budgets refer to: s_axis_luma_tvalid met u_luma.luma_sof_reg by 7.7 ps at SS
# in runs/016. Such a register gets a delay buffer at its clock pin while its input
# path stays under the target and the paths that it launches keep the target.
# A stream register is a port register too, and sign-off holds its clock within 5%
# of the period of the port registers' mean: in runs/025 three buffers put
# u_luma.s_tready_reg 62.1 ps after the mean, against 42.1 ps. A register keeps
# its clock once its latest arrival is within one buffer's delay of the stage's
# own skew limit.
set stream(target) 20
set stream(room) 20
set stream(rounds) 4
set stream(step) 15
set stream(ports) {s_axis_luma_tvalid s_axis_luma_tlast s_axis_luma_tuser s_axis_feat_tvalid s_axis_feat_tlast s_axis_feat_tuser}
proc worst_setup {args} {
  set path [lindex [find_timing_paths -path_delay max -scenes ss -group_path_count 1 -endpoint_path_count 1 {*}$args] 0]
  return [expr {$path eq "" ? "inf" : [get_property $path slack]}]
}
set stream_cells {}
for {set round 0} {$round < $stream(rounds)} {incr round} {
  set narrow {}
  foreach path [find_timing_paths -from [get_ports $stream(ports)] -path_delay max -scenes ss -slack_max $stream(target) \
      -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![$pin is_top_level_port]} {
      dict set narrow [get_full_name [$pin instance]] [get_property $path slack]
    }
  }
  set delayed 0
  dict for {name slack} $narrow {
    set clock_pin [get_pins -quiet [string map {\\ {}} $name]/CLK]
    if {$clock_pin eq ""} {
      continue
    }
    set launched [worst_setup -from $clock_pin]
    if {$launched < $stream(target) + $stream(room)} {
      puts [format "stream: %s input %.1f ps, launches at %.1f ps, clock left" $name $slack $launched]
      continue
    }
    set offsets [port_offsets [dict create $name 1]]
    if {![dict exists $offsets $name]} {
      error "stream: $name has no clock arrival among the port registers"
    }
    set latest [tcl::mathfunc::max {*}[dict values [dict remove [dict get $offsets $name] pin]]]
    if {$latest + $stream(step) > $skew(limit)} {
      puts [format "stream: %s input %.1f ps, clock %+.1f ps off the port registers' mean, clock left" $name $slack $latest]
      continue
    }
    set inst [sta::sta_to_db_inst [$clock_pin instance]]
    set iterm [$inst findITerm CLK]
    set box [$iterm getBBox]
    set location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set original [[$iterm getNet] getName]
    set index [llength $skew_cells]
    insert_buffer -buffer_cell $skew(buffer) -load_pins $clock_pin -location $location \
      -buffer_name clock_skew_$index -net_name clock_skew_net_$index
    set net [$iterm getNet]
    $net setSigType CLOCK
    set cell [net_driver $net]
    lappend skew_cells [$cell getName]
    lappend stream_cells [$cell getName]
    lappend touched $original [$net getName]
    puts [format "stream: %s input %.1f ps, launches at %.1f ps, delay buffer %s" $name $slack $launched [$cell getName]]
    incr delayed
  }
  if {$delayed == 0} {
    break
  }
}
puts [format "stream: %d delay buffers, worst stream input %.1f ps at ss" [llength $stream_cells] \
  [worst_setup -from [get_ports $stream(ports)]]]

# Buffer the input ports
# Sign-off wants a buffer between each input port and its logic. Repair after the
# tree can take a port's buffer away when a hold buffer or register stands behind
# it (scan_in[53] met the APB request register directly in runs/011), so a port
# whose net reaches anything but a buffer gets one at the port. The scan controls,
# held by case analysis in sign-off, keep their nets.
set port_buffer_cells {}
foreach port [all_inputs -no_clocks] {
  set name [get_name $port]
  if {$name in {scan_en scan_mode}} {
    continue
  }
  set db_net [[[block] findBTerm $name] getNet]
  if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
    continue
  }
  set net [get_nets -quiet [$db_net getName]]
  if {$net eq ""} {
    error "hold: the timer has no net [$db_net getName] at port $name"
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  set bare 0
  foreach load $loads {
    if {![regexp {^BUF} [get_property [get_cells -of_objects $load] ref_name]]} {
      set bare 1
    }
  }
  if {!$bare || [llength $loads] == 0} {
    continue
  }
  set bterm [[block] findBTerm $name]
  set box [$bterm getBBox]
  set location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set original [[$bterm getNet] getName]
  set index [llength $port_buffer_cells]
  insert_buffer -buffer_cell $hold(port_buffer) -load_pins $loads -location $location \
    -buffer_name port_buffer_$index -net_name port_buffer_net_$index
  set cell [net_driver [sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]]]
  lappend port_buffer_cells [$cell getName]
  lappend touched $original [[[lindex [lmap term [$cell getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet] getName]
  puts "hold: [$cell getName] at port $name"
}

# Strengthen the drivers of pins near the slew limit
set slew_limit [expr {$hold(slew_limit) * (1 - $hold(slew_margin) / 100.0)}]
for {set round 0} {$round < 3} {incr round} {
  lassign [repair_slew_round $slew_limit 3 $hold(slew_buffer) slew_hold] resized inserted nets
  lappend repaired {*}$resized {*}$inserted
  lappend touched {*}$nets
  if {[llength $resized] + [llength $inserted] == 0} {
    break
  }
  # The new cells' wires are estimated from placement until the router has them
  estimate_parasitics -placement
  foreach corner $route_corners {
    read_spef -corner $corner $build_dir/eco.spef
  }
}

# Take nets across the application through repeaters in the strip
# This comes after the sizing, since the timer reads the moved loads with the
# extracted wires of their old net until they are routed again.
lassign [strip_repeaters $slew_limit $hold(slew_buffer) strip_hold] strip_cells nets
lappend repaired {*}$strip_cells
lappend touched {*}$nets
puts "hold: [llength $strip_cells] repeaters on nets across the application"
estimate_parasitics -placement
foreach corner $route_corners {
  read_spef -corner $corner $build_dir/eco.spef
}

set_max_transition $hold(slew_limit) [current_design]
set repaired [lsort -unique $repaired]
puts "hold: [llength $repaired] cells for slew, [llength [slew_pins $slew_limit]] pins still within the margin on the wires before routing"
set_max_transition $hold(slew_limit) [current_design]

set endpoints [hold_endpoints $hold(margins) [expr {max($hold(partition_extra), $hold(scan_extra))}]]
puts "hold: [dict size $endpoints] endpoints under the margin"
if {[dict size $endpoints] == 0 && [llength $repaired] == 0 && [llength $skew_cells] == 0 && [llength $port_buffer_cells] == 0} {
  puts "hold: no endpoint under the margin and no slew repair, eco.odb passes unchanged"
  file copy -force $build_dir/eco.odb $build_dir/hold.odb
  file copy -force $build_dir/hold_before.rpt $build_dir/hold_after.rpt
  set out [open $build_dir/hold_after.rpt a]
  puts $out "hold_cells 0"
  puts $out "slew_repaired_cells 0"
  close $out
  stage_end
  exit
}

# Setup slack of a pin at the slow corner
proc setup_slack {pin} {
  set path [lindex [find_timing_paths -path_delay max -to $pin -scenes ss -group_path_count 1 -endpoint_path_count 1] 0]
  return [expr {$path eq "" ? "inf" : [get_property $path slack]}]
}

# Take a buffer out again and join its load to the net ahead of it
proc remove_hold_buffer {inst iterm} {
  set input ""
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      set input [$term getNet]
    }
  }
  set net [$iterm getNet]
  $iterm disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  $iterm connect $input
}

# Insert the buffers beside the pins
# Each new cell goes on the pin's own spot and is legalized below. The nets on
# both sides of every buffer lose their wires. insert_buffer appends a number to
# the names given, so a new cell is found as the driver of the pin's net.
set skipped {}
set index 0
dict for {name pin} $endpoints {
  set slash [string last / $name]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  set original [[$iterm getNet] getName]
  set box [$iterm getBBox]
  set location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set before [hold_shortfall $pin $hold(targets)]
  set cells {}
  for {set link 0} {$link < $hold(chain)} {incr link} {
    insert_buffer -buffer_cell $hold(buffer) -load_pins $pin -location $location \
      -buffer_name hold_eco_$index -net_name hold_eco_net_$index
    incr index
    lappend cells [net_driver [$iterm getNet]]
    set shortfall [hold_shortfall $pin $hold(targets)]
    if {$shortfall >= 0} {
      break
    }
  }

  # Keep the setup margin on functional inputs
  set setup [setup_slack $pin]
  if {$setup < $hold(setup_margin)} {
    foreach cell [lreverse $cells] {
      remove_hold_buffer $cell $iterm
    }
    lappend skipped $name
    puts [format "hold: %s left alone, a buffer takes setup to %.1f ps" $name $setup]
    continue
  }
  lappend touched $original [[$iterm getNet] getName]
  foreach cell $cells {
    lappend added [$cell getName]
    foreach term [$cell getITerms] {
      if {([$term isInputSignal] || [$term isOutputSignal]) && [$term getNet] ne "NULL"} {
        lappend touched [[$term getNet] getName]
      }
    }
  }
  puts [format "hold: %s %d buffers, %.1f to %.1f ps from the target, setup %.1f ps" $name [llength $cells] $before $shortfall $setup]
}
set touched [lsort -unique $touched]

# Legalize the new cells only
set new_cells [dict create {*}[concat {*}[lmap name [concat $added $repaired $skew_cells $port_buffer_cells] {list $name 1}]]]
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the changed nets again
# The nets on both sides of every new buffer lose their wires, and global routing
# gives them new guides around the wires that stay.
progress "routing"
set lost {}
foreach name $touched {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    lappend lost $name
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {[llength $lost]} {
  puts "hold: [llength $lost] touched nets no longer in the database: [lrange $lost 0 9]"
}
connect_supplies
global_route -end_incremental -congestion_report_file $build_dir/hold_congestion.rpt

# Route, and finish the stage here or in the restart session
set out [open $build_dir/hold_changes.rpt w]
puts $out "hold_endpoints [dict size $endpoints]"
puts $out "hold_cells [llength $added] $hold(buffer)"
puts $out "slew_repaired_cells [llength $repaired]"
puts $out "skew_cells [llength $skew_cells] $skew(buffer)"
puts $out "port_buffer_cells [llength $port_buffer_cells] $hold(port_buffer)"
puts $out "rerouted_nets [llength $touched]"
close $out
if {![route_changes hold $hold(iterations)]} {
  finish_routed hold $hold(iterations)
  lassign [corner_slack ss max] setup_wns
  if {$setup_wns < $hold(setup_margin)} {
    puts "hold: setup at ss is [format %.1f $setup_wns] ps, under the margin of $hold(setup_margin) ps"
  }
}
stage_end
