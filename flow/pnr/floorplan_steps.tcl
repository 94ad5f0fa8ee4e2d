# Floorplan steps shared by the levels

# Macros at the corners named in the settings, in name order
proc place_level_macros {} {
  global setting plan
  set core [[block] getCoreArea]
  set row [dbu $plan(row_height)]
  set site [dbu $plan(site_width)]
  foreach {master rule} $setting(macros) {
    dict lappend wanted $master $rule
  }
  dict for {master rules} $wanted {
    set insts [lsort -command compare_names [macros_of $master]]
    if {[llength $insts] != [llength $rules]} {
      error "[llength $insts] instances of $master, [llength $rules] places"
    }
    foreach inst $insts rule $rules {
      $inst setPlacementStatus PLACED
      $inst setOrient [dict get $rule orient]
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      switch [dict get $rule corner] {
        northwest { set x [$core xMin]; set y [expr {[$core yMax] - $height}] }
        northeast { set x [expr {[$core xMax] - $width}]; set y [expr {[$core yMax] - $height}] }
        southwest { set x [$core xMin]; set y [$core yMin] }
        southeast { set x [expr {[$core xMax] - $width}]; set y [$core yMin] }
      }
      # Keep the macro on the site and row grid, inside the core.
      set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
      set y [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      puts "Macro [$inst getName] at ([um $x], [um $y]) [dict get $rule orient], pins [dict get $rule pins]"
    }
  }
}

proc macros_of {master} {
  set found {}
  foreach inst [macros] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc insert_taps {} {
  global plan
  set tap TAPCELL_ASAP7_75t_[primary_vt]
  tapcell -distance $plan(tap_distance) -tapcell_master $tap -endcap_master $tap \
    -halo_width_x $plan(macro_halo_x) -halo_width_y $plan(macro_halo_y)
}

# Pins in groups, each spread in order over its share of an edge
proc place_level_pins {} {
  global setting plan
  set die [[block] getDieArea]
  foreach {side from to names} $setting(pins) {
    set count [llength $names]
    if {$side in {east west}} {
      set length [um [$die dy]]
      set layer $plan(pin_layer_vertical_edge)
      set size [list $plan(pin_length) 0.024]
    } else {
      set length [um [$die dx]]
      set layer $plan(pin_layer_horizontal_edge)
      set size [list 0.024 $plan(pin_length)]
    }
    set step [expr {($to - $from) * $length / $count}]
    set index 0
    foreach name $names {
      set along [expr {$from * $length + ($index + 0.5) * $step}]
      switch $side {
        east  { set location [list [um [$die xMax]] $along] }
        west  { set location [list 0 $along] }
        north { set location [list $along [um [$die yMax]]] }
        south { set location [list $along 0] }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
      incr index
    }
  }
}

# Low-density strips on the pin side of each macro
# Each input pin may need a few hold buffers close to it; the strip is sized so that
# they fit at the density that the placer leaves there.
proc reserve_hold_strips {} {
  global plan setting
  set buffer [[ord::get_db] findMaster $plan(hold_buffer)]
  set buffer_area [expr {[um [$buffer getWidth]] * [um [$buffer getHeight]]}]
  set core [[block] getCoreArea]
  foreach inst [macros] {
    if {[[$inst getMaster] getName] in $setting(blocks)} {
      continue
    }
    set inputs 0
    foreach term [[$inst getMaster] getMTerms] {
      if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    set box [$inst getBBox]
    set height [um [expr {[$box yMax] - [$box yMin]}]]
    set width [expr {$inputs * $plan(hold_buffers_per_pin) * $buffer_area / ($height * (1 - $plan(hold_strip_density)))}]
    set width [snap $width $plan(site_width)]
    set side [pin_side $inst]
    set halo $plan(macro_halo_x)
    if {$side eq "east"} {
      set x0 [expr {[um [$box xMax]] + $halo}]
      set x1 [expr {$x0 + $width}]
    } else {
      set x1 [expr {[um [$box xMin]] - $halo}]
      set x0 [expr {$x1 - $width}]
    }
    set region [list $x0 [um [$box yMin]] $x1 [um [$box yMax]]]
    create_blockage -region $region -max_density [expr {round($plan(hold_strip_density) * 100)}]
    puts [format "Hold strip of %s: %d inputs, %.2f um wide on the %s side" [$inst getName] $inputs $width $side]
  }
}
