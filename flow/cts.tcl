# ------------------------------------------------------------------------------
# cts.tcl : clk_core trunk, branch trees, balance, timing repair
# ------------------------------------------------------------------------------
set input_db $::env(FLOW_DIR)/place.odb
source [file dirname [info script]]/setup.tcl
set flow_scripts [file dirname [info script]]
set reports $::env(FLOW_DIR)/reports
set stage cts
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_sdc $::env(SDC_FUNC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# Clock wires keep the platform's estimate, which is the one the clock
# checks read, so the branches are balanced on the figures they are judged by
set_wire_rc -signal -layer Metal3

# ------------------------------------------------------------------------------
# Clock cells and nets
# ------------------------------------------------------------------------------
proc clock_cell {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc move_pins {pins net} {
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
}

# A straight line of sg13g2_buf_16 from (x0, y0) to (x1, y1), one at each
# end and the rest evenly between; returns the net of the last one
proc buffer_line {name source x0 y0 x1 y1} {
    global line_spacing
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set segments [expr {max(1, int(ceil(double($length) / $line_spacing)))}]
    set net $source
    for {set k 0} {$k <= $segments} {incr k} {
        set x [expr {$x0 + ($x1 - $x0) * $k / double($segments)}]
        set y [expr {$y0 + ($y1 - $y0) * $k / double($segments)}]
        set inst [clock_cell ${name}_buffer_$k sg13g2_buf_16 $x $y]
        [$inst findITerm A] connect $net
        set net [clock_net ${name}_$k]
        [$inst findITerm X] connect $net
    }
    return $net
}

# A delay cell between a driver and its loads, placed at the driver
proc delay_after {driver master} {
    global delay_count
    set name clock_delay_[incr delay_count]
    set net [$driver getNet]
    set origin [[$driver getInst] getLocation]
    set inst [clock_cell $name $master {*}$origin]
    set head [clock_net $name]
    $driver disconnect
    $driver connect $head
    [$inst findITerm A] connect $head
    [$inst findITerm X] connect $net
}
set delay_count 0

# The largest delay cell that does not overshoot a shortfall, in ns at the
# slow corner with a buffer load
proc delay_cell {shortfall} {
    foreach {master delay} {sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd1_1 0.29 sg13g2_buf_2 0.14} {
        if {$delay <= $shortfall + 0.04} {
            return $master
        }
    }
    return ""
}

# Latest and earliest late-corner arrival over a set of clock pins. The
# early figures of the same corner follow from the 5% derates.
proc arrival_window {pins} {
    set early 1e9
    set late 0.0
    foreach pin $pins {
        set rise [get_property $pin arrival_max_rise]
        set fall [get_property $pin arrival_max_fall]
        set early [expr {min($early, $rise, $fall)}]
        set late [expr {max($late, $rise, $fall)}]
    }
    return [list $early $late]
}

proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set core [$block getCoreArea]
set line_spacing [expr {400 * $dbu}]

# ------------------------------------------------------------------------------
# Regional gates at tap T
# ------------------------------------------------------------------------------
set tap_x [expr {round($::env(TAP_X) * $dbu)}]
set tap_y [expr {round($::env(TAP_Y) * $dbu)}]
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $inst
    }
}
if {[llength $gates] != 6} {
    error "expected six regional clock gates, found [llength $gates]"
}
set step 0
foreach gate $gates {
    $gate setLocation [expr {$tap_x + ($step - 3) * 10 * $dbu}] $tap_y
    $gate setPlacementStatus PLACED
    incr step
}

# ------------------------------------------------------------------------------
# clk_core trunk
# ------------------------------------------------------------------------------
# The trunk runs straight from the pin to tap T, so its length is the
# Manhattan distance and its buffers stand about 400 um apart. The last
# one drives only the six gate clock pins and the ungated root.
set port [$block findBTerm clk_core]
set port_net [$port getNet]
set port_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set pin_x [expr {min(max([$port_box xMin], [$core xMin] + 5 * $dbu), [$core xMax] - 20 * $dbu)}]
set pin_y [expr {min(max([$port_box yMin], [$core yMin] + 5 * $dbu), [$core yMax] - 10 * $dbu)}]
set core_loads [$port_net getITerms]
foreach pin $core_loads {
    $pin disconnect
}
set tap_net [buffer_line clk_core_trunk $port_net $pin_x $pin_y $tap_x [expr {$tap_y + 8 * $dbu}]]

