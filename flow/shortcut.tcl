# ------------------------------------------------------------------------------
# shortcut.tcl : failing setup paths taken off buffer chains that wander
# ------------------------------------------------------------------------------
# Sourced by eco.tcl in the shortcut round (ECO_SHORTCUT), between
# global_route -start_incremental and the legalization of new cells.
#
# On route-24's final database the worst path (lane 3's record count into
# the results unit's low_hold, -0.794 ns) ran through five chains of
# buffers between its gates, each a detour: 10,200 um of wire along the
# buffers against 2,900 um between the gates they join (for one chain,
# 2,319 um between two gates 383 um apart). The buffers were put on nets of
# earlier placements, and the repeat round then put a repeater halfway along
# such a detour. Sizing leaves a detour as it is.
#
# A buffer passes its input's value, so every net of a chain carries the
# chain driver's value. For each failing path, worst first, and each chain of
# non-inverting buffers (sg13g2_buf_*) between two other cells on it, the
# path's load pin at the chain's end is moved to the net of the chain that
# gives the shortest way: along the chain to that net's driver, then
# straight to the load. The move is made only where it saves more than
# ECO_SHORTCUT_UM of that way, and for at most ECO_SHORTCUT_LOADS load pins
# a net. The moved pins of a net get a new sg13g2_buf_8 beside the net's
# driver, which then drives the straight wire: moved onto the drivers
# themselves (a first try on route-24), gates of the smallest drives took
# wires of up to 0.33 pF and the worst path fell from -0.794 to -3.19 ns.
# Buffers that are left with no load are taken out, and eco.tcl routes
# every net whose pins changed again. The next round sizes the drivers
# against the new extraction.

set shortcut_min_um [expr {[info exists ::env(ECO_SHORTCUT_UM)] ? $::env(ECO_SHORTCUT_UM) : 300}]
set shortcut_max_loads [expr {[info exists ::env(ECO_SHORTCUT_LOADS)] ? $::env(ECO_SHORTCUT_LOADS) : 4}]
set shortcut_cell sg13g2_buf_8
set shortcut_block [ord::get_db_block]
set shortcut_dbu [$shortcut_block getDbUnitsPerMicron]

proc shortcut_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::shortcut_dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::shortcut_dbu}]]
}
# Where a pin stands: its cell's centre, or the pin itself on a macro
proc shortcut_at {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::shortcut_dbu}] \
                     [expr {([$box yMin] + [$box yMax]) / 2.0 / $::shortcut_dbu}]]
    }
    return [shortcut_center $inst]
}
proc shortcut_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc shortcut_is_buffer {inst} {
    return [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
}

# Collect first: PathEnd properties must not be read across other queries.
# Each path becomes the list of its data pins as odb iterms.
set shortcut_paths {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0] {
    set iterms {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            lappend iterms ""
            continue
        }
        lappend iterms [list [sta::sta_to_db_pin $pin] $pin]
    }
    lappend shortcut_paths $iterms
}
puts "shortcut: [llength $shortcut_paths] failing endpoints"

# Chains: a driver output pin, the buffers after it, and the load input pin
set shortcut_moves {}
set shortcut_seen [dict create]
foreach iterms $shortcut_paths {
    set driver ""
    set buffers {}
    foreach entry $iterms {
        lassign $entry iterm sta_pin
        if {$iterm eq ""} {
            set driver ""
            set buffers {}
            continue
        }
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            if {[shortcut_is_buffer $inst] && $driver ne ""} {
                lappend buffers $iterm
            } else {
                set driver $iterm
                set buffers {}
            }
            continue
        }
        # An input pin: the end of a chain unless it enters a buffer
        if {[shortcut_is_buffer $inst] && $driver ne ""} continue
        if {$driver ne "" && [llength $buffers] > 0} {
            set load_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {![dict exists $shortcut_seen $load_name]} {
                dict set shortcut_seen $load_name 1
                set load_at [shortcut_at $iterm]
                # Way to the load from each net of the chain: along the chain
                # to the net's driver, then straight
                set sources [concat [list $driver] $buffers]
                set along 0.0
                set previous [shortcut_at $driver]
                set best_way 1e12
                set best_source ""
                set ways {}
                foreach source $sources {
                    set at [shortcut_at $source]
                    set along [expr {$along + [shortcut_distance $previous $at]}]
                    set previous $at
                    set way [expr {$along + [shortcut_distance $at $load_at]}]
                    lappend ways $way
                    if {$way < $best_way} {
                        set best_way $way
                        set best_source $source
                    }
                }
                set current_way [lindex $ways end]
                set current_source [lindex $sources end]
                if {$best_source ne $current_source && $current_way - $best_way > $shortcut_min_um} {
                    lappend shortcut_moves [list $iterm $sta_pin [$best_source getNet] $best_source $current_way $best_way]
                }
            }
        }
        set driver ""
        set buffers {}
    }
}

