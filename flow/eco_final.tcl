# Netlist and database of a metal-only ECO's layout

source [file join [file dirname [info script]] common.tcl]
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_IN)
set block [ord::get_db_block]

# Count the cells
# Fill and taps stay out of the count, as in the final stage.
set counts [dict create cells 0 fill 0 taps 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr counts macros
    } elseif {[$master getType] eq "CORE_SPACER"} {
        dict incr counts fill
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        dict incr counts taps
    } else {
        dict incr counts cells
    }
}
dict for {name count} $counts {
    figure $name $count
}
write_verilog $out/[setting design].v
write_db $out/[setting design].odb
