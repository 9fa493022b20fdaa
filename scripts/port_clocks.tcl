# Clock arrival at the port registers

source [file join [file dirname [info script]] .. flow common.tcl]

# Read the routed layout at SS
# Only the slow libraries are read, unlike the routing stage, because the arrivals are judged at SS.
set ::clock_tree_built 1
read_stage

# Check that the clocks are propagated
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        puts "port_clocks: FAIL, clock [get_name $clock] is not propagated"
        exit 1
    }
}

# Extract the routed wires
extract_parasitics -for_timing -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules

# Find the clock arrival of every register
# Each arrival lies midway between the early and late arrival of the active edge, and macros
# count as registers, as in the mean arrival that the port budgets count from.
set arrivals [dict create]
set clock_pins [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            set full [get_full_name $pin]
            set early [get_property $pin arrival_min_$edge]
            set late [get_property $pin arrival_max_$edge]
            dict set arrivals $name $full [expr {($early + $late) / 2.0}]
            dict set clock_pins [string range $full 0 [string last / $full]-1] [list $name $full]
        }
    }
}

# Average each clock
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set failures 0
set clock_means [dict create]
dict for {clock pins} $arrivals {
    set values [dict values $pins]
    set clock_mean [mean $values]
    dict set clock_means $clock $clock_mean
    puts [format "port_clocks: %s %d registers, arrival %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps" \
        $clock [llength $values] [tcl::mathfunc::min {*}$values] $clock_mean [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]

    # Compare with the mean that the constraints count from
    set budget_mean [mean_clock_arrival $clock]
    puts [format "port_clocks: %s mean arrival in the constraints %.1f ps" $clock $budget_mean]
    if {abs($budget_mean - $clock_mean) > 0.1} {
        puts "port_clocks: FAIL, the two means of $clock differ"
        incr failures
    }
}

# Set the bar
# The port budgets count from the mean register arrival, so the specification holds each
# port register within 5% of the period of that mean. PORT_OFFSET_LIMIT_PS replaces it for
# every clock.
set bar_share 0.05
proc bar {clock} {
    if {[info exists ::env(PORT_OFFSET_LIMIT_PS)] && $::env(PORT_OFFSET_LIMIT_PS) ne ""} {
        return $::env(PORT_OFFSET_LIMIT_PS)
    }
    set period [get_property [get_clocks $clock] period]
    return [expr {$::bar_share * $period}]
}

# List the port groups
set groups {
    in_data input {in_tdata[*] in_tvalid in_tlast}
    in_tready output {in_tready}
    grid_data output {grid_tdata[*] grid_tvalid grid_tlast}
    grid_tready input {grid_tready}
    rpt_data output {rpt_tdata[*] rpt_tvalid rpt_tlast}
    rpt_tready input {rpt_tready}
    scan_in input {scan_in[*]}
    scan_out output {scan_out[*]}
}

set results {}
set table [open $out/registers.tsv w]
puts $table "group\tclock\tclock_pin\tarrival_ps\toffset_ps"
puts [format "%-12s %-9s %5s %7s %7s %7s %6s %8s %8s %6s  %s" group clock regs min mean max skew mean_off worst_off bar verdict]

foreach {group direction patterns} $groups {
    set ports [get_ports $patterns]

    # Find the first or last register stage
    # Input ports reach the data pins of their first registers; output ports are driven from the
    # clock pins of their last. Clock gate enables and other ends are counted, not judged.
    if {$direction eq "input"} {
        set ends [get_fanout -from $ports -endpoints_only -flat]
    } else {
        set ends [get_fanin -to $ports -startpoints_only -flat]
    }
    set registers [dict create]
    set others {}
    foreach pin $ends {
        set full [get_full_name $pin]
        set instance [string range $full 0 [string last / $full]-1]
        if {[dict exists $clock_pins $instance]} {
            lassign [dict get $clock_pins $instance] clock clock_pin
            dict set registers $clock $clock_pin 1
        } elseif {![get_property $pin is_port]} {
            lappend others $full
        }
    }
    if {[llength $others]} {
        puts "port_clocks: $group reaches [llength $others] ends that are no register, for example [lindex $others 0]"
    }
    if {![dict size $registers]} {
        puts "port_clocks: FAIL, $group ([llength $ports] ports) reaches no register"
        incr failures
        continue
    }

    # Measure each clock of the group
    dict for {clock pins} $registers {
        set clock_mean [dict get $clock_means $clock]
        set limit [bar $clock]
        set values {}
        set worst 0.0
        set worst_pin ""
        set over 0
        foreach pin [dict keys $pins] {
            set arrival [dict get $arrivals $clock $pin]
            set offset [expr {$arrival - $clock_mean}]
            lappend values $arrival
            puts $table [format "%s\t%s\t%s\t%.2f\t%.2f" $group $clock $pin $arrival $offset]
            if {abs($offset) > abs($worst) || $worst_pin eq ""} {
                set worst $offset
                set worst_pin $pin
            }
            if {abs($offset) > $limit} {
                incr over
            }
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set group_mean [mean $values]
        set verdict [expr {$over ? "FAIL" : "pass"}]
        puts [format "%-12s %-9s %5d %7.1f %7.1f %7.1f %6.1f %+8.1f %+8.1f %6.1f  %s" $group $clock \
            [llength $values] $low $group_mean $high [expr {$high - $low}] [expr {$group_mean - $clock_mean}] \
            $worst $limit $verdict]
        if {$over} {
            puts [format "port_clocks: FAIL, %d of %d %s registers on %s lie over %.1f ps from the mean, worst %+.1f ps at %s" \
                $over [llength $values] $group $clock $limit $worst $worst_pin]
            incr failures
        }
        lappend results ${group}_${clock}_worst_offset_ps [format %.1f $worst]
    }
}
close $table

# Record the figures
dict for {clock clock_mean} $clock_means {
    figure ${clock}_mean_arrival_ps [format %.1f $clock_mean]
}
foreach {name value} $results {
    figure $name $value
}

# Judge
if {$failures} {
    puts "port_clocks: FAIL, misses $failures; every register in $out/registers.tsv"
    exit 1
}
puts "port_clocks: pass; every register in $out/registers.tsv"
exit 0
