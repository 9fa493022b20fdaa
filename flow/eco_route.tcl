# Routing of a metal-only ECO

source [file join [file dirname [info script]] common.tcl]

# Read the patched layout
# The session reads the DEF, not a database, because holding wires as special wiring is
# known to crash on a read database.
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_IN)
set block [ord::get_db_block]

# Read the changed nets
set changed [dict create]
set handle [open $::env(FLOW_NETS)]
while {[gets $handle line] >= 0} {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "Error: no net $name in $::env(FLOW_IN)"
        exit 1
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        puts "Error: $name is a supply net"
        exit 1
    }
    dict set changed $net $name
}
close $handle
figure changed_nets [dict size $changed]

# Set the routing layers
source $::env(FLOW_LAYOUT_HOOKS)
set_layer_rules

# Hold every other net as special wiring
# An incremental route moves neighbouring nets and the clock trunks whatever their wire
# type, so each held net keeps its own shapes as special wiring, which the router leaves
# alone and routes around.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[dict exists $changed $net]} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        continue
    }
    if {[$net isSpecial]} {
        continue
    }
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
figure held_nets $held
figure held_shapes $held_shapes

# Reserve routing capacity as the routing stage does
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M7 0.15

# Route the changed nets
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
detailed_route -output_drc $out/drc.rpt -verbose 1

# Count the router's violations
if {![file exists $out/drc.rpt]} {
    puts "Error: the router wrote no violation report"
    exit 1
}
set violations 0
set handle [open $out/drc.rpt]
while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $handle
figure router_violations $violations

# Report the new wiring
set unrouted {}
dict for {net name} $changed {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
    }
}
figure unrouted_nets [llength $unrouted]
if {[llength $unrouted]} {
    puts "Error: nets left without wiring: [lrange $unrouted 0 9]"
}
write_def $out/session.def
figure session_def $out/session.def
