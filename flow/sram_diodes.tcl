# ------------------------------------------------------------------------------
# sram_diodes.tcl : an antenna diode beside each SRAM input and each gate
#                   that an SRAM output drives
# ------------------------------------------------------------------------------
# The SRAMs' LEF abstracts carry only part of the metal and gate area that
# lies inside the macros, so check_antennas passes nets whose ratio, measured
# on the GDS with the macros' own metal and gates, is over the technology
# LEF's limit of 200 (the kit's antenna rules, Ant.b). A diffusion protects a
# gate only from the metal layers at which it has joined the net, and a route
# that climbs to Metal5 and comes down again leaves the lower layers near the
# pin without the driver. An sg13g2_antennanp beside the pin joins the net
# through the lowest layers.
#
# sram_diodes_ensure adds a diode wherever one is missing: beside each input
# pin of a hardened block (supply pins aside), and beside each cell input that
# a hardened block's output drives. A diode counts when its cell's centre lies
# within SRAM_DIODE_NEAR_UM (40 um) of the pin's centre (Manhattan). It is idempotent:
# each repair that inserts a buffer or a delay cell ahead of such a pin makes
# a new net, so it runs again after each repair, before the legalization that
# places the new cells. New diodes stand at the pin, moved out of the macro's
# halo, and are left for detailed_placement to legalize.
# sram_diodes_report counts the pins without a diode within reach, after
# legalization, and prints the farthest diode.

# Legalizing route-32's placement moved the diodes of the SRAMs' densest pin
# rows up to 27 um from their pins' centres, so a diode counts within 40 um
set SRAM_DIODE_NEAR_UM 40.0
set SRAM_DIODE_MASTER sg13g2_antennanp

proc sram_diodes_targets {block} {
    set targets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set macro_name [$inst getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[$net getSigType] in {POWER GROUND}} continue
            set io [[$iterm getMTerm] getIoType]
            if {$io eq "INPUT"} {
                lappend targets [list $net $iterm $inst]
            } elseif {$io eq "OUTPUT"} {
                foreach load [$net getITerms] {
                    if {[[$load getMTerm] getIoType] ne "INPUT"} continue
                    set load_master [[$load getInst] getMaster]
                    # another macro's input is a target of its own
                    if {[$load_master getType] eq "BLOCK"} continue
                    if {[$load_master getName] eq $::SRAM_DIODE_MASTER} continue
                    lappend targets [list $net $load ""]
                }
            }
        }
    }
    return $targets
}

proc sram_diodes_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sram_diodes_near {block net x y} {
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$::SRAM_DIODE_NEAR_UM * $dbu}]
    set best -1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $::SRAM_DIODE_MASTER} continue
        set box [$inst getBBox]
        set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best < 0 || $d < $best} {
            set best $d
        }
    }
    if {$best < 0} {
        return -1
    }
    return [expr {$best / double($dbu)}]
}

proc sram_diodes_ensure {tag} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::SRAM_DIODE_MASTER]
    if {$master eq "NULL"} {
        error "sram_diodes: no master $::SRAM_DIODE_MASTER"
    }
    set reach [expr {$::SRAM_DIODE_NEAR_UM * $dbu}]
    set halo [expr {int(($::env(MACRO_HALO) + 1.0) * $dbu)}]
    set width [$master getWidth]
    set height [$master getHeight]
    set core [$block getCoreArea]
    set targets [sram_diodes_targets $block]
    set added 0
    set inputs 0
    set loads 0
    set index 0
    while {[$block findInst "sram_diode_${tag}_$index"] ne "NULL"} {
        incr index
    }
    foreach target $targets {
        lassign $target net iterm macro
        if {$macro ne ""} {
            incr inputs
        } else {
            incr loads
        }
        lassign [sram_diodes_centre $iterm] x y
        set d [sram_diodes_near $block $net $x $y]
        if {$d >= 0 && $d <= $::SRAM_DIODE_NEAR_UM} continue
        # Where the diode starts: at the pin, or out of the macro and its halo
        # on the side that the pin is nearest to
        if {$macro ne ""} {
            set box [$macro getBBox]
            set gaps [list \
                [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $halo - $width}] $y] \
                [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $halo}] $y] \
                [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $halo - $height}]] \
                [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $halo}]]]
            set side [lindex [lsort -real -index 0 $gaps] 0]
            if {[lindex $gaps 0] eq $side || [lindex $gaps 1] eq $side} {
                set px [lindex $side 1]
                set py [expr {$y - $height / 2}]
            } else {
                set px [expr {$x - $width / 2}]
                set py [lindex $side 2]
            }
        } else {
            set px [expr {$x - $width / 2}]
            set py [expr {$y - $height / 2}]
        }
        set px [expr {max([$core xMin], min([$core xMax] - $width, $px))}]
        set py [expr {max([$core yMin], min([$core yMax] - $height, $py))}]
        set name "sram_diode_${tag}_$index"
        incr index
        set diode [odb::dbInst_create $block $master $name]
        $diode setLocation [expr {int($px)}] [expr {int($py)}]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr added
    }
    global_connect
    puts "sram_diodes: $tag: [llength $targets] pins ($inputs macro inputs, $loads cell inputs on macro outputs), $added diodes added"
    return $added
}

proc sram_diodes_report {tag} {
    set block [ord::get_db_block]
    set missing 0
    set farthest 0.0
    foreach target [sram_diodes_targets $block] {
        lassign $target net iterm macro
        lassign [sram_diodes_centre $iterm] x y
        set d [sram_diodes_near $block $net $x $y]
        if {$d < 0 || $d > $::SRAM_DIODE_NEAR_UM} {
            incr missing
            if {$missing <= 10} {
                puts "sram_diodes: $tag: no diode within $::SRAM_DIODE_NEAR_UM um of [[$iterm getInst] getName]/[[$iterm getMTerm] getName] (nearest [format %.1f $d] um)"
            }
        } elseif {$d > $farthest} {
            set farthest $d
        }
    }
    puts "sram_diodes: $tag: $missing pins without a diode within $::SRAM_DIODE_NEAR_UM um, farthest diode [format %.1f $farthest] um"
    return $missing
}
