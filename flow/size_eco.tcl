# ------------------------------------------------------------------------------
# size_eco.tcl : setup repair on the routed block, judged with its extracted
# parasitics
# ------------------------------------------------------------------------------
# Sourced by eco.tcl between global_route -start_incremental and the
# legalization of new and resized cells, with the corner SPEFs read.
#
# The resizer's repair_design and repair_timing estimate the wires they work
# on and, on a routed block without global routes, fall back to wire load
# models (EST-0027): they do not see the routed loads, and repair_timing
# with a SPEF read crashed here on route-06. This stage works on the
# extracted parasitics instead. For each failing endpoint, worst first, it
# takes the worst stage of the worst path (cell delay plus the wire after
# it) and
#   - gives the driver the next larger drive of the same function, keeping
#     it only where the endpoint's slack improves, since the routed net's
#     parasitics stay annotated and the timer sees the true effect; or,
#   - where no larger drive exists and the stage takes more than
#     ECO_BUFFER_STAGE_NS, puts a buffer beside the driver to drive the
#     routed net. The new nets carry no parasitics until the stage's
#     extraction, so these are decided by the rule, not by the timer.
# One change per endpoint and per instance in each pass, worst endpoints
# first, for at most ECO_SIZE_PASSES passes or ECO_SIZE_MINUTES minutes.

set eco_size_passes [expr {[info exists ::env(ECO_SIZE_PASSES)] ? $::env(ECO_SIZE_PASSES) : 8}]
set eco_size_minutes [expr {[info exists ::env(ECO_SIZE_MINUTES)] ? $::env(ECO_SIZE_MINUTES) : 15}]
set eco_buffer_stage 0.5
set eco_buffer_cell sg13g2_buf_8

# Next larger drive of the same function that is not dont-use, or ""
array set eco_upsize_cache {}
proc eco_upsize {master} {
    if {[info exists ::eco_upsize_cache($master)]} {
        return $::eco_upsize_cache($master)
    }
    set result ""
    if {[regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base drive]} {
        set best 0
        foreach cell [get_lib_cells */${base}_*] {
            set name [get_name $cell]
            if {![regexp "^${base}_(\[0-9\]+)\$" $name -> d]} continue
            if {$name in $::env(DONT_USE_CELLS)} continue
            if {$d > $drive && ($best == 0 || $d < $best)} {
                set best $d
                set result $name
            }
        }
    }
    set ::eco_upsize_cache($master) $result
    return $result
}

proc eco_endpoint_slack {pin} {
    set paths [find_timing_paths -to $pin -path_delay max]
    if {[llength $paths] == 0} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

proc eco_worst_setup {} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1]
    set worst 1e9
    foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

