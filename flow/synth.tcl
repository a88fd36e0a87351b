# ------------------------------------------------------------------------------
# synth.tcl : Yosys synthesis of prattle_sbd to IHP cells
# ------------------------------------------------------------------------------
yosys -import

set out $::env(FLOW_DIR)
set stdcell_lib $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $cell
}

# Cell and macro views
read_liberty -lib -ignore_miss_func $stdcell_lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty -lib $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}

# Elaboration
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $::env(DESIGN) \
    {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN)

# The units of the top, the synchronizers, the clock gates and the SRAM
# wrappers keep their hierarchy, for the unit report, the scan stitching and
# the macro queries; everything inside a unit is flattened into it, so that
# mapping optimizes across the lane's submodules.
foreach unit {sbd_port_in sbd_scheduler sbd_selector sbd_lane sbd_results sbd_ring_node
              sbd_config sbd_clock_gate sbd_sync sbd_reset_sync sbd_sram_1p_256x64 sbd_sram_2p_512x32} {
    setattr -mod -set keep_hierarchy 1 ${unit}*
}
flatten
synth -top $::env(DESIGN) -run :fine
synth -top $::env(DESIGN) -run fine:check
chformal -remove
delete t:\$print
opt -purge

# Registers keep their RTL names through mapping
splitnets
yosys rename -wire t:*DFF*

# Technology mapping
techmap -map $::env(PLATFORM_DIR)/cells_latch.v
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt
setundef -zero

# ABC's default script maps the block. With ABC_LANE_SCRIPT set, the lanes
# are first mapped alone by that script (flow/abc_lane.script, delay-led,
# without buffer trees), which gave 95,790 cells against the 96,000 that
# the size check allows, where the same script on the whole block gave
# 102,752 (synth-02). The period given as the delay target does not change
# this design's netlist.
if {[info exists ::env(ABC_LANE_SCRIPT)] && $::env(ABC_LANE_SCRIPT) ne ""} {
    abc -D $::env(ABC_PERIOD_PS) -script $::env(ABC_LANE_SCRIPT) -liberty $stdcell_lib {*}$dont_use sbd_lane*
}
if {$::env(ABC_SCRIPT) ne ""} {
    abc -D $::env(ABC_PERIOD_PS) -script $::env(ABC_SCRIPT) -liberty $stdcell_lib {*}$dont_use
} else {
    abc -D $::env(ABC_PERIOD_PS) -liberty $stdcell_lib {*}$dont_use
}
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# Cells per unit
set area_libs [list -liberty $stdcell_lib]
foreach macro $::env(SRAM_MACROS) {
    lappend area_libs -liberty $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}
tee -q -o $out/synth_stat.json stat -json -hierarchy {*}$area_libs -top $::env(DESIGN)

# Slang names each module after its instance path, so the units are the
# modules one level below the top, generate scopes aside.
set stat [open $out/synth_stat.json]
set synchronizers [open $out/synchronizers.txt w]
set current ""
foreach line [split [read $stat] "\n"] {
    if {[regexp {^\s*"\\\\([^"]+)": \{} $line -> module]} {
        set current ""
        set path [regsub {^[^$]*\$[^.]*\.?} $module {}]
        if {[regexp {^sbd_(reset_)?sync\$} $module]} {
            puts $synchronizers $path
        }
        if {$module eq $::env(DESIGN)} {
            set current total
            set flops(total) 0
        } elseif {$path ne $module && [string first . [regsub -all {g_\w+\[\d+\]\.} $path {}]] < 0} {
            set current $path
            set flops($path) 0
        }
    } elseif {$current eq ""} {
        continue
    } elseif {[regexp {"num_cells": +\{ "count": "(\d+)", "area": "([\d.]+)"} $line -> count size]} {
        set cells($current) $count
        set area($current) $size
    } elseif {[regexp {"sg13g2_\w*df\w+": \{ "count": "(\d+)"} $line -> count]} {
        incr flops($current) $count
    }
}
close $stat
close $synchronizers
set report [open $out/synth_units.txt w]
puts $report [format "%-22s %8s %8s %12s" instance cells flops area_um2]
foreach path [concat [lsort -dictionary [array names cells u_*]] [lsort -dictionary [array names cells g_*]] total] {
    puts $report [format "%-22s %8d %8d %12.0f" $path $cells($path) $flops($path) $area($path)]
}
close $report

# Flat netlist
flatten
opt_clean -purge
splitnets
tee -o $out/synth_check.txt check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$area_libs
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
