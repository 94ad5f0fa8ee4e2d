# Hand-off LEF of a level

source [file dirname [info script]]/common.tcl
stage_begin lef

read_db $source_dir/final.odb

# Write the abstract with every used layer blocked
set lef $output_dir/$level.lef
write_abstract_lef -bloat_occupied_layers $lef

# Find the reserved bands
# The level's routing obstructions are the bands that it keeps free for the buses
# passing over it. The bloated abstract covers them with the rest of the layer.
# The bands are kept in the abstract's coordinates, from the die's lower left corner.
set die [[block] getDieArea]
set bands {}
set band_count 0
foreach obstruction [[block] getObstructions] {
  set box [$obstruction getBBox]
  dict lappend bands [[$box getTechLayer] getName] [list \
    [um [expr {[$box xMin] - [$die xMin]}]] [um [expr {[$box yMin] - [$die yMin]}]] \
    [um [expr {[$box xMax] - [$die xMin]}]] [um [expr {[$box yMax] - [$die yMin]}]]]
  incr band_count
}

# Rectangles of the die outside the bands, in vertical slices
proc outside_bands {width height boxes} {
  set xs [list 0.0 $width]
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -real -unique $xs]
  set rects {}
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    set covered {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $x0 && $bx1 >= $x1} {
        lappend covered [list $by0 $by1]
      }
    }
    set y 0.0
    foreach interval [lsort -real -index 0 $covered] {
      lassign $interval y0 y1
      if {$y0 > $y} {
        lappend rects [list $x0 $y $x1 $y0]
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $height} {
      lappend rects [list $x0 $y $x1 $height]
    }
  }
  return $rects
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax1 > $bx0 + 1e-4 && $ax0 < $bx1 - 1e-4 && $ay1 > $by0 + 1e-4 && $ay0 < $by1 - 1e-4}]
}

# Check that no shape of the level lies in a band
# The plain abstract of the level without its bands holds the level's own shapes,
# merged but not bloated. The session's database is not written back.
foreach obstruction [[block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
set shapes_lef $build_dir/$level.shapes.lef
write_abstract_lef $shapes_lef
set layer ""
set intruders 0
foreach line [split [file_text $shapes_lef] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    continue
  }
  if {![dict exists $bands $layer] || ![regexp {^\s*RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)} $line -> x0 y0 x1 y1]} {
    continue
  }
  foreach band [dict get $bands $layer] {
    if {[overlaps [list $x0 $y0 $x1 $y1] $band]} {
      puts "Shape in a band on $layer: $x0 $y0 $x1 $y1"
      incr intruders
    }
  }
}
if {$intruders > 0} {
  error "$intruders shapes of $level lie in its reserved bands"
}
puts "Reserved bands of $level: $band_count, with no shape of the level in them"

# Replace each banded layer's obstruction by the layer outside its bands
set text [file_text $lef]
dict for {name boxes} $bands {
  set pattern "(\n\\s*LAYER $name ;\n)(\\s*)RECT\\s+0 0 (\[0-9.\]+) (\[0-9.\]+) ;\n"
  if {[regexp -all $pattern $text] != 1 || ![regexp $pattern $text -> head indent width height]} {
    error "the abstract of $level has no single full obstruction on $name"
  }
  set lines {}
  foreach rect [outside_bands $width $height $boxes] {
    lappend lines [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$rect]
  }
  regsub $pattern $text "\\1[join $lines \n]\n" text
  puts [format "Opened %d bands on %s, %d obstruction rectangles" [llength $boxes] $name [llength $lines]]
}
set out [open $lef w]
puts -nonewline $out $text
close $out
puts "Wrote $lef"
stage_end
