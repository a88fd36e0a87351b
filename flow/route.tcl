# ------------------------------------------------------------------------------
# route.tcl : global route and repair
# ------------------------------------------------------------------------------
set input_db $::env(FLOW_DIR)/cts.odb
source [file dirname [info script]]/setup.tcl
set flow_scripts [file dirname [info script]]
set reports $::env(FLOW_DIR)/reports
set stage route
file mkdir $reports

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
# Clock nets stay on Metal4 and Metal5, which are about 40% used against
# 72% on Metal3, so that congestion does not push them round; the clock
# wire estimate in setup.tcl is for these two layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)

# Metal2 is crowded by cell pins; leave it room. The reductions per layer
# come from GRT_ADJUST (flow/settings.mk).
foreach {layer adjustment} $::env(GRT_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -guide_file $::env(FLOW_DIR)/route.guide -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $reports/congestion.rpt -verbose
write_db $::env(FLOW_DIR)/global_route.odb

estimate_parasitics -global_routing
source $flow_scripts/timing_report.tcl
file rename -force $reports/place_timing.txt $reports/${stage}_timing.txt
file rename -force $reports/place_paths.txt $reports/${stage}_paths.txt
# Slew and load margins leave room for the detours that detailed routing
# takes round the macro rows
repair_design -slew_margin 20 -cap_margin 20
if {$::env(REPAIR_SETUP_GROUTE)} {
    repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_passes $::env(REPAIR_SETUP_GROUTE_PASSES) \
        -skip_last_gasp
}
source $flow_scripts/unchain.tcl

# Hold repair also covers scan shift, whose minimum input delay on the
# memory port is 0.0 ns against 0.5 ns in func
set_input_delay {*}$core_outside -min 0.0 $memory_inputs
repair_timing -hold -hold_margin 0.03

# An antenna diode beside each SRAM input and each cell input that an SRAM
# output drives (flow/sram_diodes.tcl), placed with the repair's cells
source $flow_scripts/sram_diodes.tcl
sram_diodes_ensure route
detailed_placement
sram_diodes_report route

# Global route again in full after repair. The incremental route kept the
# new nets of a hold buffer inside their own box and sent them over a FIFO
# macro (route-06), where the detailed router then shorted them to its
# supply.
global_route -guide_file $::env(FLOW_DIR)/route.guide -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $reports/congestion_repaired.rpt -verbose

estimate_parasitics -global_routing
source $flow_scripts/timing_report.tcl
file rename -force $reports/place_timing.txt $reports/${stage}_repaired_timing.txt
file rename -force $reports/place_paths.txt $reports/${stage}_repaired_paths.txt

# Antenna diodes on the global routes, ahead of the fillers
if {$::env(ANTENNA_ITERATIONS) > 0} {
    repair_antennas -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin 10
    check_placement -verbose
    write_guides $::env(FLOW_DIR)/route.guide
}
write_db $::env(FLOW_DIR)/groute.odb
