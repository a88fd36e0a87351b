# ------------------------------------------------------------------------------
# check_clocks.tcl : clock insertion, skew and regional gate arrivals
# ------------------------------------------------------------------------------
# Usage: CHECK_DB=build/flow/final.odb openroad -exit scripts/check_clocks.tcl,
# with the flow settings in the environment. Measures at the slow corner,
# with propagated clocks and wire parasitics estimated from the global
# routes (or placement where there are none), and fails on a miss of the
# specification's targets (section 9): insertion delay at most 2.7 ns and
# skew at most 0.6 ns at the flop and SRAM clock pins of every domain, and
# the regional gates' clock pins at most 1.2 ns and within 0.2 ns of each
# other.
set input_db $::env(CHECK_DB)
source [file dirname [info script]]/../flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
# Extracted parasitics of the routed block when given (CHECK_SPEF, the
# nominal SPEF), scaled to each corner as the flow and the sign-off read them
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_corner_spefs $::env(CHECK_SPEF)
} elseif {[catch {estimate_parasitics -global_routing}]} {
    estimate_parasitics -placement
}

set faults 0
proc fault {text} {
    global faults
    incr faults
    puts "FAIL $text"
}

# Sink latencies from the timer's clock latency report, per clock
set file $::env(FLOW_DIR)/reports/clock_latency.txt
file mkdir [file dirname $file]
report_clock_latency -scenes slow > $file
set clock ""
set seen {}
set in [open $file]
foreach line [split [read $in] "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
        continue
    }
    if {[regexp {^\s+([-\d.]+)\s+([-\d.]+)\s+latency$} $line -> low high]} {
        dict set seen $clock 1
        puts [format "%-10s insertion %.2f to %.2f ns" $clock $low $high]
        if {$high > 2.7} {
            fault [format "%s insertion %.2f ns, above 2.7 ns" $clock $high]
        }
    } elseif {[regexp {^\s+([-\d.]+)\s+skew$} $line -> skew]} {
        puts [format "%-10s skew %.2f ns" $clock $skew]
        if {$skew > 0.6} {
            fault [format "%s skew %.2f ns, above 0.6 ns" $clock $skew]
        }
    } elseif {[string trim $line] ne "" && ![regexp {latency|->|min|^-+$|^\s*$} $line]} {
        fault "clock latency report: unparsed line '$line'"
    }
}
close $in
foreach name {clk_core clk_host clk_ring} {
    if {![dict exists $seen $name]} {
        fault "no latency reported for $name"
    }
}

# Regional gates: six, their clock pins early and together
set arrivals {}
foreach pin [get_pins u_cg_*/u_cell/CLK] {
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    puts [format "%-24s %.2f ns" [get_full_name $pin] $arrival]
    if {$arrival > 1.2} {
        fault [format "%s at %.2f ns, above 1.2 ns" [get_full_name $pin] $arrival]
    }
}
if {[llength $arrivals] != 6} {
    fault "[llength $arrivals] regional gates, not six"
} else {
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts [format "gate clock pins spread %.2f ns" $spread]
    if {$spread > 0.2} {
        fault [format "gate clock pins spread %.2f ns, above 0.2 ns" $spread]
    }
}

if {$faults} {
    puts "check_clocks: $faults faults"
    exit 1
}
puts "check_clocks: pass"
