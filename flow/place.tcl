# ------------------------------------------------------------------------------
# place.tcl : global placement, scan stitching, repair, legalization
# ------------------------------------------------------------------------------
set input_db $::env(FLOW_DIR)/floorplan.odb
source [file dirname [info script]]/setup.tcl
set flow_scripts [file dirname [info script]]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

read_sdc $::env(SDC_FUNC)

# The scan enable stays free in this stage, so that repair builds a tree for
# its 10,000 loads; the sign-off's modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
set timing_driven [expr {$::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement -density $::env(PLACE_DENSITY) -routability_driven {*}$timing_driven \
    -pad_left 1 -pad_right 1

source $flow_scripts/scan.tcl
write_db $::env(FLOW_DIR)/global_place.odb
if {[info exists stop_after_global]} {
    return
}

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
source $flow_scripts/timing_report.tcl
report_design_area > $reports/place_area.txt
report_design_area

write_db $::env(FLOW_DIR)/place.odb
write_def $::env(FLOW_DIR)/place.def
write_verilog $::env(FLOW_DIR)/place.v
