# ------------------------------------------------------------------------------
# global_place.tcl : the placement stage up to global placement and scan
# ------------------------------------------------------------------------------
# For CI: floorplan, grid, scan cells, global placement and stitching, with
# the database saved as global_place.odb.
set stop_after_global 1
source [file dirname [info script]]/place.tcl
