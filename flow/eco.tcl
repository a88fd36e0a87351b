# ------------------------------------------------------------------------------
# eco.tcl : last timing fixes on the routed database
# ------------------------------------------------------------------------------
# Sourced by finish.tcl with the routed design loaded and parasitics from
# the routed wires. Hold and setup misses that remain after routing are
# repaired in place; the touched nets are rerouted incrementally.
set eco_worst_setup [sta::worst_slack_cmd max]
set eco_worst_hold  [sta::worst_slack_cmd min]
puts "eco: before, worst setup [format %.3f $eco_worst_setup] ns, worst hold [format %.3f $eco_worst_hold] ns"
if {$eco_worst_setup < 0.0 || $eco_worst_hold < 0.0} {
    remove_fillers
    global_route -start_incremental
    if {$eco_worst_hold < 0.0} {
        repair_timing -hold -hold_margin 0.02
    }
    if {$eco_worst_setup < 0.0 && $::env(REPAIR_SETUP)} {
        repair_timing -setup -setup_margin 0.0 -max_passes 5
    }
    detailed_placement
    global_route -end_incremental -allow_congestion
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -droute_end_iter 20 -verbose 0
    estimate_parasitics -global_routing
}
