# Timing model of griffon_csd at one corner

source [file join [file dirname [info script]] common.tcl]

# Read one corner alone
# With several corners loaded, the fast model took the slow clock-to-output and hid hold
# misses at the top, so each corner is written in a session of its own.
set ::clock_tree_built 1
read_views
read_db $::env(FLOW_IN)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(FLOW_SDC)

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
