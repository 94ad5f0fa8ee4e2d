# Place-and-route session setup

set flow_dir [file normalize [file dirname [info script]]]
set root_dir [file normalize $flow_dir/../..]
set level $::env(LEVEL)
set build_dir [file normalize $::env(BUILD_DIR)]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
set_thread_count $threads

source $flow_dir/plan.tcl
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
  source $::env(PNR_SETTINGS)
} else {
  source $flow_dir/$level.tcl
}

source $platform_dir/liberty_suppressions.tcl

# Kit and macro views
set vt_tags {R L SL}
set vt_names {R RVT L LVT SL SLVT}
set macro_masters {fakeram7_64x256 fakeram_256x64 fakeram7_256x256}

proc read_views {} {
  global platform_dir vt_tags macro_masters level setting
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach block $setting(blocks) {
    read_lef [block_view $block lef]
  }
}

# Views of a block, from the same build tree as the level
proc block_view {block kind {corner ""}} {
  global build_dir
  set views [file dirname $build_dir]/$block/abstract
  if {$kind eq "lef"} {
    return $views/$block.lef
  }
  return $views/${block}_$corner.lib
}

# Liberty for the slow and the fast corner
# Every threshold flavour is read, so that any netlist links; flavours that the netlist
# does not use are made dont_use by restrict_cells.
proc read_corners {{corners {ss ff}}} {
  global platform_dir vt_names macro_masters setting
  define_corners {*}$corners
  set lib $platform_dir/lib/NLDM
  foreach corner $corners {
    set tag [string toupper [string index $corner 0]][string toupper [string index $corner 1]]
    foreach {vt name} $vt_names {
      foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $lib/asap7sc7p5t_${group}_${name}_${tag}_nldm_$date.lib.gz
      }
      read_liberty -corner $corner $lib/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $lib/$macro.lib
    }
    foreach block $setting(blocks) {
      set view [block_view $block lib $corner]
      if {[file exists $view]} {
        read_liberty -corner $corner $view
      }
    }
  }
}

# Cells that the stages may add
# Repair keeps to the flavours that synthesis maps to and to the flow's exclusions.
proc restrict_cells {} {
  global vt_names
  set flavours [expr {[info exists ::env(VT_FLAVOURS)] ? $::env(VT_FLAVOURS) : {LVT SLVT}}]
  foreach {tag name} $vt_names {
    if {$name ni $flavours} {
      set_dont_use [get_lib_cells *_ASAP7_75t_$tag]
    }
  }
  set patterns [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) :
    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}}]
  # Scan flops stay out of synthesis only; repair may size them up.
  set patterns [lsearch -all -inline -not -exact $patterns SDF*]
  set_dont_use [get_lib_cells -quiet $patterns]
}

# Tap, tie and buffer cells come in the first flavour that synthesis maps to.
proc primary_vt {} {
  set flavours [expr {[info exists ::env(VT_FLAVOURS)] ? $::env(VT_FLAVOURS) : {LVT SLVT}}]
  return [dict get {RVT R LVT L SLVT SL} [lindex $flavours 0]]
}

# Constraints and wire parasitics
# The constraints carry the derates; they source their common part by a path from
# the root of the repository.
proc read_constraints {mode} {
  global root_dir platform_dir
  set sdc [constraint_file $mode]
  puts "Reading $sdc"
  cd $root_dir
  read_sdc $sdc
  source $platform_dir/setRC.tcl
}

proc constraint_file {mode} {
  global root_dir level
  if {[info exists ::env(SDC_DIR)] && $::env(SDC_DIR) ne ""} {
    return [file normalize $::env(SDC_DIR)/$level.$mode.sdc]
  }
  return $root_dir/constraints/$level.$mode.sdc
}

# Design objects by query
proc block {} {
  return [ord::get_db_block]
}

proc macros {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc snap {value grid} {
  return [expr {round(ceil($value / $grid - 1e-6)) * $grid}]
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc is_tap {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_WELLTAP"}]
}

# Cell, tap and macro areas in um2
proc level_areas {} {
  set cells 0.0
  set taps 0.0
  set macro 0.0
  set count 0
  foreach inst [[block] getInsts] {
    set area [area_of $inst]
    if {[[$inst getMaster] isBlock]} {
      set macro [expr {$macro + $area}]
    } elseif {[is_tap $inst]} {
      set taps [expr {$taps + $area}]
    } elseif {![[$inst getMaster] isFiller]} {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  return [dict create cells $cells taps $taps macro $macro count $count]
}

proc core_area {} {
  set core [[block] getCoreArea]
  return [expr {[um [$core dx]] * [um [$core dy]]}]
}

# Stage bookkeeping
proc stage_begin {name} {
  global stage_name stage_start
  set stage_name $name
  set stage_start [clock milliseconds]
  puts "== $name: [clock format [clock seconds] -format %H:%M:%S]"
}

proc stage_end {} {
  global stage_name stage_start build_dir
  set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
  set memory [exec sh -c "grep VmHWM /proc/[pid]/status | awk '{print \$2}'"]
  set line [format "%s runtime_s %.1f peak_memory_mb %.0f" $stage_name $seconds [expr {$memory / 1024.0}]]
  puts "== $line"
  set log [open $build_dir/$stage_name.runtime w]
  puts $log $line
  close $log
}

# Side of a macro on which its signal pins lie
proc pin_side {inst} {
  set box [$inst getBBox]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
    lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
  set x [expr {([tcl::mathop::+ {*}$xs]) / double([llength $xs])}]
  set y [expr {([tcl::mathop::+ {*}$ys]) / double([llength $ys])}]
  set distances [list \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  set side west
  set best inf
  foreach {name distance} $distances {
    if {$distance < $best} {
      set best $distance
      set side $name
    }
  }
  return $side
}

# Mirror cells to shorten wires, in a session of its own
# optimize_mirroring takes nets of equal length in the order of their addresses,
# which the stage's multi-threaded steps leave different from run to run (4,196 or
# 4,197 cells mirrored on the same placement). A session that only reads the
# database gives the same order every time, so the step runs there and its
# orientations are copied back.
proc mirror_cells {} {
  global build_dir stage_name
  set copy $build_dir/${stage_name}_mirror.odb
  write_db $copy
  set script [string map [list @copy@ $copy] {
    if {[catch {
      read_db @copy@
      foreach inst [[ord::get_db_block] getInsts] {
        set before([$inst getId]) [$inst getOrient]
      }
      optimize_mirroring
      foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getOrient] ne $before([$inst getId])} {
          puts "mirror [$inst getId] [$inst getOrient]"
        }
      }
      puts "mirror done"
    } message]} {
      puts $message
      exit 1
    }
    exit
  }]
  set text [exec [info nameofexecutable] -no_init -no_splash << $script 2>@1]
  file delete $copy
  if {[lsearch -exact [split $text \n] "mirror done"] < 0} {
    error "mirroring session failed:\n$text"
  }

  # Copy the orientations, keeping each cell's lower-left corner
  set count 0
  foreach line [split $text \n] {
    if {[regexp {^mirror (\d+) (\S+)$} $line -> id orient]} {
      [odb::dbInst_getInst [block] $id] setLocationOrient $orient
      incr count
    } elseif {[string match {*DPL-*} $line]} {
      puts $line
    }
  }
  puts "Mirrored cells copied back: $count"
}

proc progress {text} {
  global stage_start
  puts [format "-- %s (%.0f s)" $text [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
}