# The moves: the load pins go to the source net, worst first and at most
# ECO_SHORTCUT_LOADS a net, then one new buffer beside the source's driver
# takes them over
set shortcut_count 0
set shortcut_saved 0.0
set shortcut_buffers [dict create]
set shortcut_groups [dict create]
foreach move $shortcut_moves {
    lassign $move iterm sta_pin net source current_way best_way
    set old_net [$iterm getNet]
    if {$old_net eq "NULL" || $net eq "NULL" || [$old_net getName] eq [$net getName]} continue
    if {[$net getSigType] eq "CLOCK" || [$old_net getSigType] eq "CLOCK"} continue
    set key [$net getName]
    if {[dict exists $shortcut_groups $key] && [llength [dict get $shortcut_groups $key pins]] >= $shortcut_max_loads} continue
    set old_driver ""
    foreach other [$old_net getITerms] {
        if {[$other isOutputSignal]} {
            set old_driver [$other getInst]
        }
    }
    $iterm disconnect
    $iterm connect $net
    if {![dict exists $shortcut_groups $key]} {
        # Beside the driver: at its pin where it is a macro, whose centre
        # can lie hundreds of um from the pin (route-24s: new buffers at an
        # SRAM's centre left five of its outputs at up to 141 fF against 64)
        dict set shortcut_groups $key at [shortcut_at $source]
        dict set shortcut_groups $key pins {}
    }
    set group_pins [dict get $shortcut_groups $key pins]
    lappend group_pins $sta_pin
    dict set shortcut_groups $key pins $group_pins
    puts [format "shortcut: %s/%s from %s to %s, %.0f um for %.0f um" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$old_net getName] [$net getName] $best_way $current_way]
    incr shortcut_count
    set shortcut_saved [expr {$shortcut_saved + $current_way - $best_way}]
    if {$old_driver ne "" && [shortcut_is_buffer $old_driver]} {
        dict set shortcut_buffers [$old_driver getName] 1
    }
}
set shortcut_new 0
dict for {key group} $shortcut_groups {
    set pins [dict get $group pins]
    if {[llength $pins] == 0} continue
    insert_buffer -buffer_cell $shortcut_cell -load_pins $pins -location [dict get $group at] \
        -buffer_name eco_shortcut_$shortcut_new -net_name eco_shortcut_net_$shortcut_new
    incr shortcut_new
}

# Buffers left with no load go, and so do buffers that only fed them
set shortcut_removed 0
set shortcut_changed 1
while {$shortcut_changed} {
    set shortcut_changed 0
    foreach name [dict keys $shortcut_buffers] {
        set inst [$shortcut_block findInst $name]
        if {$inst eq "NULL"} continue
        set out_net ""
        set in_net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} {
                set out_net [$iterm getNet]
            } elseif {[$iterm isInputSignal]} {
                set in_net [$iterm getNet]
            }
        }
        if {$out_net eq "" || $out_net eq "NULL"} continue
        set loads 0
        foreach iterm [$out_net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        incr loads [llength [$out_net getBTerms]]
        if {$loads > 0} continue
        dict unset shortcut_buffers $name
        if {$in_net ne "" && $in_net ne "NULL"} {
            foreach other [$in_net getITerms] {
                if {[$other isOutputSignal] && [shortcut_is_buffer [$other getInst]]} {
                    dict set shortcut_buffers [[$other getInst] getName] 1
                }
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        incr shortcut_removed
        set shortcut_changed 1
    }
}
puts [format "shortcut: %d load pins moved, %.0f um of way saved, %d new buffers, %d buffers removed" \
    $shortcut_count $shortcut_saved $shortcut_new $shortcut_removed]
