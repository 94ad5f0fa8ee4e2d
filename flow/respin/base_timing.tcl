# Timing of the routed base

source [file dirname [info script]]/common.tcl
stage_begin respin_base

read_db $base_dir/final.odb
read_corners $route_corners
read_extracted $base_dir/final.spef

# Endpoints of the change, where the base has paths to them
set out [open $build_dir/respin_base.rpt w]
foreach {label pattern} $::env(RESPIN_ENDPOINTS) {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    error "respin: no pin matches $pattern"
  }
  if {[lindex [worst_to $pins ss max] 0] eq ""} {
    puts $out "${label}_paths none in the base"
  } else {
    report_paths $out $label $pins
  }
}
report_level $out
close $out
puts [file_text $build_dir/respin_base.rpt]
stage_end
