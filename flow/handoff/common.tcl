# Hand-off session setup

source [file dirname [info script]]/../route/common.tcl
set source_dir [file normalize $::env(HANDOFF_SOURCE)]
set output_dir [file normalize $::env(HANDOFF_DIR)]
file mkdir $output_dir

# Partition views of the same revision
# A top is timed with the hand-off views of its own revision's partitions, never
# with the flow's, and a missing view is an error rather than an untimed block.
proc block_view {block kind {corner ""}} {
  set views [file normalize $::env(HANDOFF_BLOCKS)]/$block
  if {$kind eq "lef"} {
    set name $views/$block.lef
  } else {
    set name $views/${block}_$corner.lib
  }
  if {![file exists $name]} {
    error "no hand-off view $name"
  }
  return $name
}
