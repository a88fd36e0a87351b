# ------------------------------------------------------------------------------
# global_place.tcl : CI placement stage with setup checks
# ------------------------------------------------------------------------------
set stop_after_global 1
source [file dirname [info script]]/place.tcl

# Cells added since the floorplan join the supplies as in the full stage
global_connect
source [file dirname [info script]]/setup_checks.tcl
