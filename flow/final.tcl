# Final layout of griffon_csd

source [file join [file dirname [info script]] common.tcl]
read_views
read_db $::env(FLOW_IN)

set block [ord::get_db_block]

# Join every supply pin
global_connect

# Count the cells
# Fill and taps stay out of the count, as sign-off counts placed cells.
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

# Write the layout and the netlist
set design [setting design]
write_def $out/$design.def
write_verilog $out/$design.v
figure def $out/$design.def
