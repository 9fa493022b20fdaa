# Timing model of griffon_csd at one corner

source [file join [file dirname [info script]] common.tcl]
source $::env(FLOW_LAYOUT_HOOKS)

# Read one corner alone
# With several corners loaded, the fast model took the slow clock-to-output and hid hold
# misses at the top, so each corner is written in a session of its own.
set ::clock_tree_built 1
read_views
read_db $::env(FLOW_IN)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(FLOW_SDC)
time_inputs_apart

# Write the model
set corner $::env(HANDOFF_CORNER)
set design [setting design]
write_timing_model -library_name ${design}_$corner -cell_name $design $out/raw.lib

# Sum the leakage
with_output_to_variable power {report_power -digits 6}
foreach line [split $power \n] {
    if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
        figure leakage_w $leakage
    }
}

# Time each output with and without the derates
# The writer leaves the derates off the clock-to-output arcs, and the Liberty step derates
# them as cells. Wires take a smaller late derate at sign-off, so the Liberty step needs the
# arrival of each output as sign-off derates it, at the constraints' load and an ideal clock.
proc output_arrivals {} {
    set found {}
    foreach port [get_ports -filter "direction == output"] {
        foreach edge {rise fall} {
            foreach delay {max min} {
                set paths [find_timing_paths -${edge}_to $port -path_delay $delay -unconstrained]
                if {[llength $paths]} {
                    set point [lindex [get_property [lindex $paths 0] points] end]
                    dict set found [get_full_name $port] $edge $delay [get_property $point arrival]
                }
            }
        }
    }
    return $found
}

set derated [output_arrivals]
unset_timing_derate
set plain [output_arrivals]
set handle [open $out/arrivals.tsv w]
puts $handle "port\tedge\tlate_ps\tlate_no_derate_ps\tearly_ps\tearly_no_derate_ps"
dict for {port edges} $derated {
    dict for {edge delays} $edges {
        puts $handle [join [list $port $edge [dict get $delays max] [dict get $plain $port $edge max] \
            [dict get $delays min] [dict get $plain $port $edge min]] \t]
    }
}
close $handle
figure outputs_timed [dict size $derated]

# Time the checks of each input
# The setup and hold tables of the inputs come from the timer, at every point of the writer's
# own tables, and the Liberty step puts them in place of the writer's and reports how far the
# two differ. Like the writer's, the margins leave out the clock uncertainty, which the
# Liberty step adds. The ports that the constraints bound by a maximum delay rather than by a
# clock keep the writer's tables.
# An input's margin can depend on the load of an output: the net of each held output register
# (rpt_tdata and the like) also feeds the gate that its ready input drives, so a heavier
# output load slows that gate's output edge. A model can't show that, so the setup tables are
# timed with each output at the largest load of its tables in the model, with which the writer's
# setup tables agree, and the hold tables with no load outside the block; the model then holds
# for any load in its range. Between 4 fF and the largest load the setup of rpt_tready grows
# by 22 ps at SS, which was first taken for an error of the writer (runs handoff-3 and
# handoff-4).

# The setup and hold groups of the written model: port, clock, check, edge and the template's
# indexes. The clock pins' pulse width and period checks stay as the writer gives them.
proc model_check_groups {path} {
    set templates {}
    set groups {}
    set load_tables {}
    set template {}
    set port {}
    set clock {}
    set check {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
            continue
        }
        if {$template ne {}} {
            if {[regexp {^\s*index_([12])\("([^"]*)"\)} $line -> axis values]} {
                dict set templates $template $axis [split $values ,]
            } elseif {[regexp {^\s*variable_([12]) : (\w+);} $line -> axis variable]} {
                dict set templates $template variable_$axis $variable
            } elseif {[regexp {^\s*\}} $line]} {
                set template {}
            }
            continue
        }
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> port]} {
            continue
        }
        if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
            set clock {}
            set check {}
        }
        regexp {related_pin : "([^"]+)";} $line -> clock
        regexp {timing_type : (\w+);} $line -> check
        if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\)} $line -> table name]} {
            dict lappend load_tables $port $name
        }
        if {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge name]} {
            if {$check in {setup_rising hold_rising}} {
                lappend groups [list $port $clock $check $edge $name]
            } elseif {[regexp {^(setup|hold|recovery|removal)_} $check]} {
                error "model_check_groups: $port has a $check check, which is not timed here"
            }
        }
    }
    close $handle
    set result {}
    foreach group $groups {
        lassign $group port clock check edge name
        lappend result [list $port $clock $check $edge \
            [dict get $templates $name 1] [dict get $templates $name 2]]
    }

    # The largest load of each output's tables
    set largest {}
    dict for {port names} $load_tables {
        foreach name [lsort -unique $names] {
            foreach axis {1 2} {
                if {[dict exists $templates $name variable_$axis]
                        && [dict get $templates $name variable_$axis] eq "total_output_net_capacitance"} {
                    set load [lindex [dict get $templates $name $axis] end]
                    if {![dict exists $largest $port] || $load > [dict get $largest $port]} {
                        dict set largest $port $load
                    }
                }
            }
        }
    }
    return [list $result $largest]
}

