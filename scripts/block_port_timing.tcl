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

set handle [open $::env(BLOCK_FIGURES) w]
puts $handle "port\tclock\tfigure\tedge\tps"
foreach {port direction clock} $ports {
    set object [get_ports $port]
    if {$direction eq "input"} {
        set period [get_property [get_clocks $clock] period]
        foreach edge {rise fall} {
            foreach {figure delay} {setup max hold min} {
                set paths [find_timing_paths -${edge}_from $object -path_delay $delay -sort_by_slack]
                if {![llength $paths]} {
                    continue
                }
                set slack [get_property [lindex $paths 0] slack]
                set value [expr {$figure eq "setup" ? $period - $slack : -$slack}]
                puts $handle [format "%s\t%s\t%s\t%s\t%.3f" $port $clock $figure $edge $value]
            }
        }
    } else {
        # Arrivals need no check, so ports under a false path are timed too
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
close $handle
puts "block_port_timing: wrote $::env(BLOCK_FIGURES)"
