# SLVT share of a level

set design $::env(DESIGN)
set limit $::env(SLVT_LIMIT)
set label [expr {[info exists ::env(LABEL)] ? $::env(LABEL) : $design}]

# Read a database, or link a netlist against the kit's cell views
if {[string match *.odb $design]} {
  read_db $design
} else {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach tag {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_verilog $design
  link_design $::env(TOP)
}

# Count the standard cells by flavour
# Taps, fillers and decaps have no signal pin and no function, so they are counted
# apart and left out of the share.
set counts [dict create R 0 L 0 SL 0 SRAM 0]
set physical 0
set other {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    incr physical
    continue
  }
  if {[regexp {_(R|L|SL|SRAM)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr other [$master getName]
  }
}

set total 0
dict for {flavour count} $counts {
  incr total $count
}
if {[dict size $other] > 0} {
  puts "slvt: $label: masters of no known flavour: [dict keys $other]"
}
if {$total == 0} {
  puts "slvt: FAIL $label: no standard cell found"
  exit 1
}

set share [expr {double([dict get $counts SL]) / $total}]
puts [format "slvt: %s: %d cells, R %d, L %d, SL %d, SRAM %d, %d physical cells apart" \
  $label $total [dict get $counts R] [dict get $counts L] [dict get $counts SL] [dict get $counts SRAM] $physical]
if {$share > $limit || [dict size $other] > 0} {
  puts [format "slvt: FAIL %s: SLVT %.1f%% of cells, limit %.1f%%" $label [expr {100 * $share}] [expr {100 * $limit}]]
  exit 1
}
puts [format "slvt: PASS %s: SLVT %.1f%% of cells, limit %.1f%%" $label [expr {100 * $share}] [expr {100 * $limit}]]
