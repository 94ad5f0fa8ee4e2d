# Joined parasitics of the two-block case

# Wire capacitance of each net in fF, as the hand-written files add up
set expected {
  i 2.1
  t1 2.8
  t2 5.8
  t3 2.7
  u_a/n1 0.9
  u_b/n1 0.9
}

proc fail {text} {
  puts "stitch: FAIL $text"
  exit 1
}

foreach file $::env(LIBERTY) {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design stitch_top
read_spef $::env(SPEF)

# Check that every driver is annotated in full
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
foreach kind {unannotated "partially unannotated"} {
  if {![regexp "Found (\\d+) $kind drivers" $text -> count]} {
    fail "no count of $kind drivers"
  }
  if {$count} {
    fail "$count $kind drivers in $::env(SPEF)"
  }
}
puts "stitch: every driver of $::env(SPEF) annotated"

# Compare each net's wire capacitance
dict for {net value} $expected {
  sta::redirect_string_begin
  report_net -digits 4 $net
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} {
    fail "net $net has no wire capacitance"
  }
  if {abs($wire - $value) > 1e-3} {
    fail "net $net has $wire fF of wire, not $value fF"
  }
  puts "stitch: net $net $wire fF of wire"
}
puts "stitch: PASS"
