# ------------------------------------------------------------------------------
# idle_power.tcl : idle and full-load standard-cell power
# ------------------------------------------------------------------------------

set corner    $::env(POWER_CORNER)
set limit     $::env(POWER_LIMIT)
set library   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc fail {message} {
    puts "idle_power: $message"
    puts "IDLE_POWER FAIL"
    exit 1
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set stdcell_lib $library/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
set sram_libs [list \
    $library/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$corner.lib \
    $library/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$corner.lib]
foreach file [list $stdcell_lib {*}$sram_libs $::env(POWER_DATABASE) $::env(POWER_SPEF) $::env(POWER_SDC) \
                  $::env(POWER_ACTIVITY)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

suppress_message STA 1212
read_liberty $stdcell_lib
foreach file $sram_libs {
    read_liberty $file
}
read_db $::env(POWER_DATABASE)

# The extraction writes '|' as its divider, since the flat instance names
# already hold '/'. Read it with its own divider to keep those names whole.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(POWER_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(POWER_SPEF)
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# ------------------------------------------------------------------------------
# Standard cells
# ------------------------------------------------------------------------------
# The SRAM macros are read for their pin slews and loads, and are left out of
# every sum below.
set stdcells {}
set macros 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    if {[string match sg13g2_* [get_property $inst ref_name]]} {
        lappend stdcells $inst
    } else {
        incr macros
    }
}
puts "idle_power: [llength $stdcells] standard cells, $macros SRAM macros left out"

proc stdcell_power {instances} {
    set sum {0 0 0 0}
    foreach inst $instances {
        set power [sta::instance_power $inst [sta::cmd_scene]]
        set sum [lmap total $sum part $power {expr {$total + $part}}]
    }
    return $sum
}

# ------------------------------------------------------------------------------
# Net activity
# ------------------------------------------------------------------------------
# The netlist escapes names that hold brackets, and the database escapes them
# in its own way. Both sides are keyed without escapes and with '.' for every
# divider.
proc net_key {name} {
    string map {\\ {} { } {} / .} $name
}

set names [split [string trimright [read [open $::env(POWER_NETS) r]] "\n"] "\n"]
set activity [open $::env(POWER_ACTIVITY) r]
while {[gets $activity line] >= 0} {
    lassign $line -> index full_toggles full_high idle_toggles idle_high
    set key [net_key [lindex $names $index]]
    set toggles(full,$key) $full_toggles
    set high(full,$key) $full_high
    set toggles(idle,$key) $idle_toggles
    set high(idle,$key) $idle_high
}
close $activity

set pins {}
foreach inst $stdcells {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        lappend pins $pin [net_key [get_full_name [$pin net]]]
    }
}

# ------------------------------------------------------------------------------
# Windows
# ------------------------------------------------------------------------------
set results {}
foreach window {full idle} {
    set from_ns $::env(POWER_[string toupper $window]_FROM)
    set to_ns $::env(POWER_[string toupper $window]_TO)
    if {$to_ns <= $from_ns} {
        fail "$window window $from_ns to $to_ns ns is empty"
    }
    set length_ps [expr {($to_ns - $from_ns) * 1000.0}]

    set annotated 0
    set total_toggles 0
    foreach {pin key} $pins {
        if {![info exists toggles($window,$key)]} {
            continue
        }
        set density [expr {$toggles($window,$key) / ($length_ps * 1e-12)}]
        set duty [expr {min(1.0, $high($window,$key) / $length_ps)}]
        sta::set_power_pin_activity $pin $density $duty
        incr annotated
        incr total_toggles $toggles($window,$key)
    }
    set count [expr {[llength $pins] / 2}]
    puts [format "idle_power: %s window %.0f to %.0f ns, %d toggles, %d of %d pins annotated" \
              $window $from_ns $to_ns $total_toggles $annotated $count]
    if {$annotated < 0.95 * $count} {
        fail "only $annotated of $count standard-cell pins have $window activity"
    }
    if {$total_toggles == 0} {
        fail "no toggle in the $window window"
    }

    set power [stdcell_power $stdcells]
    puts [format "idle_power: %s internal %.3f mW, switching %.3f mW, leakage %.3f mW" \
              $window {*}[lmap part [lrange $power 0 2] {expr {$part * 1e3}}]]
    dict set results $window [lindex $power 3]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
set full [dict get $results full]
set idle [dict get $results idle]
if {$full <= 0} {
    fail "full-load power is zero"
}
set ratio [expr {$idle / $full}]
puts [format "IDLE_POWER corner %s" $corner]
puts [format "IDLE_POWER idle_mw %.3f" [expr {$idle * 1e3}]]
puts [format "IDLE_POWER full_mw %.3f" [expr {$full * 1e3}]]
puts [format "IDLE_POWER ratio %.4f limit %.4f" $ratio $limit]
if {$ratio > $limit} {
    puts "IDLE_POWER FAIL"
    exit 1
}
puts "IDLE_POWER PASS"
