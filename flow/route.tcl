# Routing of griffon_csd

source [file join [file dirname [info script]] common.tcl]

# Read both corners
# Setup is repaired at SS and hold at SS and FF, so each corner reads its own libraries;
# the macros have a typical view only, which both corners read.
proc read_corners {} {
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
    read_db $::env(FLOW_IN)
    read_constraints
    set_wire_values
}

# Read the constraints
# The functional constraints cut the scan ports, which scan shift alone times. Their hold
# checks do not depend on the period, so the hold side of those cuts is taken back, and
# hold repair covers the scan ports as shift needs.
proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
    unset_path_exceptions -hold -to [get_ports {scan_out[*]}]
}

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

# Report slack by clock
# Setup is reported at SS, hold at SS and at FF.
proc report_slacks {prefix} {
    foreach clock {clk_core clk_fe} {
        foreach {check delay corner} {setup max slow hold min slow hold_ff min fast} {
            set worst [find_timing_paths -path_group $clock -path_delay $delay -corner $corner -group_path_count 1]
            set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
            set failing [find_timing_paths -path_group $clock -path_delay $delay -corner $corner \
                -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
            set negative 0.0
            foreach path $failing {
                set negative [expr {$negative + [get_property $path slack]}]
            }
            figure ${prefix}${clock}_${check}_wns_ps [format %.1f $slack]
            figure ${prefix}${clock}_${check}_tns_ps [format %.1f $negative]
            figure ${prefix}${clock}_${check}_failing_endpoints [llength $failing]
        }
    }
}

# Report the worst clock transition
proc report_clock_transition {} {
    set worst 0.0
    set where ""
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set slew [get_property [get_pins $name] slew_max]
            if {$slew > $worst} {
                set worst $slew
                set where $name
            }
        }
    }
    figure worst_clock_transition_ps "[format %.1f $worst] at [string map {\\ {}} $where]"
}

# Set the routing layers
# Signals stay at or below M7, and M8 and M9 carry the power grid. Clock nets that reach
# no register or macro pin, the trunks and branches, keep to M6 and M7.
set_routing_layers -signal [setting floorplan_signal_layers] -clock M6-M7

# Keep every net that drives clock buffers on M6 and M7
# The clock range leaves out nets that drive clock gates beside buffers, because a gate's
# clock pin counts as a register's. The layout tool's per-net layer rule takes them all.
source $::env(FLOW_LAYOUT_HOOKS)
set trunks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            lappend trunks [$net getName]
            break
        }
    }
}
keep_nets_on_layers $trunks M6-M7
figure clock_trunk_nets [llength $trunks]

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
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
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
extract_parasitics -for_timing -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
report_slacks ""
report_clock_transition
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $out/paths.txt
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $out/hold_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 \
    -fields {slew capacitance fanout} -digits 1 \
    > $out/hold_paths_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_clock_skew -setup -digits 1 > $out/skew.txt
report_clock_skew -hold -digits 1 >> $out/skew.txt
