# Scan enable timing

source [file join [file dirname [info script]] .. flow common.tcl]

# Read the routed layout at SS in shift mode
set ::clock_tree_built 1
read_stage

# Time scan_en as a signal
# Both modes hold scan_en by case analysis, so the constraints never time it. Here it is
# released and given the scan ports' budget, 1.0 ns after the mean arrival of a clock.
unset_case_analysis [get_ports scan_en]
set budget_ps 1000
extract_parasitics -for_timing -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules

# Report each clock's loads
# One clock at a time, because a budget on the other clock would make every path a crossing.
set failures 0
foreach clock {clk_core clk_fe} {
    set_input_delay {*}[at_mean_arrival $clock] -max $budget_ps [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports scan_en]
    set paths [find_timing_paths -from [get_ports scan_en] -to [get_clocks $clock] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $paths]} {
        puts "scan_enable: FAIL, scan_en reaches no $clock endpoint"
        incr failures
        continue
    }
    set worst [lindex $paths 0]
    set points [get_property $worst points]
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set hold [lindex [find_timing_paths -from [get_ports scan_en] -to [get_clocks $clock] -path_delay min] 0]
    puts [format "scan_enable: %s %d endpoints, worst setup slack %.1f ps at %s, %.1f ps from the pin; hold slack %.1f ps" \
        $clock [llength $paths] [get_property $worst slack] [get_full_name [get_property $worst endpoint]] \
        $delay [get_property $hold slack]]
    figure ${clock}_endpoints [llength $paths]
    figure ${clock}_worst_path_delay_ps [format %.1f $delay]
    figure ${clock}_setup_slack_ps [format %.1f [get_property $worst slack]]
    figure ${clock}_hold_slack_ps [format %.1f [get_property $hold slack]]
    report_checks -from [get_ports scan_en] -to [get_clocks $clock] -path_delay max -fields {slew capacitance fanout} \
        -digits 1 > $out/${clock}_paths.txt
}

if {$failures} {
    exit 1
}
puts "scan_enable: done; worst paths in $out"
exit 0
