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

# Open the figures
set handle [open $::env(BLOCK_FIGURES) w]
puts $handle "port\tclock\tfigure\tedge\tload_ff\tps\twire_ps\tslew_ps"
set clocks {}
foreach {port direction clock} $ports {
    dict set clocks $port $clock
}

# Arrival, wire delay and transition of one output
proc time_output {handle port clock figure edge load} {
    set delay [dict get {clock_to_output max clock_to_output_min min} $figure]
    set paths [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay -unconstrained]
    if {![llength $paths]} {
        return
    }
    set points [get_property [lindex $paths 0] points]
    set arrival [get_property [lindex $points end] arrival]
    set wire [expr {$arrival - [get_property [lindex $points end-1] arrival]}]
    set slew [get_property [get_property [lindex $points end] pin] slew_${delay}_$edge]
    puts $handle [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f" $port $clock $figure $edge $load $arrival $wire $slew]
}

# Annotate the output nets again after each change of their loads
# The timer reduces each net's parasitics with the port's load of the moment and keeps that
# reduction when the load changes. A smaller load then times as the old one, and a larger one
# as a lumped load without the wire. Reading the output nets' parasitics again makes the timer
# reduce them anew, with the figures of a session that starts at the new load.
proc reload_output_nets {} {
    read_spef $::env(BLOCK_OUTPUT_SPEF)
}

# Time the outputs at the constraints' load
# Arrivals need no check, so ports under a false path are timed too
set budget $::env(BLOCK_OUTPUT_LOAD)
foreach {port direction clock} $ports {
    if {$direction eq "output"} {
        foreach edge {rise fall} {
            foreach figure {clock_to_output clock_to_output_min} {
                time_output $handle $port $clock $figure $edge $budget
            }
        }
    }
}

# Step every output through its tables' load indexes together
# Each table has a load axis of its own and sees the pin capacitance of its own side and edge,
# so its load is set by edge and by -max or -min alone. A shorter table keeps its last load.
set started [clock milliseconds]
set tables {}
set steps 0
foreach {port figure edge loads} $::env(BLOCK_OUTPUT_LOADS) {
    lappend tables $port $figure $edge $loads
    set steps [expr {max($steps, [llength $loads])}]
}
for {set step 0} {$step < $steps} {incr step} {
    foreach {port figure edge loads} $tables {
        if {$step < [llength $loads]} {
            set side [dict get {clock_to_output -max clock_to_output_min -min} $figure]
            set_load -$edge $side [lindex $loads $step] [get_ports $port]
        }
    }
    reload_output_nets
    foreach {port figure edge loads} $tables {
        if {$step < [llength $loads]} {
            time_output $handle $port [dict get $clocks $port] $figure $edge [lindex $loads $step]
        }
    }
    puts "block_port_timing: outputs timed at load index [expr {$step + 1}] of $steps,\
        [expr {([clock milliseconds] - $started) / 1000}] s"
}

# Time the inputs at the loads of the model
# An input's check can depend on the load of an output whose net feeds the input's logic, so
# the setup of each input is timed with each output at the largest load of its tables in the
# model, and the hold with no load outside the block, as the model step times them.
foreach {figure delay} {setup max hold min} {
    if {$figure eq "setup"} {
        foreach {port load} $::env(BLOCK_SETUP_LOADS) {
            set_load $load [get_ports $port]
        }
    } else {
        set_load 0 [all_outputs]
    }
    reload_output_nets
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
            puts $handle [format "%s\t%s\t%s\t%s\t\t%.3f\t\t" $port $clock $figure $edge $value]
        }
    }
}
close $handle
puts "block_port_timing: wrote $::env(BLOCK_FIGURES)"
