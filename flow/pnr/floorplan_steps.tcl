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
      # Step away from the edge by rows until the signal pins sit on M4 tracks;
      # off the track grid the router finds no access to them (DRT-0255).
      set step [expr {[string match north* [dict get $rule corner]] ? -$row : $row}]
      set pitch [dbu 0.048]
      set offset [dbu 0.012]
      set probe ""
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { set probe $iterm; break }
      }
      set aligned 0
      for {set k 0} {$k < 16} {incr k} {
        $inst setLocation $x $y
        set box [$probe getBBox]
        if {((([$box yMin] + [$box yMax]) / 2 - $offset) % $pitch) == 0} { set aligned 1; break }
        set y [expr {$y + $step}]
      }
      if {!$aligned} {
        error "[$inst getName]: no row within 16 of the corner puts its pins on M4 tracks"
      }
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
