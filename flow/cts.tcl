# ------------------------------------------------------------------------------
# cts.tcl : regional gates at the trunk tap, clock trees, timing repair
# ------------------------------------------------------------------------------
set input_db $::env(FLOW_DIR)/place.odb
source [file dirname [info script]]/setup.tcl
set flow_scripts [file dirname [info script]]
set reports $::env(FLOW_DIR)/reports
set stage cts
file mkdir $reports
set block [ord::get_db_block]

read_sdc $::env(SDC_FUNC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer Metal4
set_wire_rc -signal -layer Metal3

# ------------------------------------------------------------------------------
# Trunk tap
# ------------------------------------------------------------------------------
# The six regional gates of clk_core stand together at tap T, the centre of
# the core's logic band, so that every gated branch starts from the same
# point and the gate clock pins see the same trunk delay.
set dbu [$block getDbUnitsPerMicron]
set tap_x [expr {round($::env(TAP_X) * $dbu)}]
set tap_y [expr {round($::env(TAP_Y) * $dbu)}]
set step 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    $inst setLocation [expr {$tap_x + $step * 8 * $dbu}] $tap_y
    $inst setPlacementStatus PLACED
    incr step
}
if {$step != 6} {
    error "expected six regional clock gates, found $step"
}
detailed_placement
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        $inst setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree, so leaves are clustered by 8.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 150 -apply_ndr none
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
repair_clock_nets
# No padding here: with the tree's buffers the port strip under the lane
# buffers is too full for it
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
repair_design
# Setup repair is skipped while the decode loop misses the period by far
# more than repair can recover (REPAIR_SETUP in flow/settings.mk)
if {$::env(REPAIR_SETUP)} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10
}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 30
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
source $flow_scripts/timing_report.tcl
report_clock_skew > $reports/cts_skew.txt
report_design_area > $reports/cts_area.txt
write_db $::env(FLOW_DIR)/cts.odb
