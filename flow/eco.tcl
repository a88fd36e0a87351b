# ------------------------------------------------------------------------------
# eco.tcl : last electrical and hold fixes on the routed database
# ------------------------------------------------------------------------------
# Reads the final database with its extracted parasitics, repairs setup,
# slew and load (size_eco.tcl) and hold in place, moves only new and
# resized cells, routes the nets whose pins changed or moved again, and
# writes the final views anew. The database is written before extraction, which drops the
# router's min-area patches.
set input_db $::env(FLOW_DIR)/final.odb
source [file dirname [info script]]/setup.tcl
set flow_scripts [file dirname [info script]]
set reports $::env(FLOW_DIR)/reports
set stage eco
if {[info exists ::env(ECO_ROUND)]} {
    set stage eco_$::env(ECO_ROUND)
}
file mkdir $reports

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-$::env(MAX_ROUTING_LAYER)
read_corner_spefs $::env(FLOW_DIR)/final.spef

# Hold repair also covers scan shift, whose minimum input delay on the
# memory port is 0.0 ns against 0.5 ns in func
set_input_delay {*}$core_outside -min 0.0 $memory_inputs

set eco_block [ord::get_db_block]
set eco_worst_hold [sta::worst_slack_cmd min]
puts "eco: before, worst hold [format %.3f [expr {$eco_worst_hold * 1e9}]] ns"

# Pins of every net and master of every cell before the repair
set eco_before [dict create]
foreach net [$eco_block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set eco_before [$net getName] [lsort $names]
}
set eco_masters [dict create]
foreach inst [$eco_block getInsts] {
    dict set eco_masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# The clock round (ECO_CLOCK) only buffers clock pins of slow slew
set eco_clock_round [expr {[info exists ::env(ECO_CLOCK)] && $::env(ECO_CLOCK)}]
if {$eco_clock_round && [info exists ::env(ECO_SRAM)] && $::env(ECO_SRAM)} {
    source $flow_scripts/sram_lines.tcl
} elseif {$eco_clock_round} {
    source $flow_scripts/clock_slew.tcl
    if {[info exists ::env(ECO_CLOCK_SPREAD_NS)] && $::env(ECO_CLOCK_SPREAD_NS) > 0} {
        source $flow_scripts/clock_balance.tcl
    }
} else {

    # Input ports that meet logic with no buffer or delay cell get a buffer
    # beside the pin, of eight times the smallest drive: the buffer drives the
    # routed wire to loads that can lie across the die, and in route-09 the
    # sg13g2_buf_2 of this step drove up to 686 fF (limit 600 fF) at scan_in
    # and a 2.73 ns slew at the reset synchronizers' bypass selects in shift.
    # Placement's buffer_ports skips inputs under case analysis, which left the
    # eight scan_in ports (held at 0 in func) straight on their first scan
    # flops in route-07.
    set eco_block [ord::get_db_block]
    set eco_dbu [$eco_block getDbUnitsPerMicron]
    set eco_port_buffers 0
    foreach port [get_ports -filter "direction == input"] {
        set name [get_full_name $port]
        if {$name in {clk_core clk_host clk_ring}} continue
        set db_net [[$eco_block findBTerm $name] getNet]
        if {$db_net eq "NULL"} continue
        set net [get_nets -quiet [$db_net getName]]
        if {$net eq ""} {
            set net [get_nets -quiet [string map {[ \\[ ] \\]} [$db_net getName]]]
        }
        if {$net eq ""} {
            error "eco: no timing net for port $name"
        }
        set bare 0
        set logic_loads {}
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[catch {get_cells -of_objects $load} cell] || $cell eq ""} continue
            set master [get_name [get_lib_cells -of_objects $cell]]
            if {$master eq "sg13g2_antennanp"} continue
            lappend logic_loads $load
            if {![string match "sg13g2_buf_*" $master] && ![string match "sg13g2_dlygate*" $master]} {
                set bare 1
            }
        }
        if {!$bare} continue
        set box [[$eco_block findBTerm $name] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $eco_dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $eco_dbu}]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $logic_loads -location [list $x $y] \
            -buffer_name eco_input_$eco_port_buffers -net_name eco_input_net_$eco_port_buffers
        incr eco_port_buffers
    }
    puts "eco: $eco_port_buffers input buffers"

    # Repeaters on long wires, in the repeat round only. They go in ahead of
    # the repair, which reads a resized driver's wire from its global route and
    # then takes such a wire for short (route-18's third round: -0.28 ns in the
    # repair against -1.19 ns once the nets were routed and extracted).
    if {[info exists ::env(ECO_REPEAT)] && $::env(ECO_REPEAT)} {
        source $flow_scripts/repeat.tcl
    }

    # Setup: the resizer's own moves first (ECO_REPAIR_SEQUENCE), then the
    # upsizing and driver buffers of size_eco.tcl, all judged with the extracted
    # parasitics. Of the resizer's moves, gate sizing, pin swaps and cloning
    # keep the routed nets and work from the SPEF; its buffer insertion and
    # buffer removal rebuild trees from global routes and stop on this routed
    # block with RSZ-0074, and with no SPEF read the command crashed (signal 11).
    # On route-12's final database, sizing, swaps and cloning took the slow
    # corner's worst slack from -0.939 to -0.650 ns in 81 s (runs/route-16.rst).
    # The shortcut round (ECO_ROUND=shortcut) only moves failing paths off
    # wandering buffer chains; sizing waits for the next round, which reads
    # the new extraction.
    # The skew round (ECO_ROUND=skew) only puts delay cells ahead of the clock pins
    # of failing endpoint registers (flow/skew.tcl).
    # Both are named by ECO_ROUND, since flow/settings.mk exports the
    # switches ECO_SHORTCUT and ECO_SKEW to every round.
    set eco_shortcut_round [expr {$stage eq "eco_shortcut"}]
    set eco_skew_round [expr {$stage eq "eco_skew"}]
    if {$eco_shortcut_round} {
        source $flow_scripts/shortcut.tcl
    }
    if {$eco_skew_round} {
        source $flow_scripts/skew.tcl
    }
    set eco_sizing [expr {!$eco_shortcut_round && !$eco_skew_round}]
    if {$eco_sizing && $::env(ECO_REPAIR_SEQUENCE) ne ""} {
        repair_timing -setup -setup_margin 0.02 -max_passes $::env(ECO_REPAIR_PASSES) \
            -sequence $::env(ECO_REPAIR_SEQUENCE)
        puts "eco: after repair_timing, worst setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"
    }
    if {$eco_sizing} {
        source $flow_scripts/size_eco.tcl
    }

    # Hold repair also covers scan shift: scan_en is left free, which opens the
    # scan data inputs and the gated scan outputs. The scan ports get the shift
    # mode's minimum delays of 0.0 ns against their chain's clock. The func SDC
    # holds scan_in at 0, so without its own delay the first flop of a chain
    # is never repaired (route-32's sign-off missed hold at scan_in[0] to
    # u_port/port_data[4] in shift by 0.040 ns).
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports {scan_in[*]}]
    set_input_delay  {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
    set_input_delay  {*}$host_outside -min 0.0 [get_ports {scan_in[6]}]
    set_input_delay  {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
    set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
    set_output_delay {*}$host_outside -min 0.0 [get_ports {scan_out[6]}]
    set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]
    repair_timing -hold -hold_margin 0.03
    set_case_analysis 0 [get_ports {scan_in[*]}]
    set_case_analysis 0 [get_ports scan_en]

    # Hold endpoints that repair leaves get a delay cell ahead of the pin, where
    # the setup slack through the pin covers the slow-corner delay of the cell
    set eco_pads 0
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} continue
        set setup_paths [find_timing_paths -to $pin -path_delay max]
        if {[llength $setup_paths] == 0 || [get_property [lindex $setup_paths 0] slack] < 1.5} continue
        set cell [expr {[get_property $path slack] < -0.25 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name eco_hold_$eco_pads -net_name eco_hold_net_$eco_pads
        incr eco_pads
    }
    puts "eco: $eco_pads delay cells at hold endpoints left by repair"
}

