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
