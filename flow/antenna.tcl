# ------------------------------------------------------------------------------
# antenna.tcl : antenna diodes on the routed block
# ------------------------------------------------------------------------------
set input_db $::env(FLOW_DIR)/final.odb
source [file dirname [info script]]/setup.tcl
set flow_scripts [file dirname [info script]]
set reports $::env(FLOW_DIR)/reports
set stage antenna
file mkdir $reports

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)

# Diodes
# Repair on the global routes took over 40 minutes for one round, so the
# diodes go in here, against the routed wires, and only the touched nets
# are routed again.
# A second round takes the nets that the first leaves (route-07: 14 nets
# after one round).
check_antennas -report_file $reports/antenna_before.rpt
set antenna_left [ant::antenna_violation_count]
for {set round 1} {$round <= 2} {incr round} {
    if {$antenna_left == 0} break
    remove_fillers
    global_route -start_incremental
    repair_antennas -iterations 1 -ratio_margin 10
    check_placement -verbose
    global_route -end_incremental -allow_congestion
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $reports/antenna_drc_$round.rpt -droute_end_iter 20 -verbose 1
    check_antennas -report_file $reports/antenna_after.rpt
    set antenna_left [ant::antenna_violation_count]
    puts "antenna: round $round leaves $antenna_left"
}

# Every SRAM input and every cell input on an SRAM output still has its
# diode (flow/sram_diodes.tcl)
source $flow_scripts/sram_diodes.tcl
sram_diodes_report $stage

# Final views
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog $::env(FLOW_DIR)/final.v
write_verilog -include_pwr_gnd $::env(FLOW_DIR)/final_pg.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/final.spef
read_corner_spefs $::env(FLOW_DIR)/final.spef
puts "antenna: worst hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
report_check_types -max_slew -max_capacitance -violators
source $flow_scripts/timing_report.tcl
file rename -force $reports/place_timing.txt $reports/${stage}_timing.txt
file rename -force $reports/place_paths.txt $reports/${stage}_paths.txt
report_design_area > $reports/antenna_area.txt
