# Detailed routing of the top's changed nets, and its restart

# Extracted wires before and after the constraints
# The SPEF is read once before the constraints, whose port budgets take their
# reference register from it, and once after them.
proc read_extracted {spef} {
  global route_corners
  if {![file exists $spef]} {
    error "no parasitics in $spef"
  }
  foreach corner $route_corners {
    read_spef -corner $corner $spef
  }
  read_tree_constraints
  foreach corner $route_corners {
    read_spef -corner $corner $spef
  }
}

proc report_corners {file} {
  set out [open $file w]
  foreach {corner delay check} {ss max setup tt max setup ff max setup ss min hold tt min hold ff min hold} {
    lassign [corner_slack $corner $delay] wns tns failing
    puts $out [format "%s_wns_%s_ps %.1f" $check $corner $wns]
    puts $out [format "%s_tns_%s_ps %.1f" $check $corner $tns]
    puts $out "${check}_failing_endpoints_$corner $failing"
  }
  close $out
  puts [file_text $file]
}

# Pins that the router found without an access point, from a log read from an offset
proc pins_without_access {log_file offset} {
  set log [open $log_file]
  seek $log $offset
  set text [read $log]
  close $log
  set pins {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  return $pins
}

# Take the wires off the nets of the given pins
proc unroute_pin_nets {pins} {
  foreach pin $pins {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      set inst [[block] findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "no instance $name for the pin without access"
    }
    set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
    puts "restart: $pin has no access point, [$net getName] is routed again"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Route the changed nets in detail
# The router can stop with DRT-1231 on a pin of an untouched net beside a new
# cell (a tile's skid register here). A restart in the same session ended with
# 247 violations in runs/014, so the database is written as it stands, with the
# pins listed, and a fresh session (top_restart.tcl) takes the pins' nets off and
# routes again; it also finishes the stage. Returns 1 when that session finished
# it, 0 when the route passed here.
proc route_changes {stage iterations} {
  global build_dir route threads route_dir
  set log_file $build_dir/$stage.log
  set offset [expr {[file exists $log_file] ? [file size $log_file] : 0}]
  set start [clock seconds]
  set_thread_count $route(threads)
  set failed [catch {detailed_route -output_drc $build_dir/$stage.drc.rpt -droute_end_iter $iterations -verbose 1} message]
  set_thread_count $threads
  set ::route_seconds [expr {[clock seconds] - $start}]
  if {!$failed} {
    return 0
  }
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  flush stdout
  set pins [pins_without_access $log_file $offset]
  if {[llength $pins] == 0} {
    error "$stage: DRT-1231 without a pin in $log_file"
  }
  write_db $build_dir/${stage}_unrouted.odb
  set out [open $build_dir/${stage}_restart.pins w]
  puts $out [join $pins \n]
  close $out
  puts "$stage: DRT-1231 on [llength $pins] pins, routing again in a session of its own"
  restart_session $stage 1 $iterations
  return 1
}

# Run the restart session, which stops after an hour
proc restart_session {stage attempt iterations} {
  global route_dir
  set limit 3600
  puts "$stage: restart $attempt"
  flush stdout
  exec env RESTART_STAGE=$stage RESTART_ATTEMPT=$attempt RESTART_ITERATIONS=$iterations timeout $limit \
    openroad -no_init -no_splash -exit $route_dir/top_restart.tcl >@ stdout 2>@ stderr
}

# Fill, write and time a routed stage
# global_connect passes over dont_touch instances, so the spares' flag is lifted
# for it. Extraction drops the router's patches from the session's wires, so it
# comes after the database is written.
proc finish_routed {stage iterations} {
  global build_dir route platform_dir
  set violations [route_violations $build_dir/$stage.drc.rpt]
  puts "$stage: router_violations $violations, detailed route $::route_seconds s"
  if {$violations > 0} {
    error "$stage: $violations routing violations remain after $iterations iterations, see $build_dir/$stage.drc.rpt"
  }

  progress "fill"
  filler_placement $route(fill)
  set spares {}
  foreach inst [[block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend spares $inst
      $inst setDoNotTouch 0
    }
  }
  connect_supplies
  foreach inst $spares {
    $inst setDoNotTouch 1
  }
  check_placement -verbose
  write_db $build_dir/$stage.odb

  progress "extraction"
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$stage.spef
  read_extracted $build_dir/$stage.spef
  report_corners $build_dir/${stage}_after.rpt
  set out [open $build_dir/${stage}_after.rpt a]
  puts -nonewline $out [file_text $build_dir/${stage}_changes.rpt]
  puts $out "slew_pins_over_limit [llength [slew_pins 320]]"
  puts $out "router_violations $violations"
  puts $out "router_runtime_s $::route_seconds"
  close $out
  puts [file_text $build_dir/${stage}_after.rpt]
}
