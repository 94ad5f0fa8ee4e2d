# Broken chains for the scan shift check

proc chain_flop {index position} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  for {set step 1} {1} {incr step} {
    set flop NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        set flop [$iterm getInst]
      }
    }
    if {$flop eq "NULL" || $step == $position} {
      return $flop
    }
    set net [[$flop findITerm QN] getNet]
  }
}

# Cut chain 3 before its 200th flop
set flop [chain_flop 3 200]
[$flop findITerm SI] disconnect
puts "edit: SI of [$flop getName] left open"

# Swap the starts of chains 1 and 2
set first [chain_flop 1 1]
set second [chain_flop 2 1]
set first_net [[$first findITerm SI] getNet]
set second_net [[$second findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$first findITerm SI] connect $second_net
[$second findITerm SI] connect $first_net
puts "edit: chains 1 and 2 start from each other's scan_in"
