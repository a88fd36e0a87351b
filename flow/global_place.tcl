# ------------------------------------------------------------------------------
# global_place.tcl : CI placement stage with setup checks
# ------------------------------------------------------------------------------
set stop_after_global 1
source [file dirname [info script]]/place.tcl
source [file dirname [info script]]/setup_checks.tcl
