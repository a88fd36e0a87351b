# ------------------------------------------------------------------------------
# skew.tcl : later clocks for failing setup endpoints whose own paths have room
# ------------------------------------------------------------------------------
# Sourced by eco.tcl in the skew round (ECO_SKEW), between
# global_route -start_incremental and the legalization of new cells, with the
# extracted parasitics read.
#
# After route-24's shortcut round the failing endpoints are lane registers
# at the end of the decode loop. Many of them sit on early leaves of their
# lane's tree: lane 1's pass_events registers are clocked at 2.59 to 2.63 ns
# and missed by up to 0.31 ns, launched from ds[203] at 2.72 ns, while the
# paths that start at those same registers had 0.2 to 1.25 ns to spare. The
# tree builder ignores clock latencies set on pins, so each such register
# gets a delay cell of its own ahead of its clock pin.
#
# For each failing endpoint register, worst first, the cells below are
# tried from the shortest delay up. A cell stays where it raises the least of
# three slacks by ECO_SKEW_GAIN_NS or more: setup at the register's data pin,
# setup of the paths that start at the register (less ECO_SKEW_OUT_MARGIN_NS),
# and hold at its data pin (less the hold repair's margin of 0.03 ns); of
# the cells that do, the one with the highest such least slack stays.
# Every slack is read anew after each cell, so a register whose launch was
# made later by an earlier cell is judged with it. No clock pin is moved past
# the latest clk_core register clock arrival there was before the round, so
# the tree's insertion delay and skew do not grow.

set skew_cells {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set skew_gain [expr {[info exists ::env(ECO_SKEW_GAIN_NS)] ? $::env(ECO_SKEW_GAIN_NS) : 0.02}]
set skew_out_margin [expr {[info exists ::env(ECO_SKEW_OUT_MARGIN_NS)] ? $::env(ECO_SKEW_OUT_MARGIN_NS) : 0.05}]
set skew_hold_margin 0.03
set skew_dbu [$eco_block getDbUnitsPerMicron]

set skew_latest 0.0
foreach pin [get_pins -of_objects [all_registers -clock clk_core] -filter "is_clock == 1"] {
    set rise [get_property $pin arrival_max_rise]
    if {$rise eq "" || $rise < -1e6 || $rise > 1e6} continue
    set skew_latest [expr {max($skew_latest, $rise)}]
}
puts [format "skew: latest clk_core register clock arrival %.3f ns" $skew_latest]

# Collect first: PathEnd properties must not be read across other queries
set skew_endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    lappend skew_endpoints [get_full_name $pin]
}
puts "skew: [llength $skew_endpoints] failing endpoints"

proc skew_setup_to {pin} {
    set paths [find_timing_paths -to $pin -path_delay max]
    if {[llength $paths] == 0} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}
proc skew_hold_to {pin} {
    set paths [find_timing_paths -to $pin -path_delay min]
    if {[llength $paths] == 0} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}
proc skew_setup_from {pins} {
    set worst 1e9
    foreach pin $pins {
        set paths [find_timing_paths -from $pin -path_delay max]
        if {[llength $paths] > 0} {
            set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
        }
    }
    return $worst
}
# The least of the three slacks that a delay cell trades against each other
proc skew_score {d_pin out_pins} {
    set setup [skew_setup_to $d_pin]
    set out [expr {[skew_setup_from $out_pins] - $::skew_out_margin}]
    set hold [expr {[skew_hold_to $d_pin] - $::skew_hold_margin}]
    return [list [expr {min($setup, $out, $hold)}] $setup $out $hold]
}

set skew_count 0
set skew_tried 0
foreach name $skew_endpoints {
    set d_pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$d_pin eq ""} continue
    set cell [get_cells -of_objects $d_pin]
    set clk_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {[llength $clk_pin] != 1} continue
    set out_pins [get_pins -quiet -of_objects $cell -filter "direction == output"]
    set clk_iterm [sta::sta_to_db_pin $clk_pin]
    set old_net [$clk_iterm getNet]
    if {$old_net eq "NULL"} continue
    lassign [skew_score $d_pin $out_pins] score setup out hold
    if {$setup >= 0.0} continue
    set box [[$clk_iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $skew_dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $skew_dbu}]
    set best_cell ""
    set best_score [expr {$score + $skew_gain}]
    set best_row {}
    foreach skew_cell $skew_cells {
        incr skew_tried
        set buffer eco_skew_$skew_count
        insert_buffer -buffer_cell $skew_cell -load_pins [list $clk_pin] -location [list $x $y] \
            -buffer_name $buffer -net_name eco_skew_net_$skew_count
        set row [skew_score $d_pin $out_pins]
        set arrival [get_property $clk_pin arrival_max_rise]
        # Undo: the clock pin back on its leaf net, the cell and its net gone.
        # insert_buffer puts the cell in the register's module and numbers
        # its name, so the cell is found as the new net's driver.
        set new_net [$clk_iterm getNet]
        set new_inst ""
        foreach other [$new_net getITerms] {
            if {[$other isOutputSignal]} {
                set new_inst [$other getInst]
            }
        }
        if {$new_inst eq "" || [$new_inst getMaster] eq "NULL" || [[$new_inst getMaster] getName] ne $skew_cell} {
            error "skew: no $skew_cell found ahead of [get_full_name $clk_pin]"
        }
        $clk_iterm disconnect
        $clk_iterm connect $old_net
        foreach other [$new_inst getITerms] {
            if {[$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL"} {
                $other disconnect
            }
        }
        odb::dbInst_destroy $new_inst
        odb::dbNet_destroy $new_net
        if {$arrival > $skew_latest} break
        if {[lindex $row 0] >= $best_score} {
            set best_score [lindex $row 0]
            set best_cell $skew_cell
            set best_row $row
        }
        # A longer delay only lowers the slacks that bind once the data pin's
        # setup is met
        if {[lindex $row 1] >= 0.0} break
    }
    if {$best_cell eq ""} continue
    insert_buffer -buffer_cell $best_cell -load_pins [list $clk_pin] -location [list $x $y] \
        -buffer_name eco_skew_$skew_count -net_name eco_skew_net_$skew_count
    [$clk_iterm getNet] setSigType CLOCK
    puts [format "skew: %s %s, setup %.3f -> %.3f, from it %.3f -> %.3f, hold %.3f -> %.3f ns" \
        $name $best_cell $setup [lindex $best_row 1] [expr {$out + $skew_out_margin}] \
        [expr {[lindex $best_row 2] + $skew_out_margin}] [expr {$hold + $skew_hold_margin}] \
        [expr {[lindex $best_row 3] + $skew_hold_margin}]]
    incr skew_count
}
puts "skew: $skew_count delay cells on clock pins, $skew_tried tried"
