# Application settings with a spare grid too coarse for the distance limit

source [file normalize [file dirname [info script]]/../../../flow/pnr/kpn_app.tcl]

# Design the grid for 60 um and let a group hold up to 20 units
set plan(spare_distance) 60.0
set plan(spare_units_max) 20
