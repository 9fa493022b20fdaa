# Port timing of the routed block

foreach library $::env(BLOCK_LIBS) {
    read_liberty $library
}
read_verilog $::env(BLOCK_NETLIST)
link_design $::env(BLOCK_TOP)
read_spef $::env(BLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
puts "block_port_timing: read $::env(BLOCK_NETLIST), $::env(BLOCK_SPEF), $::env(BLOCK_SDC)"

# Time each port against its clock at the pin
# Every port takes a delay of 0 against the clock's edge at its port, so a figure is the
# port's own requirement: T minus the slack for an input, the arrival for an output.
set ports {}
foreach {port direction clock} $::env(BLOCK_PORTS) {
    if {$direction eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
    }
    lappend ports $port $direction $clock
}

# Time the outputs at the constraints' load, then the inputs at the loads of the model
# An input's check can depend on the load of an output whose net feeds the input's logic, so
# the setup of each input is timed with each output at the largest load of its tables in the
# model, and the hold with no load outside the block, as the model step times them.
set handle [open $::env(BLOCK_FIGURES) w]
puts $handle "port\tclock\tfigure\tedge\tps"
foreach {port direction clock} $ports {
    if {$direction eq "output"} {
        # Arrivals need no check, so ports under a false path are timed too
        set object [get_ports $port]
        foreach edge {rise fall} {
            foreach {figure delay} {clock_to_output max clock_to_output_min min} {
                set paths [find_timing_paths -${edge}_to $object -path_delay $delay -unconstrained]
                if {![llength $paths]} {
                    continue
                }
                set arrivals [lmap path $paths { get_property [lindex [get_property $path points] end] arrival }]
                set value [tcl::mathfunc::$delay {*}$arrivals]
                puts $handle [format "%s\t%s\t%s\t%s\t%.3f" $port $clock $figure $edge $value]
            }
        }
    }
}
foreach {figure delay} {setup max hold min} {
    if {$figure eq "setup"} {
        foreach {port load} $::env(BLOCK_SETUP_LOADS) {
            set_load $load [get_ports $port]
        }
    } else {
        set_load 0 [all_outputs]
    }
    foreach {port direction clock} $ports {
        if {$direction ne "input"} {
            continue
        }
        set object [get_ports $port]
        set period [get_property [get_clocks $clock] period]
        foreach edge {rise fall} {
            set paths [find_timing_paths -${edge}_from $object -path_delay $delay -sort_by_slack]
            if {![llength $paths]} {
                continue
            }
            set slack [get_property [lindex $paths 0] slack]
            set value [expr {$figure eq "setup" ? $period - $slack : -$slack}]
            puts $handle [format "%s\t%s\t%s\t%s\t%.3f" $port $clock $figure $edge $value]
        }
    }
}
close $handle
puts "block_port_timing: wrote $::env(BLOCK_FIGURES)"