set free_root [clock_cell clk_core_free_root sg13g2_buf_16 $tap_x [expr {$tap_y - 8 * $dbu}]]
[$free_root findITerm A] connect $tap_net
set free_net [clock_net clk_core_free]
[$free_root findITerm X] connect $free_net
foreach pin $core_loads {
    if {[[[$pin getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        $pin connect $tap_net
    } else {
        $pin connect $free_net
    }
}

# ------------------------------------------------------------------------------
# Branches
# ------------------------------------------------------------------------------
# Each branch of clk_core is named by the net that its driver feeds: a gate
# output or the ungated root. SRAM clock pins leave their branch here and
# get a line of their own after the trees, so that they can be timed at
# the early end of the window.
set branches [dict create [$free_net getName] [$free_root findITerm X]]
foreach gate $gates {
    set output [$gate findITerm GCLK]
    dict set branches [[$output getNet] getName] $output
}
set sinks {}
set sram_pins {}
foreach {name driver} $branches {
    set net [$driver getNet]
    dict set sram_pins $name {}
    foreach pin [$net getITerms] {
        if {$pin eq $driver} continue
        if {[[[$pin getInst] getMaster] isBlock]} {
            dict lappend sram_pins $name $pin
            $pin disconnect
        } else {
            dict lappend sinks $name [sta_pin $pin]
        }
    }
}

detailed_placement
foreach inst [concat $gates [list $free_root]] {
    $inst setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
    if {[string match clk_core_trunk_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# Listing the nets keeps the trunk as built; each branch and the two other
# clocks get a tree of their own. The kit's fanout limit of 8 binds the
# leaves, and buffers 400 um apart halve the depth of the long branches.
set tree_nets [dict keys $branches]
foreach clock {clk_host clk_ring} {
    lappend tree_nets [[[$block findBTerm $clock] getNet] getName]
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 400 -apply_ndr none
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Branch balance
# ------------------------------------------------------------------------------
# The branches differ in reach and in the gate's delay, so the early ones
# get delay cells between their driver and their tree until the latest
# sinks of every branch arrive together.
for {set round 0} {$round < 8} {incr round} {
    set latest 0.0
    foreach name [dict keys $branches] {
        lassign [arrival_window [dict get $sinks $name]] early late
        dict set windows $name [list $early $late]
        set latest [expr {max($latest, $late)}]
    }
    set added 0
    foreach name [dict keys $branches] {
        set late [lindex [dict get $windows $name] 1]
        set master [delay_cell [expr {$latest - $late}]]
        if {$master ne ""} {
            delay_after [dict get $branches $name] $master
            incr added
        }
    }
    puts [format "balance round %d: latest %.3f ns, %d delay cells" $round $latest $added]
    if {!$added} break
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# SRAM clock lines
# ------------------------------------------------------------------------------
# Each branch's SRAM clock pins hang on a buffer line from the branch
# driver, ahead of the branch's delay cells, and are then delayed to the
# earliest flop arrival of clk_core. An early SRAM clock gives its read
# data (6.56 ns clock to DOUT) the most time and helps hold at its inputs.
set earliest 1e9
foreach name [dict keys $branches] {
    set earliest [expr {min($earliest, [lindex [arrival_window [dict get $sinks $name]] 0])}]
}
set sram_lines {}
foreach {name driver} $branches {
    set pins [dict get $sram_pins $name]
    if {![llength $pins]} continue
    set x 0
    set y 0
    foreach pin $pins {
        lassign [$pin getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / double([llength $pins])}]
        set y [expr {$y + $pin_y / double([llength $pins])}]
    }
    set origin [[$driver getInst] getLocation]
    set label [string map {\\ {} \[ _ \] {}} $name]_sram
    set net [buffer_line $label [$driver getNet] {*}$origin $x [expr {$y + ($y > $tap_y ? -12 : 8) * $dbu}]]
    move_pins $pins $net
    dict set sram_lines $label [list [[$block findInst ${label}_buffer_0] findITerm X] [lmap pin $pins {sta_pin $pin}]]
}
estimate_parasitics -placement
for {set round 0} {$round < 8} {incr round} {
    set added 0
    foreach {label line} $sram_lines {
        lassign $line driver pins
        set early [lindex [arrival_window $pins] 0]
        set master [delay_cell [expr {$earliest - $early + 0.08}]]
        if {$master ne ""} {
            delay_after $driver $master
            incr added
        }
    }
    if {!$added} break
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# Arrivals by branch
set table [open $reports/cts_branches.txt w]
puts $table [format "%-24s %6s %10s %10s" branch sinks early_ns late_ns]
foreach name [dict keys $branches] {
    lassign [arrival_window [dict get $sinks $name]] early late
    puts $table [format "%-24s %6d %10.3f %10.3f" $name [llength [dict get $sinks $name]] $early $late]
}
foreach {label line} $sram_lines {
    lassign [arrival_window [lindex $line 1]] early late
    puts $table [format "%-24s %6d %10.3f %10.3f" $label [llength [lindex $line 1]] $early $late]
}
foreach gate $gates {
    set pin [sta_pin [$gate findITerm CLK]]
    lassign [arrival_window [list $pin]] early late
    puts $table [format "%-24s %6d %10.3f %10.3f" [get_full_name $pin] 1 $early $late]
}
close $table
puts [exec cat $reports/cts_branches.txt]

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
repair_design
# Setup repair is skipped while the decode loop misses the period by far
# more than repair can recover (REPAIR_SETUP in flow/settings.mk)
if {$::env(REPAIR_SETUP)} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10
}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 30
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
source $flow_scripts/timing_report.tcl
report_clock_skew > $reports/cts_skew.txt
report_design_area > $reports/cts_area.txt
write_db $::env(FLOW_DIR)/cts.odb
