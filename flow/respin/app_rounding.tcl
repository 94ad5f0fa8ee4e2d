# Rounding respin of the application partition

source [file dirname [info script]]/common.tcl
stage_begin respin

# The session reads no timing views, to keep the router's memory down
read_db $base_dir/final.odb

# Find the kept nets of the clamp stage
set round_bit [find_net clamp/round_bit]
set overflow [find_net clamp/overflow]
set pre_clamp {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend pre_clamp [find_net clamp/pre_clamp\[$bit\]]
}

# Find the clamp gate of each pixel bit
# The base computes pixel = pre_clamp | overflow as a NAND2 of the inverted terms,
# one input from the flop of the pre-clamp bit and one shared with the overflow
# inverter. The respin keeps these gates and moves their inputs to the increment.
set overflow_source [lindex [source_through $overflow] 0]
set clamp_gates {}
for {set bit 0} {$bit < 10} {incr bit} {
  set flop [find_inst clamp/pixel\[$bit\]_reg]
  set driver [net_driver [[$flop findITerm D] getNet]]
  set gate [$driver getInst]
  if {![string match NAND2* [master_of $gate]]} {
    error "respin: pixel bit $bit is driven by [master_of $gate], not a NAND2"
  }
  set overflow_pin ""
  set bit_pin ""
  foreach pin {A B} {
    set net [[$gate findITerm $pin] getNet]
    if {$net eq $overflow_source} {
      set overflow_pin $pin
    } else {
      set bit_pin $pin
      set bit_net $net
    }
  }
  lassign [source_through $bit_net] bit_source bit_inverted
  lassign [source_through [lindex $pre_clamp $bit]] kept_source kept_inverted
  if {$overflow_pin eq "" || $bit_source ne $kept_source || $bit_inverted == $kept_inverted} {
    error "respin: the clamp gate of bit $bit does not take the inverted pre-clamp bit and overflow"
  }
  lappend clamp_gates [list $gate $bit_pin $bit_net $overflow_pin]
  puts "respin: bit $bit clamp gate [$gate getName], pre-clamp term [$bit_net getName] on $bit_pin"
}

# Choose the spare group at the clamp stage
set sx 0.0
set sy 0.0
foreach item $clamp_gates {
  lassign [center_of [lindex $item 0]] x y
  set sx [expr {$sx + $x}]
  set sy [expr {$sy + $y}]
}
set clamp_center [list [expr {$sx / 10}] [expr {$sy / 10}]]
set group [focus_group {*}$clamp_center]
puts "respin: spare group $group at the clamp stage"

begin_changes

# Add half an LSB
# carry(0) is sum bit 7 and carry(i+1) = pre_clamp(i) & carry(i). Each sum bit is
# formed inverted, as the clamp gate takes it, by an XOR with the inverted
# pre-clamp term that the gate reads today, hold buffers included.
set carry $round_bit
set sums {}
for {set bit 0} {$bit < 10} {incr bit} {
  lassign [lindex $clamp_gates $bit] gate bit_pin bit_net overflow_pin
  set point [center_of $gate]
  lappend sums [spare_gate xor2 $point $group [list $bit_net $carry] round_sum_n_$bit]
  if {$bit < 9} {
    set carry [spare_gate and2 $clamp_center $group [list [lindex $pre_clamp $bit] $carry] round_carry_[expr {$bit + 1}]]
  }
}

# Widen the overflow by the carry out of bit 9, inverted for the clamp gates
set wide [spare_gate ao21 $clamp_center $group [list [lindex $pre_clamp 9] $carry $overflow] round_overflow]
set wide_n [spare_gate inv $clamp_center $group [list $wide] round_overflow_n]

# Move the clamp gates to the new terms
foreach item $clamp_gates sum $sums {
  lassign $item gate bit_pin bit_net overflow_pin
  attach $gate $bit_pin $sum
  attach $gate $overflow_pin $wide_n
}

lassign [spares_in_use] gates flops
puts "respin: $gates spare gates and $flops spare flops in use"

# Route the changed nets
# The finishing session checks the routed database against the base, writes
# the revision's views and times it.
progress "routing"
route_changes
stage_end