set eco_block [ord::get_db_block]
set eco_t0 [clock seconds]
set eco_fixed [dict create]
set eco_sized 0
set eco_reverted 0
set eco_buffered 0
set eco_skipped_clock 0
# ------------------------------------------------------------------------------
# Slew and load: drivers of the nets that break a slew or capacitance limit
# with the extracted parasitics get a drive at least four times larger, or
# the largest there is; a driver without a larger drive gets a buffer
# beside it. The ECO's repair_design is not used: on route-07 it worked from
# wire load models, split high-fanout nets with the smallest buffers and
# left them driving routed wires of up to 0.45 pF (2 ns a stage).
# ------------------------------------------------------------------------------
# Both modes are read: in func the scan inputs, scan_en and test_mode are
# constant and their nets go unchecked, while shift drives them (route-09's
# third round left scan_in and test_mode nets over their limits in shift).
# ECO_DRV_MARGIN above 1 scales the slow corner's extracted capacitance for
# this pass, so that drivers just under a limit in the flow's extraction are
# taken too: on route-10 one buffer read under 300 fF here and 307.8 fF in
# the sign-off's own extraction.
set eco_drv_margin [expr {[info exists ::env(ECO_DRV_MARGIN)] ? $::env(ECO_DRV_MARGIN) : 1.0}]
if {$eco_drv_margin != 1.0} {
    set eco_spef $::env(FLOW_DIR)/final.spef
    set eco_margin_spef [file rootname $eco_spef]_drv.spef
    set in [open $eco_spef r]
    set out [open $eco_margin_spef w]
    set found 0
    while {[gets $in line] >= 0} {
        if {[string match {\*C_UNIT 1 PF*} $line]} {
            puts $out "*C_UNIT [expr {[dict get $rc_scale slow] * $eco_drv_margin}] PF"
            set found 1
            break
        }
        puts $out $line
    }
    if {!$found} {
        error "size_eco: no '*C_UNIT 1 PF' line in $eco_spef"
    }
    fcopy $in $out
    close $in
    close $out
    read_spef -corner slow $eco_margin_spef
}
set eco_drv_file $::env(FLOW_DIR)/reports/eco_drv_before.rpt
report_check_types -max_slew -max_capacitance -violators > $eco_drv_file
set eco_drv_shift_file $::env(FLOW_DIR)/reports/eco_drv_before_shift.rpt
unset_case_analysis [get_ports {scan_in[*]}]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
report_check_types -max_slew -max_capacitance -violators > $eco_drv_shift_file
set_case_analysis 0 [get_ports {scan_in[*]}]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
if {$eco_drv_margin != 1.0} {
    read_spef -corner slow [file rootname $eco_spef]_slow.spef
}
set eco_drv_pins {}
foreach eco_file [list $eco_drv_file $eco_drv_shift_file] {
    set fh [open $eco_file r]
    while {[gets $fh line] >= 0} {
        if {[string match "*(VIOLATED)*" $line]} {
            lappend eco_drv_pins [lindex $line 0]
        }
    }
    close $fh
}
set eco_drv_drivers [dict create]
set eco_drv_missing 0
foreach name [lsort -unique $eco_drv_pins] {
    # Names from the report hold bus and generate brackets, which the
    # object queries read as patterns unless escaped
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq "" && [string first / $name] > 0} {
        # A bus pin of a macro: find the instance, then the pin by name
        set cell [get_cells -quiet [string map {[ \\[ ] \\]} [string range $name 0 [expr {[string last / $name] - 1}]]]]
        if {$cell ne ""} {
            foreach candidate [get_pins -of_objects $cell] {
                if {[get_full_name $candidate] eq $name} {
                    set pin $candidate
                    break
                }
            }
        }
    }
    if {$pin eq ""} {
        set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin eq ""} {
        incr eco_drv_missing
        puts "size_eco: not found: $name"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    # One entry a driver pin: a macro can drive several nets over their
    # limits (route-24s: five SRAM outputs of one macro, of which only the
    # last got its buffer while the entries were kept by instance)
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set eco_drv_drivers [get_full_name $driver] [list [get_cells -of_objects $driver] $net]
    }
}
if {$eco_drv_missing > 0} {
    error "size_eco: $eco_drv_missing pins of the slew and load report not found"
}
set eco_drv_sized 0
set eco_drv_buffered 0
set eco_drv_index 0
dict for {driver_name item} $eco_drv_drivers {
    lassign $item inst net
    set db_inst [sta::sta_to_db_inst $inst]
    if {[[$db_inst getMaster] isBlock]} {
        # A macro output over its load limit gets a buffer at the pin, which
        # then drives the net (route-20: an antenna diode took an SRAM output
        # to 66.2 fF against 64 fF, and the macro cannot be sized)
        set db_net [sta::sta_to_db_net $net]
        set pin_box ""
        foreach iterm [$db_net getITerms] {
            if {[$iterm getInst] eq $db_inst && [$iterm isOutputSignal]} {
                set pin_box [$iterm getBBox]
            }
        }
        if {$pin_box eq ""} {
            error "size_eco: no output pin of [$db_inst getName] on [$db_net getName]"
        }
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location [list $x $y] \
            -buffer_name eco_drv_$eco_drv_index -net_name eco_drv_net_$eco_drv_index
        incr eco_drv_index
        incr eco_drv_buffered
        continue
    }
    set master [[$db_inst getMaster] getName]
    if {[string match "*slgcp*" $master]} continue
    # Clock nets stay as the clock stage built them
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base drive]} continue
    set target ""
    set next [eco_upsize $master]
    while {$next ne ""} {
        set target $next
        regexp {_([0-9]+)$} $next -> d
        if {$d >= 4 * $drive} break
        set next [eco_upsize $next]
    }
    if {$target ne ""} {
        replace_cell $inst $target
        incr eco_drv_sized
    } else {
        set box [$db_inst getBBox]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location [list $x $y] \
            -buffer_name eco_drv_$eco_drv_index -net_name eco_drv_net_$eco_drv_index
        incr eco_drv_index
        incr eco_drv_buffered
    }
}
puts "size_eco: [llength [lsort -unique $eco_drv_pins]] pins over slew or load, $eco_drv_sized drivers sized up, $eco_drv_buffered buffered"

