# Hand-off layout views of griffon_csd

source [file join [file dirname [info script]] common.tcl]
read_views
read_db $::env(FLOW_IN)
global_connect

set block [ord::get_db_block]
set design [setting design]
set microns [$block getDbUnitsPerMicron]

# Write the abstract
# Every layer in use is blocked over the whole die, pins included. handoff_lef.py cuts the
# pins out and adds the M8 straps to the supply pins.
write_abstract_lef -bloat_occupied_layers $out/abstract.lef

# List the supply straps on M8 and M9
set handle [open $out/straps.tsv w]
puts $handle "net\tlayer\tx1\ty1\tx2\ty2"
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M8 M9}} {
                continue
            }
            set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                format %.3f [expr {double($value) / $microns}]
            }]
            puts $handle [join [list $name $layer {*}$corners] \t]
        }
    }
}
close $handle

# Write the netlists
# Cells without a signal pin (taps, fill, decaps) stay in the netlist with supplies only,
# which LVS reads, and leave the one for timing and simulation.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lmap term [$master getMTerms] {
            if {[$term getSigType] in {POWER GROUND}} continue
            set term
        }]
        if {![llength $signals]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd $out/$design.pg.v
figure physical_masters [llength $physical]
figure abstract $out/abstract.lef
