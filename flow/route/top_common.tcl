# Partition clock latency at the top

# Insertion delay of a partition at a corner, in ps
# The view gives the latest arrival at the partition's registers as the rising
# max_clock_tree_path arc of its clock pin.
proc view_insertion {block corner} {
  set text [file_text [block_view $block lib $corner]]
  if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(scalar\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)"} \
      $text -> value]} {
    error "the $corner view of $block has no max_clock_tree_path arc"
  }
  return $value
}

# Read the insertion delays
foreach block $setting(blocks) {
  foreach corner $route_corners {
    set insertion($block,$corner) [view_insertion $block $corner]
    puts [format "Insertion delay of %s at %s: %.1f ps" $block $corner $insertion($block,$corner)]
  }
}

# Arrival at each partition's registers against the top's registers, in ps
proc report_partition_arrival {file} {
  global route_corners insertion setting
  set out [open $file w]
  foreach corner $route_corners {
    lassign [register_latency $corner] mean low high count
    puts $out [format "top_registers_%s_ps mean %.1f spread %.1f (%.1f to %.1f over %d)" $corner $mean \
      [expr {$high - $low}] $low $high $count]
    foreach inst [macros] {
      set block [[$inst getMaster] getName]
      if {$block ni $setting(blocks)} {
        continue
      }
      set pin [pin_latency [$inst getName]/clk $corner]
      set arrival [expr {$pin + $insertion($block,$corner)}]
      puts $out [format "partition_%s_ps %s pin %.1f insertion %.1f registers %.1f against top %+.1f" $corner \
        [$inst getName] $pin $insertion($block,$corner) $arrival [expr {$arrival - $mean}]]
    }
  }
  close $out
  puts [file_text $file]
}
