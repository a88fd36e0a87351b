# ------------------------------------------------------------------------------
# repeat.tcl : repeaters on long wires of failing setup paths
# ------------------------------------------------------------------------------
# On route-18 the worst paths after the ECO rounds each crossed one wire of
# 0.7 to 0.8 pF, about 1.3 ns of wire delay, between a lane and a record
# register in the pockets behind the macro rows. Sizing and the driver
# buffers of size_eco.tcl leave such a wire as it is, since its delay is in
# the wire and not in the driver. A buffer halfway along it cuts that delay
# to about half. The resizer's own buffering stops on this routed block
# (RSZ-0074), so the buffers are put in by hand; eco.tcl then legalizes them
# and routes their nets again.

set repeat_limit $::env(ECO_REPEAT_NS)
set repeat_cell sg13g2_buf_8

# Collect first: PathEnd properties must not be read across other queries
set repeat_rows {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0] {
    set driver ""
    set driver_arrival 0.0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$driver ne "" && $arrival - $driver_arrival > $repeat_limit} {
            lappend repeat_rows [list $driver $pin [expr {$arrival - $driver_arrival}]]
        }
        set driver $pin
        set driver_arrival $arrival
    }
}

proc repeat_pin_location {pin} {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One buffer a load pin, halfway between driver and load
set repeat_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set repeat_done [dict create]
set repeat_count 0
foreach row [lsort -real -decreasing -index 2 $repeat_rows] {
    lassign $row driver load delay
    set load_name [get_full_name $load]
    if {[dict exists $repeat_done $load_name]} continue
    dict set repeat_done $load_name 1
    if {[get_property $driver direction] ne "output" || [get_property $load direction] ne "input"} continue
    if {[get_property $driver is_port] || [get_property $load is_port]} continue
    if {[[[sta::sta_to_db_pin $load] getNet] getSigType] eq "CLOCK"} continue
    lassign [repeat_pin_location $driver] x0 y0
    lassign [repeat_pin_location $load] x1 y1
    set x [expr {($x0 + $x1) / 2.0 / $repeat_dbu}]
    set y [expr {($y0 + $y1) / 2.0 / $repeat_dbu}]
    insert_buffer -buffer_cell $repeat_cell -load_pins [list $load] -location [list $x $y] \
        -buffer_name eco_repeat_$repeat_count -net_name eco_repeat_net_$repeat_count
    puts [format "repeat: %s -> %s, wire %.3f ns, buffer at %.1f %.1f" [get_full_name $driver] $load_name $delay $x $y]
    incr repeat_count
}
puts "repeat: $repeat_count buffers on wires over $repeat_limit ns"
