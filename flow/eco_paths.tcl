# Paths of the ECO's registers

source [file join [file dirname [info script]] common.tcl]

# Read the layout at both corners
define_corners slow fast
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach library $::env(FLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FLOW_FAST_LIBS) {
    read_liberty -corner fast $library
}
read_def $::env(FLOW_IN)
set ::clock_tree_built 1
read_constraints
set_wire_values
extract_parasitics -for_timing -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules

# Report each register's setup at SS and hold at FF
foreach register $::env(ECO_REGISTERS) {
    set pin [get_pins "$register/D"]
    set name [string map {\\ {}} [get_full_name $pin]]
    foreach {check delay corner} {setup max slow hold min fast} {
        set path [find_timing_paths -to $pin -path_delay $delay -corner $corner]
        figure "${check}_ps $name" [format %.1f [get_property [lindex $path 0] slack]]
        report_checks -to $pin -path_delay $delay -corner $corner -fields {slew capacitance fanout} -digits 1 \
            >> $out/${check}_paths.txt
    }
}
