# Routing of the top

# The partitions' routing stage serves as it is. The top's settings give M7 as the
# top layer, and the M7 bands over the tiles are obstructions in the database, which
# both routers keep clear of signal wires.
source [file dirname [info script]]/route.tcl
