# ------------------------------------------------------------------------------
# timing_report.tcl : setup slack per clock at the slow corner
# ------------------------------------------------------------------------------
set summary [open $reports/place_timing.txt w]
puts $summary [format "%-10s %10s %12s %10s" clock wns_ns tns_ns failing]
foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    set worst 0.0
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $name -path_delay max -scenes slow \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        incr failing
    }
    puts $summary [format "%-10s %10.3f %12.3f %10d" $name $worst $total $failing]
}
close $summary
puts [exec cat $reports/place_timing.txt]
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $reports/place_paths.txt
