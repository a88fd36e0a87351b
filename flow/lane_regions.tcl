# ------------------------------------------------------------------------------
# lane_regions.tcl : placement regions that hold each lane's cells together
# ------------------------------------------------------------------------------
# Without them global placement stretches each lane between its buffer SRAM
# and the results FIFO across the whole die (route-12: lane 0's decoder
# registers span 1.76 mm in x), and the decode loop's nets run a millimetre
# or more. The regions hold only global placement: they are removed before
# repair and legalization, so that repair and clock buffers, which join no
# group, are placed where their nets need them.
#
# LANE_REGIONS: entries separated by ';', each 'LANE: x0 y0 x1 y1 [x0 y0 x1
# y1 ...]' in microns. An empty setting creates no region.
#
# LANE_PLACEMENT says how the boxes are used. 'region': each lane's cells
# form a group in a region of those boxes for the placer. 'seed': no region;
# each lane's cells start from random points in the first box of their lane,
# and the placer goes on from there without its own initial placement.

# Parse the setting into a dict LANE -> list of boxes {x0 y0 x1 y1}
proc lane_regions_parse {spec} {
    set result [dict create]
    foreach entry [split $spec ";"] {
        set entry [string trim $entry]
        if {$entry eq ""} continue
        if {![regexp {^(\d+)\s*:\s*(.*)$} $entry -> lane boxes]} {
            error "lane_regions: cannot parse '$entry'"
        }
        if {[llength $boxes] == 0 || [llength $boxes] % 4 != 0} {
            error "lane_regions: lane $lane needs four numbers a box, got '$boxes'"
        }
        set list {}
        foreach {x0 y0 x1 y1} $boxes { lappend list [list $x0 $y0 $x1 $y1] }
        dict set result $lane $list
    }
    return $result
}

# Start each lane's cells from random points in the lane's first box
proc lane_seed {spec} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set lanes [lane_regions_parse $spec]
    if {[dict size $lanes] == 0} { error "lane_seed: no lane box given" }
    expr {srand(1)}
    set count [dict create]
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
        if {![regexp {^g_lane\\\[(\d+)\\\]\.} [$inst getName] -> lane]} continue
        if {![dict exists $lanes $lane]} continue
        lassign [lindex [dict get $lanes $lane] 0] x0 y0 x1 y1
        set x [expr {round(($x0 + rand() * ($x1 - $x0)) * $dbu)}]
        set y [expr {round(($y0 + rand() * ($y1 - $y0)) * $dbu)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict incr count $lane
    }
    dict for {lane n} $count { puts "lane_seed: lane $lane, $n cells seeded" }
}

proc lane_regions_create {spec} {
    set block [ord::get_db_block]
    set ::lane_region_names {}
    if {[string trim $spec] eq ""} {
        puts "lane_regions: none"
        return
    }
    set dbu [$block getDbUnitsPerMicron]
    foreach entry [split $spec ";"] {
        set entry [string trim $entry]
        if {$entry eq ""} continue
        if {![regexp {^(\d+)\s*:\s*(.*)$} $entry -> lane boxes]} {
            error "lane_regions: cannot parse '$entry'"
        }
        if {[llength $boxes] == 0 || [llength $boxes] % 4 != 0} {
            error "lane_regions: lane $lane needs four numbers a box, got '$boxes'"
        }
        set name lane${lane}_region
        set region [odb::dbRegion_create $block $name]
        if {$region eq "NULL"} { error "lane_regions: cannot create $name" }
        $region setRegionType INCLUSIVE
        set area 0.0
        foreach {x0 y0 x1 y1} $boxes {
            odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
            set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
        }
        set group [odb::dbGroup_create $region lane${lane}_group]
        set count 0
        set cell_area 0.0
        # instance names keep the escaped brackets of the flattened hierarchy
        set prefix "g_lane\\\[$lane\\\]."
        foreach inst [$block getInsts] {
            if {[string first $prefix [$inst getName]] == 0} {
                $group addInst $inst
                set m [$inst getMaster]
                set cell_area [expr {$cell_area + [$m getWidth] * [$m getHeight] / double($dbu * $dbu)}]
                incr count
            }
        }
        if {$count == 0} { error "lane_regions: no cell of lane $lane" }
        puts [format "lane_regions: lane %s, %d cells, %.0f um2 in %.0f um2 (%.1f%%)" \
                  $lane $count $cell_area $area [expr {100.0 * $cell_area / $area}]]
        lappend ::lane_region_names $name
    }
}

proc lane_regions_remove {} {
    set block [ord::get_db_block]
    foreach name $::lane_region_names {
        set region [$block findRegion $name]
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] { $group removeInst $inst }
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
    if {[llength $::lane_region_names] > 0} {
        puts "lane_regions: removed [llength $::lane_region_names] regions"
    }
    set ::lane_region_names {}
}
