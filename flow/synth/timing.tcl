# Timing of the synthesized netlist at the slow corner, with ideal clocks

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_verilog $::env(RESULTS_DIR)/synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

# Report the worst paths, the worst slack and the electrical misses
set report $::env(RESULTS_DIR)/synth.timing
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set inside [find_timing_paths -from [all_registers] -to [all_registers] -path_delay max]
set inside_slack [expr {[llength $inside] ? [format %.1f [sta::time_sta_ui [[lindex $inside 0] slack]]] : "none"}]
puts "timing: $::env(DESIGN_NAME) [exec grep {^worst slack} $report], between registers $inside_slack"
