# ------------------------------------------------------------------------------
# clock_slew.tcl : buffers for clock pins at the end of long branches
# ------------------------------------------------------------------------------
# On route-18 one scheduler register sat 490 um from the rest of its leaf
# net's loads, behind a mid-tree buffer, and its clock pin saw 176 ps at the
# typical corner against the 150 ps limit. A buffer halfway along that wire,
# driving the pin alone, sharpens the edge there.

set clock_slew_limit $::env(ECO_CLOCK_SLEW_NS)
set clock_slew_cell sg13g2_buf_8
set clock_slew_dbu [$eco_block getDbUnitsPerMicron]

set clock_slew_pins {}
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $clock_slew_limit} continue
    lappend clock_slew_pins [list $pin $slew]

}

set clock_slew_count 0
foreach row $clock_slew_pins {
    lassign $row pin slew
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver $other
        }
    }
    if {$driver eq ""} continue
    set box0 [[$driver getInst] getBBox]
    set box1 [[$iterm getInst] getBBox]
    set x [expr {([$box0 xMin] + [$box0 xMax] + [$box1 xMin] + [$box1 xMax]) / 4.0 / $clock_slew_dbu}]
    set y [expr {([$box0 yMin] + [$box0 yMax] + [$box1 yMin] + [$box1 yMax]) / 4.0 / $clock_slew_dbu}]
    insert_buffer -buffer_cell $clock_slew_cell -load_pins [list $pin] -location [list $x $y] \
        -buffer_name eco_clock_$clock_slew_count -net_name eco_clock_net_$clock_slew_count
    [$iterm getNet] setSigType CLOCK
    puts [format "clock_slew: %s at %.3f ns, buffer at %.1f %.1f" [get_full_name $pin] $slew $x $y]
    incr clock_slew_count
}
puts "clock_slew: $clock_slew_count buffers for clock pins over $clock_slew_limit ns"
