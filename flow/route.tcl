# Routing of griffon_csd

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_corners

# Check that the clocks are propagated
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        puts "Error: clock [get_name $clock] is not propagated"
        exit 1
    }
}

set block [ord::get_db_block]
set_dont_use [setting dont_use]
record_step start

# Set the routing layers
source $::env(FLOW_LAYOUT_HOOKS)
figure clock_trunk_nets [set_layer_rules]

# Reserve routing capacity
# M2 keeps a quarter of its tracks for pin access. With 0.25 on every layer 745 tracks
# stayed over the reserve, 468 of them on M2, while M5 to M7 were about 10% used, so the
# upper layers keep less back.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M7 0.15

# Route globally
# The router ends once every edge over its reduced capacity still has free tracks, so
# what stays over the reserve is reported and left to detailed routing.
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_wire_length -summary -global_route

# Repair on the global routes
# Extraction read up to 2% more slew than the global routes on a few long data nets, so
# the repair keeps 10% of each limit in hand. Hold keeps the margin of the clock tree stage.
set hold_margin 10
global_route -start_incremental
repair_design -slew_margin 10
record_step repair_design
repair_timing -setup
record_step repair_setup
repair_timing -hold -hold_margin $hold_margin
record_step repair_hold
detailed_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing

# Report timing
report_slacks global_
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $out/global_paths.txt
save_stage global

# Check antennas
# The kit's LEF has no antenna rules, so the check is expected to find nothing.
set antennas [check_antennas -report_file $out/antenna_global.txt]
figure global_antenna_violations $antennas

# Route in detail
detailed_route -output_drc $out/drc.rpt -verbose 1
set antennas [check_antennas -report_file $out/antenna.txt]
figure antenna_violations $antennas

# Fill the rows
filler_placement [lmap flavour [setting flavours] {string cat FILLER*_ASAP7_75t_$flavour}]
global_connect
set placement_ok [expr {[catch {check_placement -verbose -report_file_name $out/check_placement.txt} message] == 0}]
figure placement_legal $placement_ok

# Count the router's markers
drt::check_drc -output_file $out/drc_check.rpt
set markers 0
set handle [open $out/drc_check.rpt]
while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $handle
figure drc_markers $markers
figure wiring_faults [check_wiring]

# Save before extraction
# Extraction drops the router's patches, so the database and DEF are written first.
save_stage route 1
report_wire_length -summary -detailed_route

# Report timing on extracted wires
report_extracted ""
