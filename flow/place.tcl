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
source $flow_scripts/lane_regions.tcl
set initial_place {}
switch -- $::env(LANE_PLACEMENT) {
    region  { lane_regions_create $::env(LANE_REGIONS) }
    seed    { lane_regions_create ""; lane_seed $::env(LANE_REGIONS); set initial_place -skip_initial_place }
    none    { lane_regions_create "" }
    default { error "LANE_PLACEMENT must be region, seed or none" }
}
# With regions, the placer's own repair stops on the core reset
# synchronizer's output, whose loads lie in every region (RSZ-2008, wire
# step options empty). The nets with more than 1,000 loads are kept from it
# for the placement; repair_design below buffers them. The buffers that it
# keeps join no region and made the placement diverge (GPL-0307), so it
# only weighs the nets here.
set gpl_untouched {}
if {$timing_driven ne "" && [llength $::lane_region_names] > 0} {
    lappend timing_driven -keep_resize_below_overflow 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] > 1000 && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend gpl_untouched $net
        }
    }
    puts "lane_regions: [llength $gpl_untouched] nets kept from the placer's repair:"
    foreach net $gpl_untouched { puts "  [$net getName] ([$net getITermCount] pins)" }
}
# Partial blockages for global placement only
set place_blockages {}
foreach entry [split $::env(PLACE_BLOCKAGES) ";"] {
    if {[string trim $entry] eq ""} continue
    lassign $entry x0 y0 x1 y1 density
    lappend place_blockages [create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $density]
    puts "place_blockage: $x0 $y0 $x1 $y1 at $density%"
}

global_placement -density $::env(PLACE_DENSITY) -routability_driven {*}$timing_driven \
    -pad_left 1 -pad_right 1 {*}$initial_place {*}$::env(GPL_EXTRA_ARGS)
lane_regions_remove
foreach blockage $place_blockages { odb::dbBlockage_destroy $blockage }
foreach net $gpl_untouched { $net setDoNotTouch 0 }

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
# Setup repair at placement (PLACE_REPAIR_SETUP), bounded in passes. On
# route-12's placed database it took the slow-corner worst slack from
# -2.37 to -0.96 ns in 18 minutes at 6 threads. Chained rebuffer cells
# that it leaves are taken out again.
if {$::env(PLACE_REPAIR_SETUP)} {
    repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes $::env(PLACE_REPAIR_PASSES) \
        -skip_last_gasp
    write_db $::env(FLOW_DIR)/place_repaired.odb
    source $flow_scripts/unchain.tcl
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
# A second, shorter setup repair on the legalized placement. On route-19,
# legalization and the removal of buffer strings took the worst slack
# from -0.68 ns (end of repair) to -0.87 ns; this pass reads the cells
# where they now stand, and legalization follows again.
if {$::env(PLACE_REPAIR_SETUP) && $::env(PLACE_REPAIR_FINAL_PASSES) > 0} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.0 -repair_tns 100 \
        -max_passes $::env(PLACE_REPAIR_FINAL_PASSES) -skip_last_gasp
    # route-23's placement kept a string of 57 rebuffer cells from this pass
    source $flow_scripts/unchain.tcl
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    set_placement_padding -global -left 0 -right 0
}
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
