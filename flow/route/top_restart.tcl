# Restart of the top's detailed route

source [file dirname [info script]]/common.tcl
source $route_dir/top_repair.tcl
source $route_dir/top_droute.tcl
set stage $::env(RESTART_STAGE)
set attempt $::env(RESTART_ATTEMPT)
set iterations $::env(RESTART_ITERATIONS)
stage_begin ${stage}_restart_$attempt

read_db $build_dir/${stage}_unrouted.odb
read_corners $route_corners
restrict_cells

# Take the wires off the listed pins' nets
set in [open $build_dir/${stage}_restart.pins]
set pins [split [string trim [read $in]] \n]
close $in
unroute_pin_nets $pins

# Route again, and restart once more on new pins without access
set log_file $build_dir/$stage.log
set offset [expr {[file exists $log_file] ? [file size $log_file] : 0}]
set start [clock seconds]
set_thread_count $route(threads)
set failed [catch {detailed_route -output_drc $build_dir/$stage.drc.rpt -droute_end_iter $iterations -verbose 1} message]
set_thread_count $threads
set ::route_seconds [expr {[clock seconds] - $start}]
if {$failed} {
  if {![string match *DRT-1231* $message] || $attempt >= 5} {
    error $message
  }
  flush stdout
  set more [pins_without_access $log_file $offset]
  if {[llength $more] == 0} {
    error "$stage: DRT-1231 without a pin in $log_file"
  }
  write_db $build_dir/${stage}_unrouted.odb
  set out [open $build_dir/${stage}_restart.pins w]
  puts $out [join [lsort -unique [concat $pins $more]] \n]
  close $out
  restart_session $stage [expr {$attempt + 1}] $iterations
  stage_end
  exit
}

finish_routed $stage $iterations
stage_end
