# Placement of griffon_csd

source [file join [file dirname [info script]] common.tcl]
read_stage

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_dont_use [setting dont_use]
record_step start

# Place globally
# Timing weights the nets, but the placer's own repair passes are not kept. Kept, they
# added 47,575 buffers that setup repair partly took out again (12,940), and the routed
# layout had 3,490 more cells and 7% more wire for 1.5 ps less setup slack.
global_placement -timing_driven -keep_resize_below_overflow 0 -density [setting place_density] \
    -random_seed [setting place_seed]
record_step global_placement

# Find the clock of a pin
# The clock net is followed back through clock gates, buffers and inverters to its port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[info exists ::clock_of($net)]} {
            return $::clock_of($net)
        }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set ::clock_of($net) [[lindex $bterms 0] getName]
            return $::clock_of($net)
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Legalize, then add the spare cells
detailed_placement
source [file join [file dirname [info script]] spares.tcl]
record_step spares

# Sort the scan flops by clock
# Spare flops stay out of the chains, so that an ECO can join one by metal.
set core_flops {}
set fe_flops {}
set spares_skipped 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match [setting spare_prefix]_* [$inst getName]]} {
        incr spares_skipped
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set entry [list $inst $x $y]
    switch -- $clock {
        clk_core {lappend core_flops $entry}
        clk_fe {lappend fe_flops $entry}
        default {
            puts "Error: scan flop [plain_name $inst] has no clock port ($clock)"
            exit 1
        }
    }
}

# Order a chain in a U
# The chain runs down the west half of its column and back up the east half, so both ends
# lie near the north edge where its pins are.
proc u_order {flops} {
    set flops [lsort -integer -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $flops 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 2 [lrange $flops $half end]]
    return [concat $west $east]
}

# Split the clk_core flops into columns
# Columns of equal flop count, west to east, balance the chains to within one flop.
set chains [setting scan_chains_core]
set core_flops [lsort -integer -index 1 $core_flops]
set total [llength $core_flops]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $chains}]
    set order($chain) [u_order [lrange $core_flops $start [expr {$end - 1}]]]
    set start $end
}
set order([setting scan_chain_fe]) [u_order $fe_flops]
figure scan_spares_skipped $spares_skipped

# Find synchronizer first stages
# A first stage is a flop of a synchronizer whose D comes from outside that synchronizer.
# D is followed back through buffers and inverters, because synthesis puts an inverter
# inside the synchronizer in front of the first stage of a QN flop.
proc data_source {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set first_stages [dict create]
dict for {path insts} [insts_under [unit_paths sync_cell]] {
    foreach inst $insts {
        set data [$inst findITerm D]
        if {$data eq "NULL" || [$data getNet] eq "NULL"} {
            continue
        }
        set source [data_source [$data getNet]]
        if {$source eq "" || [string first "$path." [plain_name $source]] != 0} {
            dict set first_stages $inst 1
        }
    }
}
figure synchronizer_first_stages [dict size $first_stages]

# Net of a port, made if the port has none
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# Net of a flop output, made if it has none
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_QN"]
        $iterm connect $net
    }
    return $net
}

# Remove logic that only drove a port
# The RTL ties scan_out low; once the port leaves that net, its tie cell and port buffer
# drive nothing and go.
proc remove_unread {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq ""} {
            return
        }
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Stitch the chains
foreach chain [lsort -integer [array names order]] {
    set flops [lmap entry $order($chain) {lindex $entry 0}]
    # End the chain on the last flop that is no first stage, so that scan_out loads
    # no synchronizer's first stage
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        if {![dict exists $first_stages [lindex $flops $index]]} {
            break
        }
    }
    if {$index >= 0 && $index < [llength $flops] - 1} {
        set last [lindex $flops $index]
        set flops [concat [lreplace $flops $index $index] [list $last]]
    }
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$old ne "NULL"} {
        remove_unread $old
    }
    figure chain_$chain [llength $flops]
}

# Read the constraints again
# The functional constraints cut the scan ports only where they reach flops, which they do
# once the chains are stitched.
read_sdc $::env(FLOW_SDC)

# Legalize
detailed_placement

# Repair slew, load and fanout
# scan_en is held low by case analysis in the functional constraints, so -case_ports is
# needed to give it a buffer tree.
estimate_parasitics -placement
repair_design -case_ports
record_step repair_design
detailed_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup
record_step repair_setup
detailed_placement
improve_placement