puts "size_eco: before, worst setup [format %.3f [eco_worst_setup]] ns"
for {set pass 1} {$pass <= $eco_size_passes} {incr pass} {
    set ends {}
    foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.0] {
        lappend ends [list [get_property $path slack] [get_property $path endpoint]]
    }
    set ends [lsort -real -index 0 $ends]
    set touched [dict create]
    set changes 0
    foreach item $ends {
        if {[clock seconds] - $eco_t0 > 60 * $eco_size_minutes} break
        set end_pin [lindex $item 1]
        set paths [find_timing_paths -to $end_pin -path_delay max]
        if {[llength $paths] == 0} continue
        set path [lindex $paths 0]
        set slack0 [get_property $path slack]
        if {$slack0 >= 0} continue

        # Stages: driver output pins with the delay from the previous pin
        # on the path and the wire delay to the next, longest first
        set points [get_property $path points]
        set eco_stages {}
        for {set i 1} {$i < [llength $points] - 1} {incr i} {
            set pin [get_property [lindex $points $i] pin]
            if {[get_property $pin direction] ne "output"} continue
            set before [get_property [lindex $points [expr {$i - 1}]] arrival]
            set after [get_property [lindex $points [expr {$i + 1}]] arrival]
            set inst [get_cells -of_objects $pin]
            lappend eco_stages [list [expr {$after - $before}] [get_full_name $inst] $inst [get_nets -of_objects $pin]]
        }
        set trials 0
        foreach eco_item [lsort -real -decreasing -index 0 $eco_stages] {
            lassign $eco_item delay inst_name inst net
            if {$trials >= 3 || $delay < 0.1} break
            if {[dict exists $touched $inst_name] || [dict exists $eco_fixed $inst_name]} continue
            # The ECO's own buffers are judged only after extraction
            if {[string match "*eco_drive_*" $inst_name] || [string match "*eco_drv_*" $inst_name]} continue
            set db_inst [sta::sta_to_db_inst $inst]
            if {[[$db_inst getMaster] isBlock]} continue
            if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
            # The regional clock gates stay as built
            set master [[$db_inst getMaster] getName]
            if {[string match "*slgcp*" $master]} continue
            set bigger [eco_upsize $master]
            if {$bigger ne ""} {
                dict set touched $inst_name 1
                incr trials
                replace_cell $inst $bigger
                set slack1 [eco_endpoint_slack $end_pin]
                if {$slack1 > $slack0 + 0.002} {
                    incr eco_sized
                    incr changes
                    break
                }
                replace_cell $inst $master
                incr eco_reverted
            } elseif {$delay > $eco_buffer_stage} {
                # Once per driver: the driver's net keeps its extracted
                # parasitics and the buffer's new net has none, so the
                # timer cannot judge the buffer until extraction
                dict set touched $inst_name 1
                dict set eco_fixed $inst_name 1
                set box [$db_inst getBBox]
                set dbu [$eco_block getDbUnitsPerMicron]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                insert_buffer -buffer_cell $eco_buffer_cell -net $net -location [list $x $y] \
                    -buffer_name eco_drive_$eco_buffered -net_name eco_drive_net_$eco_buffered
                incr eco_buffered
                incr changes
                break
            }
        }
    }
    puts "size_eco: pass $pass, [llength $ends] failing endpoints, $changes changes, worst setup [format %.3f [eco_worst_setup]] ns, [expr {[clock seconds] - $eco_t0}] s"
    if {$changes == 0 || [clock seconds] - $eco_t0 > 60 * $eco_size_minutes} break
}
puts "size_eco: $eco_sized cells upsized, $eco_reverted trials undone, $eco_buffered driver buffers, [expr {[clock seconds] - $eco_t0}] s"
