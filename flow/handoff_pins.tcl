# Reference pins of the port budgets

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
read_views
read_db $::env(FLOW_IN)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(FLOW_SDC)

# Name the register nearest each clock's mean arrival
# The constraints ask the same helper while they are read, so the answer is the pin that
# their port budgets count from in this session.
set handle [open $out/reference_pins.tsv w]
foreach clock {clk_core clk_fe} {
    set words [at_mean_arrival $clock]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
        puts "Error: $clock has no reference pin; the clocks are not propagated"
        exit 1
    }
    set pin [get_full_name [lindex $words $index+1]]
    puts $handle "$clock\t$pin"
    figure reference_pin_$clock $pin
}
close $handle
