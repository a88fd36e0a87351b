# ------------------------------------------------------------------------------
# setup_checks.tcl : constraints, macros and supplies of a placed design
# ------------------------------------------------------------------------------
set faults 0
set block [ord::get_db_block]

# Endpoints
# The constraints are read again as written, with scan_en held by case
# analysis, since the placement stage leaves it free.
read_sdc $::env(SDC_FUNC)
set file $::env(FLOW_DIR)/unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $file
set stream [open $file]
set text [read $stream]
close $stream
if {[regexp {There are (\d+) unconstrained endpoints} $text -> count]} {
    puts "FAIL $count unconstrained endpoints (see $file)"
    incr faults
}

# Macros
# Every block instance must be fixed, inside the core and clear of the
# keep-out and of every other macro.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set keepout_x [expr {round(($::env(DIE_WIDTH) - $::env(KEEPOUT_SIZE)) * $dbu)}]
set keepout_y [expr {round(($::env(DIE_HEIGHT) - $::env(KEEPOUT_SIZE)) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        puts "FAIL macro $name is [$inst getPlacementStatus], not fixed"
        incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAIL macro $name lies outside the core"
        incr faults
    }
    if {[$box xMax] > $keepout_x && [$box yMax] > $keepout_y} {
        puts "FAIL macro $name enters the keep-out"
        incr faults
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts "FAIL macros [$first getName] and [$second getName] overlap"
            incr faults
        }
    }
}

# Supplies
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            if {$open < 10} {
                puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
            }
            incr open
        }
    }
}
if {$open > 0} {
    puts "FAIL $open supply pins unconnected"
    incr faults
}

puts "setup_checks: [llength $macros] macros, [expr {$faults ? "fail" : "pass"}]"
if {$faults} {
    error "setup_checks: $faults faults"
}
