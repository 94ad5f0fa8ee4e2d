# Synthesis to ASAP7 at the slow corner

yosys -import

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}
set map_libs {}
foreach lib $::env(MAP_LIBS) {
  lappend map_libs -liberty $lib
}

# Read kit cells and macros as black boxes
foreach lib $::env(READ_LIBS) {
  read_liberty -lib $lib
}

# Elaborate the level, with the hardened blocks below it as black boxes
set slang_args [list --top $design --keep-hierarchy --ignore-assertions -j $::env(NUM_THREADS)]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(VERILOG_FILES)
hierarchy -check -top $design

# Drop the parameters that the elaborator records on each hardened block's
# instance (its loop variables among them). The top overrides none.
foreach module $::env(BLACKBOXES) {
  foreach line [split [tee -q -s result.string dump t:$module] \n] {
    if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
      setparam -unset $name t:$module
    }
  }
}

# Keep the modules that a respin edits, under their RTL names.
# The elaborator names each copy MODULE$PARENT.INSTANCE, so exactly one copy
# must exist for the netlist to carry the plain name.
foreach module $::env(KEEP_MODULES) {
  set copies [string trim [tee -q -s result.string select -list-mod "=${module}\$*"]]
  if {[llength $copies] != 1} {
    error "keep $module: found [llength $copies] copies ($copies), expected one"
  }
  setattr -mod -set keep_hierarchy 1 $copies
  yosys rename $copies $module
  chtype -map $copies $module
}

# Keep every flop that drives an output of the level. Synthesis would merge
# equal ones, such as the two copies of the read position that face the two
# bank columns.
yosys proc
flatten
opt_clean

# Map register arrays and case tables to flops and logic at once where the
# level asks for it. Left to synth, the memory passes merge words (the tile's
# 25 accumulators became two words of 288 and 162 bits) and pull a table's
# address register behind the table, so the flops no longer carry their RTL
# names and the RTL comparison cannot pair them.
if {$::env(MAP_MEMORIES_EARLY)} {
  memory_collect
  memory_map
}

select -set port_flops o:* {%ci*:+[Q]} {t:$*dff*} %i
setattr -set keep 1 @port_flops

# Keep the flops whose register the RTL marks with keep, such as the copies
# of a feature that each multiplier of the tile gets to itself
select -set marked_flops a:keep w:* %i {%ci1:+[Q]} {t:$*dff*} %i
setattr -set keep 1 @marked_flops

# Map to generic gates with Booth multipliers and a parallel-prefix carry
synth -flatten -top $design -booth -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Name every flop after its register bit
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops to the plain flops that have a scan twin
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt -purge

# Map logic for delay. The delay-optimal mapper meets the generator's deep
# arithmetic stages, and costs about a seventh more cells; the other levels
# meet the period with the default script and a delay target.
setundef -zero
set constraints [open $results/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints
if {$::env(ABC_MAPPING) eq "delay"} {
  set script [open $results/abc.script w]
  puts $script [join {strash dch {map -B 0.9} topo {stime -c} {buffer -c} {upsize -c} {dnsize -c}} \n]
  close $script
  set mapping [list -script $results/abc.script]
} else {
  set mapping [list -D $::env(ABC_DELAY_PS)]
}
abc {*}$mapping -constr $results/abc.constr {*}$map_libs {*}$dont_use
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(BUFFER_CELL_AND_PORTS)

# Check that only kit cells, macros and hardened blocks remain
check -assert -mapped
select -assert-none t:DFF*_ASAP7_75t_* t:SDF*_ASAP7_75t_* %u t:DHL*_ASAP7_75t_* %u t:DLL*_ASAP7_75t_* %u \
  t:DFFHQNx*_ASAP7_75t_* %d

# Report cells by type, then the totals
tee -q -o $results/stat.raw stat -top $design {*}$map_libs
set raw [open $results/stat.raw]
set summary [open $results/synth.stat w]
foreach line [split [read $raw] \n] {
  if {![string match "Found gzip magic*" $line]} {
    puts $summary $line
  }
}
close $raw
file delete $results/stat.raw
proc count {pattern} {
  set listed [string trim [tee -q -s result.string select -list {*}$pattern]]
  return [expr {$listed eq "" ? 0 : [llength [split $listed "\n"]]}]
}
set cells [count {t:*_ASAP7_75t_*}]
set flop_count [count {t:DFF*_ASAP7_75t_*}]
set slvt [count {t:*_ASAP7_75t_SL}]
set buffers_and_ties [count {t:BUF*_ASAP7_75t_* t:TIE*_ASAP7_75t_*}]
set macros [count {t:fakeram*}]
puts $summary "=== $design totals"
puts $summary [format "cells              %7d" $cells]
puts $summary [format "cells less buffers %7d" [expr {$cells - $buffers_and_ties}]]
puts $summary [format "flops              %7d" $flop_count]
puts $summary [format "slvt cells         %7d  (%.1f%%)" $slvt [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
puts $summary [format "macros             %7d" $macros]
close $summary

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $results/synth.v