# Buffer inputs that meet logic
# The timing-driven placer may remap a port's first buffer into a gate, which then loads
# the port directly (rpt_tready, beside a NOR2, in the first release 1.1 layout). Each
# input but the clocks that reaches anything but a buffer or an inverter gets a buffer of
# its own, kept from later repairs, since setup repair took the first such buffer out.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_buffer_cell BUFx4f_ASAP7_75t_[lindex [setting flavours] 0]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
        continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set logic 1
        }
    }
    if {$logic} {
        set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] -buffer_name port_buffer]
        [[ord::get_db_block] findInst [get_full_name $buffer]] setDoNotTouch 1
        incr port_buffers
    }
}
figure port_buffers_added $port_buffers
detailed_placement

# Join the new cells to the supplies
global_connect
estimate_parasitics -placement

# Report timing
# Clocks are ideal until the tree is built; derates, uncertainty and the scan flops are in.
report_checks -path_delay max -group_path_count 20 -format end > $out/endpoints.txt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
check_setup -verbose > $out/check_setup.txt

# List the endpoints that nothing times
# check_setup also lists endpoints that a set_max_delay alone times; those have a timed
# path and are left out.
tee -variable setup -quiet {check_setup -verbose -unconstrained_endpoints}
set handle [open $out/unconstrained.txt w]
foreach line [split $setup \n] {
    if {![regexp {^  (\S+)$} $line -> name]} {
        continue
    }
    if {[llength [find_timing_paths -to [get_pins $name] -path_delay max]] == 0} {
        puts $handle $name
    }
}
close $handle
foreach clock {clk_core clk_fe} {
    set worst [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
    set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
    set failing [find_timing_paths -path_group $clock -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0]
    set negative 0.0
    foreach path $failing {
        set negative [expr {$negative + [get_property $path slack]}]
    }
    figure ${clock}_wns_ps $slack
    figure ${clock}_tns_ps [format %.1f $negative]
    figure ${clock}_failing_endpoints [llength $failing]
}

# Report the cell mix
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr counts macro
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        dict incr counts tap
    } else {
        dict incr counts cell
        regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
        dict incr counts $flavour
    }
}
figure cells [dict get $counts cell]
foreach flavour [setting flavours] {
    set count [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
    figure share_$flavour [format %.4f [expr {double($count) / [dict get $counts cell]}]]
}

# Report utilization
# Cells, taps and macros over the core, as sign-off counts it.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
figure utilization [format %.4f [expr {[area_of [$block getInsts]] / $core_area}]]

# Report the density of each region
# All cells whose centre lies in a region count, over the row area inside it.
proc row_area {box} {
    lassign $box x0 y0 x1 y1
    set area 0.0
    foreach row [$::block getRows] {
        set bbox [$row getBBox]
        set width [expr {min($x1, [$bbox xMax]) - max($x0, [$bbox xMin])}]
        set height [expr {min($y1, [$bbox yMax]) - max($y0, [$bbox yMin])}]
        if {$width > 0 && $height > 0} {
            set area [expr {$area + double($width) * $height}]
        }
    }
    return [expr {$area / $::dbu / $::dbu}]
}
set handle [open $::env(FLOW_REGIONS)]
while {[gets $handle line] >= 0} {
    if {![regexp {^region_(\S+) (.*)$} $line -> name box]} {
        continue
    }
    set bounds [lmap value $box {expr {round($value * $dbu)}}]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set bbox [$inst getBBox]
        set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
        if {$x >= [lindex $bounds 0] && $x < [lindex $bounds 2] && $y >= [lindex $bounds 1] && $y < [lindex $bounds 3]} {
            set area [expr {$area + [master_area $master]}]
        }
    }
    figure density_$name [format %.4f [expr {$area / [row_area $bounds]}]]
}
close $handle

# Check placement and supplies
set placement_ok [expr {[catch {check_placement -verbose -report_file_name $out/check_placement.txt} message] == 0}]
figure placement_legal $placement_ok
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
figure open_supply_pins $open_supplies
foreach net {VDD VSS} {
    set connected [expr {![catch {check_power_grid -net $net -error_file $out/$net.errors} result] && $result}]
    figure grid_$net [expr {$connected ? "connected" : "broken"}]
}

save_stage place 1
write_verilog $out/[setting design].v