# The margin of one check, from the input at time 0 on its clock's edge
proc input_check_margin {port clock check edge} {
    set delay [expr {$check eq "setup_rising" ? "max" : "min"}]
    set paths [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay]
    if {![llength $paths]} {
        error "input_check_margin: no $delay path from [get_full_name $port] ($edge) to [get_full_name $clock]"
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$check eq "setup_rising"} {
        return [expr {[get_property $clock period] - $slack}]
    }
    return [expr {-$slack}]
}

proc time_input_checks {model untimed path} {
    lassign [model_check_groups $model] all_groups largest_loads
    set outputs [get_ports -filter "direction == output"]
    if {[dict size $largest_loads] != [llength $outputs]} {
        error "time_input_checks: [dict size $largest_loads] of [llength $outputs] outputs have load tables"
    }
    set groups {}
    foreach group $all_groups {
        set port [lindex $group 0]
        set skip 0
        foreach pattern $untimed {
            if {[string match $pattern $port]} {
                set skip 1
            }
        }
        if {!$skip} {
            lappend groups $group
        }
    }

    # No input may reach an output without a register, or its margins would hold that path
    set through [find_timing_paths -from [all_inputs] -to [all_outputs] -unconstrained]
    if {[llength $through]} {
        error "time_input_checks: [get_full_name [get_property [lindex $through 0] startpoint]] reaches an output"
    }
    foreach clock [all_clocks] {
        set_clock_uncertainty -setup 0 $clock
        set_clock_uncertainty -hold 0 $clock
    }
    foreach group $groups {
        lassign $group port clock
        set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
    }

    # The output load is the outer loop, then the clock's transition, since each change of
    # either retimes much of the block
    set margins {}
    foreach kind {setup_rising hold_rising} {
        if {$kind eq "setup_rising"} {
            dict for {port load} $largest_loads {
                set_load $load [get_ports $port]
            }
        } else {
            set_load 0 $outputs
        }
        foreach clock_name [lsort -unique [lmap group $groups {lindex $group 1}]] {
            set clock [get_clocks $clock_name]
            set clock_port [get_ports $clock_name]
            set clock_slews {}
            foreach group $groups {
                if {[lindex $group 1] eq $clock_name} {
                    lappend clock_slews {*}[lindex $group 4]
                }
            }
            foreach clock_slew [lsort -unique -real $clock_slews] {
                set_input_transition $clock_slew $clock_port
                foreach group $groups {
                    lassign $group port_name group_clock check edge index_1 index_2
                    if {$check ne $kind || $group_clock ne $clock_name
                            || [lsearch -exact -real $index_1 $clock_slew] < 0} {
                        continue
                    }
                    set port [get_ports $port_name]
                    foreach data_slew $index_2 {
                        set_input_transition $data_slew $port
                        dict set margins [list $port_name $check $edge] $clock_slew $data_slew \
                            [input_check_margin $port $clock $check $edge]
                    }
                    set_input_transition 0 $port
                }
            }
            set_input_transition 0 $clock_port
        }
    }

    set handle [open $path w]
    puts $handle "port\tclock\tcheck\tedge\tindex_1\tindex_2\tvalues"
    foreach group $groups {
        lassign $group port clock check edge index_1 index_2
        set rows {}
        foreach clock_slew $index_1 {
            lappend rows [join [lmap data_slew $index_2 {
                format %.2f [dict get $margins [list $port $check $edge] $clock_slew $data_slew]
            }] ,]
        }
        puts $handle [join [list $port $clock $check $edge [join $index_1 ,] [join $index_2 ,] [join $rows {;}]] \t]
    }
    close $handle
    figure input_checks_timed [llength $groups]
    set loads [lsort -real [dict values $largest_loads]]
    figure setup_output_load_ff "[lindex $loads 0] to [lindex $loads end]"
    figure hold_output_load_ff 0
}

# The derates were taken off for the outputs' plain arrivals: read them again
source [file join [file dirname $::env(FLOW_SDC)] derates.sdc]
time_input_checks $out/raw.lib $::env(HANDOFF_UNTIMED_PORTS) $out/checks.tsv
