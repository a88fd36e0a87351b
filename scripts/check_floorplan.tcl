# ------------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ------------------------------------------------------------------------------
# Usage: openroad -exit scripts/check_floorplan.tcl, with the flow settings
# in the environment and CHECK_DB naming the database.
set check_db $::env(CHECK_DB)
read_db $check_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set faults {}

proc fault {text} {
    global faults
    lappend faults $text
    puts "FAIL $text"
}

proc overlap {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# ------------------------------------------------------------------------------
# Outline and keep-out
# ------------------------------------------------------------------------------
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
if {abs($width - $::env(DIE_WIDTH)) > 0.01 || abs($height - $::env(DIE_HEIGHT)) > 0.01} {
    fault "die is $width x $height um, settings give $::env(DIE_WIDTH) x $::env(DIE_HEIGHT)"
}
if {abs($width / $height - 1.5) > 0.01} {
    fault "die aspect is [format %.3f [expr {$width / $height}]], not 3:2"
}
set side [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
# The keep-out rectangle, answering the same queries as an odb::Rect
set ::keepout_box [list [expr {[$die xMax] - $side}] [expr {[$die yMax] - $side}] [$die xMax] [$die yMax]]
proc keepout_rect {query} {
    lassign $::keepout_box x0 y0 x1 y1
    switch -- $query {
        xMin {return $x0}
        yMin {return $y0}
        xMax {return $x1}
        yMax {return $y1}
        default {error "keepout_rect: no query $query"}
    }
}
set keepout keepout_rect

foreach row [$block getRows] {
    if {[overlap [$row getBBox] $keepout]} {
        fault "row [$row getName] enters the keep-out"
    }
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlap [$inst getBBox] $keepout]} {
        fault "instance [$inst getName] lies in the keep-out"
    }
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[overlap $box $keepout]} {
                fault "supply wire of [$net getName] on [[$box getTechLayer] getName] enters the keep-out"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [overlap [$wire getBBox] $keepout]} {
        fault "routing of [$net getName] enters the keep-out"
    }
}
set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin]
        && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
        set blocked 1
    }
}
if {!$blocked} {
    fault "no hard placement blockage covers the keep-out"
}
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin]} {
        lappend obstructed [[$box getTechLayer] getName]
    }
}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $obstructed} {
        fault "no routing obstruction on [$layer getName] over the keep-out"
    }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 7} {
    fault "[llength $macros] macros, the plan has 7"
}
set orientations {
    {lane\D{0,3}0\D} MX  {lane\D{0,3}1\D} R0  {lane\D{0,3}2\D} R0  {lane\D{0,3}3\D} MX
    fifo_lo MX  fifo_hi R0  desc MX
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    if {[overlap $box $keepout]} {
        fault "macro $name lies in the keep-out"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro $name is not fixed"
    }
    foreach other $macros {
        if {$other ne $inst && [overlap $box [$other getBBox]]} {
            fault "macro $name overlaps [$other getName]"
        }
    }
    set expected ""
    foreach {pattern orient} $orientations {
        if {[regexp $pattern $name]} {
            set expected $orient
        }
    }
    if {$expected ne [$inst getOrient]} {
        fault "macro $name is [$inst getOrient], the plan gives '$expected'"
    }
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------
# Standard cells over the core less the keep-out and the macros with their
# row halo (specification section 8.1)
set used 0.0
set macros 0.0
set halo [expr {$::env(MACRO_HALO) * $dbu}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    if {[$master getType] eq "BLOCK"} {
        set macros [expr {$macros + ([$master getWidth] + 2 * $halo) * double([$master getHeight] + 2 * $halo)}]
    } elseif {![string match *FILL* [$master getType]] && ![string match sg13g2_fill* [$master getName]]} {
        set used [expr {$used + $area}]
    }
}
set keepout_in_core [expr {max(0, [$core xMax] - [$keepout xMin]) * double(max(0, [$core yMax] - [$keepout yMin]))}]
set available [expr {[$core dx] * double([$core dy]) - $keepout_in_core - $macros}]
set utilization [expr {100.0 * $used / $available}]
puts [format "utilization %.1f %%" $utilization]
if {abs($utilization - $::env(TARGET_UTIL)) > $::env(UTIL_TOLERANCE)} {
    fault [format "utilization %.1f %% is not within %s points of %s %%" $utilization $::env(UTIL_TOLERANCE) $::env(TARGET_UTIL)]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set sides {
    south {mem_rd_* mem_req_* rst_core_n}
    north {clk_core}
    east  {res_* clk_host rst_host_n}
    west  {ring_* clk_ring rst_ring_n scan_* test_mode}
}
foreach port [$block getBTerms] {
    set name [$port getName]
    # supply pins are the grid's TopMetal1 straps, checked with the grid
    if {[$port getSigType] in {POWER GROUND}} continue
    set want ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set want $edge
            }
        }
    }
    set box [$port getBBox]
    set edge [expr {[$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north"
                    : [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
    if {$want eq ""} {
        fault "pin $name belongs to no interface"
    } elseif {$edge ne $want} {
        fault "pin $name is on the $edge edge, not $want"
    }
    if {[overlap $box $keepout]} {
        fault "pin $name lies on the keep-out"
    }
    foreach pin [$port getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getName] ni {Metal2 Metal3}} {
                fault "pin $name is on [[$shape getTechLayer] getName]"
            }
        }
    }
}
set clock_pin [[$block findBTerm clk_core] getBBox]
set clock_offset [expr {([$keepout xMin] - [$clock_pin xCenter]) / double($dbu)}]
if {$clock_offset < 10 || $clock_offset > 60} {
    fault "clk_core is $clock_offset um from the keep-out, not about 30"
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set bottom [$block getMinRoutingLayer]
set top [$block getMaxRoutingLayer]
set bottom_name [[$tech findRoutingLayer $bottom] getName]
set top_name [[$tech findRoutingLayer $top] getName]
if {$bottom_name ne $::env(MIN_ROUTING_LAYER) || $top_name ne "Metal5" || $::env(MAX_ROUTING_LAYER) ne "Metal5"} {
    fault "signal routing runs $bottom_name to $top_name, not Metal1 to Metal5"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
set chain_file [file join [file dirname $check_db] scan_chains.txt]
set chains [open $chain_file]
set counts {}
set unscanned 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master]} {
        incr unscanned
    }
}
if {$unscanned} {
    fault "$unscanned flops are no scan flops"
}
foreach line [split [read $chains] "\n"] {
    if {[regexp {^chain (\d+) (\S+) \S+ \S+ (\d+)} $line -> index clock length]} {
        dict set counts $index [list $clock $length]
        set current $index
        set clocks($index) {}
    } elseif {[regexp {^\s+(\S+)} $line -> name]} {
        set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
        if {$inst eq "NULL"} {
            fault "chain $current names $name, which is not in the design"
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        lappend clocks($current) [$net getName]
    }
}
close $chains
set expected_clocks $::env(SCAN_CHAIN_CLOCKS)
if {[dict size $counts] != [llength $expected_clocks]} {
    fault "[dict size $counts] scan chains, the settings give [llength $expected_clocks]"
}
dict for {index entry} $counts {
    lassign $entry clock length
    if {$clock ne [lindex $expected_clocks $index]} {
        fault "chain $index runs on $clock, the settings give [lindex $expected_clocks $index]"
    }
    if {$length != [llength $clocks($index)] || $length == 0} {
        fault "chain $index lists $length flops but holds [llength $clocks($index)]"
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    if {[$port getNet] eq "NULL" || [[$port getNet] getFirstOutput] eq "NULL"} {
        fault "scan_out\[$index\] has no driver"
    }
}

if {[llength $faults]} {
    puts "check_floorplan: [llength $faults] faults"
    exit 1
}
puts "check_floorplan: pass"
