# Hand-off timing views read back in sta

# Read the models
foreach model $::env(HANDOFF_MODELS) {
    read_liberty $model
    set cell [lindex [get_lib_cells [file rootname [file tail $model]]/*] 0]
    set pins [get_lib_pins -of_objects $cell]
    puts "check_handoff_timing: $model: cell [get_name $cell], [llength $pins] pins, area [get_property $cell area]"
}

# Time the block in one mode
foreach library $::env(BLOCK_LIBS) {
    read_liberty $library
}
read_verilog $::env(BLOCK_NETLIST)
link_design $::env(BLOCK_TOP)
read_spef $::env(BLOCK_SPEF)
read_sdc $::env(BLOCK_SDC)
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        puts "check_handoff_timing: FAIL, [get_name $clock] is not propagated"
        exit 1
    }
}
set instances [llength [get_cells *]]
puts "check_handoff_timing: [file tail $::env(BLOCK_SDC)]: $instances instances"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
