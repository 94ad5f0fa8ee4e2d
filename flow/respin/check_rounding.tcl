# Rounding check of the clamp stage's gates

# Every pixel flop's D input is evaluated from the sum registers through the
# gates of the database, and must equal min(sum[22:8] + sum[7], 1023). The low
# ten bits and bit 7 run through all values, the five upper bits through zero,
# each single bit and all ones.
read_db $::env(RESPIN_DB)
set block [ord::get_db_block]

proc flop_output {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "rounding: no flop $name"
  }
  return [[$inst findITerm QN] getNet]
}

# Cell functions by master name, on pin values given as name value pairs
proc cell_value {master pairs} {
  array set values $pairs
  regexp {^([A-Z]+[0-9]*)x} $master -> function
  switch -- $function {
    INV { return [expr {!$values(A)}] }
    BUF { return $values(A) }
    AND2 { return [expr {$values(A) && $values(B)}] }
    AND3 { return [expr {$values(A) && $values(B) && $values(C)}] }
    AND4 { return [expr {$values(A) && $values(B) && $values(C) && $values(D)}] }
    AND5 { return [expr {$values(A) && $values(B) && $values(C) && $values(D) && $values(E)}] }
    OR2 { return [expr {$values(A) || $values(B)}] }
    NAND2 { return [expr {!($values(A) && $values(B))}] }
    NOR2 { return [expr {!($values(A) || $values(B))}] }
    XOR2 { return [expr {$values(A) != $values(B)}] }
    XNOR2 { return [expr {$values(A) == $values(B)}] }
    AO21 { return [expr {($values(A1) && $values(A2)) || $values(B)}] }
    OA21 { return [expr {($values(A1) || $values(A2)) && $values(B)}] }
  }
  error "rounding: no function for $master"
}

proc net_value {net} {
  global known
  set name [$net getName]
  if {[dict exists $known $name]} {
    return [dict get $known $name]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "rounding: $name has no driver"
  }
  set inst [$driver getInst]
  array set values {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set values([[$iterm getMTerm] getName]) [net_value [$iterm getNet]]
    }
  }
  set value [cell_value [[$inst getMaster] getName] [array get values]]
  dict set known $name $value
  return $value
}

# Sources and endpoints
set sources {}
for {set bit 8} {$bit <= 22} {incr bit} {
  lappend sources [flop_output clamp/sum_high\[$bit\]_reg]
}
set round_output [flop_output clamp/round_bit_reg]
set endpoints {}
for {set bit 0} {$bit < 10} {incr bit} {
  set inst [$block findInst [string map {[ \\[ ] \\]} clamp/pixel\[$bit\]_reg]]
  lappend endpoints [[$inst findITerm D] getNet]
}

# Run the vectors
set failures 0
set vectors 0
foreach upper {0 1 2 4 8 16 31} {
  for {set low 0} {$low < 1024} {incr low} {
    foreach round {0 1} {
      set sum [expr {($upper << 10) | $low}]
      set known {}
      for {set bit 0} {$bit < 15} {incr bit} {
        dict set known [[lindex $sources $bit] getName] [expr {!(($sum >> $bit) & 1)}]
      }
      dict set known [$round_output getName] [expr {!$round}]
      set expected [expr {min($sum + $round, 1023)}]
      set pixel 0
      for {set bit 0} {$bit < 10} {incr bit} {
        set pixel [expr {$pixel | ([net_value [lindex $endpoints $bit]] << $bit)}]
      }
      incr vectors
      if {$pixel != $expected} {
        if {$failures < 5} {
          puts [format "rounding: sum\[22:8\] %d, bit 7 %d gives %d, not %d" $sum $round $pixel $expected]
        }
        incr failures
      }
    }
  }
}
puts "rounding: $vectors vectors, $failures wrong"
if {$failures > 0} {
  puts "rounding: FAIL"
  exit 1
}
puts "rounding: PASS"