# The repair's buffers and delay cells ahead of SRAM pins make new nets, and
# each gets its antenna diode (flow/sram_diodes.tcl)
source $flow_scripts/sram_diodes.tcl
sram_diodes_ensure $stage

# New and resized cells are legalized around the others, which stay put
set eco_moved [dict create]
foreach inst [$eco_block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_masters $name] && [dict get $eco_masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        dict set eco_moved $name 1
    }
}
puts "eco: [dict size $eco_moved] new or resized cells"
detailed_placement
foreach inst [$eco_block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
sram_diodes_report $stage

# Wires of the nets whose pins changed or moved are taken off and routed again
set eco_changed 0
foreach net [$eco_block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set names {}
    set moved 0
    foreach iterm [$net getITerms] {
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $eco_moved [[$iterm getInst] getName]]} {
            set moved 1
        }
    }
    if {$moved || ![dict exists $eco_before $name] || [dict get $eco_before $name] ne [lsort $names]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr eco_changed
    }
}
puts "eco: $eco_changed nets to route again"

global_route -end_incremental -allow_congestion
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 20 -verbose 1

# Final views
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog $::env(FLOW_DIR)/final.v
write_verilog -include_pwr_gnd $::env(FLOW_DIR)/final_pg.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/final.spef
read_corner_spefs $::env(FLOW_DIR)/final.spef
puts "eco: after, worst hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
source $flow_scripts/timing_report.tcl
file rename -force $reports/place_timing.txt $reports/${stage}_timing.txt
file rename -force $reports/place_paths.txt $reports/${stage}_paths.txt
report_design_area > $reports/eco_area.txt
