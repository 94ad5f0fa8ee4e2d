# Views of a routed partition

source [file dirname [info script]]/common.tcl
set corner $::env(CORNER)
stage_begin abstract_$corner

read_db $build_dir/final.odb
read_corners [list $corner]

# Read the constraints without input drivers and port delays
# write_timing_model counts a driving cell on the clock port into every arc, which the
# top would then see twice. It sets port delays of its own, and the setup checks below
# give each input a delay of zero, which OpenSTA cannot put in place of a delay that
# has a reference pin.
set left_out {set_driving_cell set_input_delay set_output_delay}
foreach command $left_out {
  rename $command kept_$command
  proc $command {args} {}
}
set ::clock_tree_built 1
read_constraints func
foreach command $left_out {
  rename $command {}
  rename kept_$command $command
}
set_propagated_clock [all_clocks]

# Time on the final stage's extracted wires
# extract_parasitics alone leaves the timer without wires: views written that way
# gave the application's FIFO registers 94 ps of insertion at FF, against 148 ps in
# the flat session, and hid 32 ps of hold from the top.
read_spef $build_dir/final.spef

# Write the timing model, and the LEF once
set model $build_dir/abstract_$corner.model.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $model
file mkdir $build_dir/abstract
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$level.lef
}

# Sort the inputs into clocks, supplies and signals
# The supplies are not ports of the timing graph, but the model writes them as inputs.
set signals [lmap port [all_inputs -no_clocks] {get_full_name $port}]
set inputs {}
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set inputs $name supply
  } elseif {[$bterm getIoType] eq "INPUT"} {
    dict set inputs $name [expr {$name in $signals ? "signal" : "clock"}]
  }
}

# Worst setup check from each signal input, in ps
# The model holds the input's data delay and setup time less the clock insertion,
# which is the clock period less the worst slack of the paths from the input once
# its input delay and the setup uncertainty are zero.
proc setup_checks {slew} {
  global inputs
  set period [get_property [get_clocks clk] period]
  set checks {}
  dict for {name role} $inputs {
    if {$role ne "signal"} {
      continue
    }
    set port [get_ports $name]
    set_input_delay 0 -clock clk $port
    set_input_transition $slew $port
    foreach edge {rise fall} {
      set worst ""
      foreach path [find_timing_paths -path_delay max -${edge}_from $port -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne ""} {
        dict set checks $name $edge [expr {$period - $worst}]
      }
    }
  }
  return $checks
}
set_clock_uncertainty -setup 0 [get_clocks clk]

# Measure the checks as flat timing sees them
# Flat timing derates the partition's own data path late and its capture clock early,
# which a scalar check cannot follow. The input is driven at 100 ps, the largest slew
# that the top may give it, because a slower edge lengthens the data path. Hold checks
# stay as written, at an ideal slew, which is the safe side for hold.
set view_slew 100
puts "Measuring the setup checks of [llength [lsearch -all [dict values $inputs] signal]] inputs with derates at $view_slew ps"
set derated [setup_checks $view_slew]

# Measure them again as the model was written, without derates at an ideal slew
unset_timing_derate
puts "Measuring them again without derates at an ideal slew"
set written [setup_checks 0]

# Write the table of inputs and checks
set table $build_dir/abstract_$corner.checks
set out [open $table w]
puts $out "# $level $corner, times in ps"
dict for {name role} $inputs {
  puts $out "input $name $role"
}
dict for {name edges} $derated {
  dict for {edge value} $edges {
    if {![dict exists $written $name $edge]} {
      error "setup check of $name $edge found with derates only"
    }
    puts $out [format "setup %s %s %.5f %.5f" $name $edge [dict get $written $name $edge] $value]
  }
}
close $out

# Rewrite the setup checks and limit the input slew
exec python3 $route_dir/view_liberty.py --model $model --checks $table --slew $view_slew \
  --output $build_dir/abstract/${level}_$corner.lib >@ stdout 2>@ stderr
stage_end
