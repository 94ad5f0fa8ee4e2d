# Timing repair of the routed top

# The partitions' threshold swaps on the routed database serve as they are.
source [file dirname [info script]]/eco.tcl
