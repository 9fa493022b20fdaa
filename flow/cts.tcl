# Clock tree of griffon_csd

source [file join [file dirname [info script]] common.tcl]

read_corners

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_dont_use [setting dont_use]
record_step start

# Estimate clock wires on M5
# The platform's clock value (51 ohm/um) is far above that of the upper layers that the
# trunks take; M5's (19 ohm/um) is close to what the routed tree sees.
set_wire_rc -clock -layer M5

# Keep the trunks on M6 and M7
# The clock range applies to clock nets that reach no register or macro clock pin, so the
# trunks and branches take M6 and M7 while the leaf nets route as signals.
set_routing_layers -signal [setting floorplan_signal_layers] -clock M6-M7

# Helpers for the macro branches
proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
    return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [microns $x] [microns $y]]
}

proc is_buffer {inst} {
    return [regexp {^BUFx} [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Find the net that a trunk buffers
# Only buffers are passed, so a net behind a clock gate or an inverter keeps its own root.
proc clock_root {net} {
    while {[set driver [net_driver $net]] ne "" && [is_buffer [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# Place a pin's own buffer
# It stands 3 um off the macro edge that holds the pin.
proc end_point {pin} {
    lassign [pin_xy $pin] x y
    set box [[$pin getInst] getBBox]
    set centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    return [list [expr {$x + ($x > $centre ? 3.0 : -3.0)}] $y]
}

# Take the macro gates off the clock
# Each macro is clocked through a clock gate in its wrapper, with a large buffer of its own
# between gate and pin, because one clock pin loads as much as about fifty registers. Gate
# and buffer stand beside the pin, and the gates are hung on the register tree once it
# stands, on branches whose arrival is chosen, rather than left to the tree builder.
set library_suffix _ASAP7_75t_[lindex [setting flavours] 0]
set end_cell BUFx24$library_suffix
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set gated [$pin getNet]
    set gate [[net_driver $gated] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        puts "Error: [pin_name $pin] is not driven by a clock gate"
        exit 1
    }
    set gate_pin($pin) [$gate findITerm CLK]
    set macro_clock($pin) [$gate_pin($pin) getNet]
    $gate_pin($pin) disconnect
    $gated setSigType CLOCK

    # Put the gate and the end buffer beside the pin
    lassign [end_point $pin] x y
    set step [expr {$x > [lindex [pin_xy $pin] 0] ? 3.0 : -3.0}]
    $gate setLocation [expr {round(($x + $step) * $dbu)}] [expr {round($y * $dbu)}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $end_cell] "[$gate getName]_end"]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    $pin disconnect
    [$buffer findITerm A] connect $gated
    set end_net [odb::dbNet_create $block "[$gate getName]_end_net"]
    $end_net setSigType CLOCK
    [$buffer findITerm Y] connect $end_net
    $pin connect $end_net
    lappend macro_pins $pin
}
figure macros_hung [llength $macro_pins]

# Build the trees
# The clock transition limit at SS is 45 ps. Given as -max_slew, it lets the leaves aim at
# 40.5 ps; left to the constraints, they aimed at 34.6 ps and cost 37 ps more insertion
# delay. Repeaters stand at most 100 um apart.
set tree_cells [lmap size {6f 8 12f 16f 24} {string cat BUFx$size $library_suffix}]
set branch_cell BUFx12f$library_suffix
clock_tree_synthesis -root_buf BUFx16f$library_suffix -buf_list $tree_cells \
    -max_slew 45 -max_skew 40 -distance_between_buffers 100
record_step clock_tree

# Time with the built tree
# Reading the constraints again propagates the clocks and moves the port budgets to the
# mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Reorder the scan chains by clock leaf
# Neighbours in a chain that hang on different leaves of the tree missed hold at FF by up to
# 40 ps, and their SI paths took 8,700 of 10,700 hold buffers. Each chain keeps its flops
# and both ends; the flops in between are grouped by leaf net, in the order in which the
# leaves first appear, so a chain changes leaf only between groups. Placement may have
# reached an SI through buffers or a pair of inverters; each SI is now joined straight to
# its predecessor's QN, which carries the same value, and the cells that only fed it go.
proc scan_successor {net} {
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && !$inverted} {
                return $iterm
            }
            if {[regexp {^(BUF|HB)} $master]} {
                lappend pending [[$inst findITerm Y] getNet] $inverted
            } elseif {[regexp {^INV} $master]} {
                lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
            }
        }
    }
    return ""
}

proc drop_unread {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {$driver eq "" || [llength [$net getITerms]] > 1} {
            return
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            return
        }
        set next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

proc hop_length {from to} {
    lassign [pin_xy [$from findITerm QN]] x0 y0
    lassign [pin_xy [$to findITerm SI]] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

set hops_before 0.0
set hops_after 0.0
set leaf_changes_before 0
set leaf_changes_after 0
for {set chain 0} {$chain <= max([setting scan_chains_core], [setting scan_chain_fe])} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {[set pin [scan_successor $net]] ne ""} {
        lappend flops [$pin getInst]
        set net [[[$pin getInst] findITerm QN] getNet]
    }
    if {[llength $flops] < 3} {
        puts "Error: scan chain $chain could not be traced"
        exit 1
    }

    # Group the inner flops by leaf
    set groups [dict create]
    foreach inst [lrange $flops 1 end-1] {
        dict lappend groups [[$inst findITerm CLK] getNet] $inst
    }
    set order [concat [lindex $flops 0] {*}[dict values $groups] [lindex $flops end]]

    # Rewire each SI to its new predecessor
    for {set index 1} {$index < [llength $order]} {incr index} {
        set previous [lindex $order [expr {$index - 1}]]
        set inst [lindex $order $index]
        set hops_before [expr {$hops_before + [hop_length [lindex $flops [expr {$index - 1}]] [lindex $flops $index]]}]
        set hops_after [expr {$hops_after + [hop_length $previous $inst]}]
        foreach {list counter} {flops leaf_changes_before order leaf_changes_after} {
            set one [lindex [set $list] [expr {$index - 1}]]
            set two [lindex [set $list] $index]
            if {[[$one findITerm CLK] getNet] ne [[$two findITerm CLK] getNet]} {
                incr $counter
            }
        }
        set input [$inst findITerm SI]
        set target [[$previous findITerm QN] getNet]
        set old [$input getNet]
        if {$old ne $target} {
            $input disconnect
            $input connect $target
            drop_unread $old
        }
    }
}
figure scan_leaf_changes "[expr {$leaf_changes_before}] before, $leaf_changes_after after"
figure scan_hop_length_um "[format %.0f $hops_before] before, [format %.0f $hops_after] after"
estimate_parasitics -placement

# Find the tree's nets
# A trunk net is driven by a tree buffer and feeds only tree buffers; a leaf net reaches
# register clock pins.
set trunk_nets {}
set register_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [net_driver $net]
    set loads 0
    set buffers 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            incr buffers
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
            lappend register_pins $iterm
        }
    }
    if {$driver ne "" && [is_buffer [$driver getInst]] && $loads == $buffers} {
        lappend trunk_nets $net
    }
}
foreach net $trunk_nets {
    set trunk_root($net) [clock_root $net]
}

# Measure the register arrival
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}
set clk_core_pins [lmap pin $register_pins {
    expr {[get_name [get_property [get_pins [pin_name $pin]] clocks]] eq "clk_core" ? $pin : [continue]}
}]
set register_mean [mean_arrival $clk_core_pins]
figure clk_core_register_mean_ps [format %.1f $register_mean]

# Group the macro clock pins
# Grid macros that face each other across a channel share a branch down its middle; the
# ninth column and the metric macros each get their own.
set groups {}
foreach pin [lsort -command {apply {{a b} {
    lassign [pin_xy $a] xa ya
    lassign [pin_xy $b] xb yb
    expr {$ya != $yb ? ($ya < $yb ? -1 : 1) : ($xa < $xb ? -1 : 1)}
}}} $macro_pins] {
    lassign [pin_xy $pin] x y
    set last [lindex $groups end]
    if {[llength $last] && [lindex [pin_xy [lindex $last end]] 1] == $y
        && $x - [lindex [pin_xy [lindex $last end]] 0] < 20.0
        && [[[$pin getInst] getMaster] getName] eq [setting grid_macro]} {
        lset groups end [concat $last [list $pin]]
    } else {
        lappend groups [list $pin]
    }
}

# Read the band from the floorplan
set handle [open $::env(FLOW_REGIONS)]
while {[gets $handle line] >= 0} {
    if {[regexp {^region_band (\S+) (\S+) (\S+) (\S+)} $line -> band_x0 band_y0 band_x1 band_y1]} {
        break
    }
}
close $handle

# Lay out each branch
# A grid branch runs down the middle of its channel from the band's edge to the macro end,
# with repeaters at most 100 um apart, and ends on the clock pins of its macros' gates.
set branch_spacing 100.0
set early_target 30.0
proc chain_points {pins} {
    set xs [lmap pin $pins {lindex [pin_xy $pin] 0}]
    set y [lindex [pin_xy [lindex $pins 0]] 1]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    if {[[[[lindex $pins 0] getInst] getMaster] getName] ne [setting grid_macro]} {
        return {}
    }
    if {[llength $pins] == 1} {
        set x [expr {$x + 4.0}]
    }
    if {$y > $::band_y1} {
        set start [expr {$::band_y1 - 2.0}]
        set end [expr {$y - 6.0}]
    } else {
        set start [expr {$::band_y0 + 2.0}]
        set end [expr {$y + 6.0}]
    }
    set segments [expr {int(ceil(abs($end - $start) / $::branch_spacing))}]
    set points {}
    for {set step 0} {$step <= $segments} {incr step} {
        lappend points [list $x [expr {$start + ($end - $start) * $step / $segments}]]
    }
    return $points
}

# Pick a tap for a branch
# The tap is the trunk net within a radius of the branch's start whose arrival, with the
# branch's own delay and about 0.3 ps per micron of lead-in, best meets the target. The
# radius is 150 um, and 300 um where the near taps are all tried, because gate and end
# buffer take about 70 ps and the far grid branches then need a tap nearer the root.
proc tap_distance {net point} {
    lassign [pin_xy [net_driver $net]] x y
    return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

# Tap only the macro's own clock
# A trunk of the other clock or behind a clock gate may lie as near, and would change what
# clocks the macro.
proc pick_tap {point target delay root radius} {
    set best ""
    set best_cost 1e9
    foreach net $::trunk_nets {
        set distance [tap_distance $net $point]
        if {$distance > $radius || $::trunk_root($net) ne $root} {
            continue
        }
        set cost [expr {abs([arrival [net_driver $net]] + $delay + 0.3 * $distance - $target)}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    return $best
}

# Lead a branch from its tap
# A repeater beside the tap's driver keeps the trunk net short; more follow on the straight
# line to the branch's start, at most a spacing apart.
proc lead_in {start tap} {
    lassign [pin_xy [net_driver $tap]] x0 y0
    lassign $start x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length < 15.0} {
        return {}
    }
    set steps [expr {int(ceil($length / $::branch_spacing))}]
    set lead {}
    for {set step 0} {$step < $steps} {incr step} {
        set share [expr {double($step) / $steps}]
        lappend lead [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    return $lead
}

# End a lead-in beside the gate
# A branch without a channel chain would otherwise reach its gate over up to 100 um of wire
# from the last lead-in repeater, which gave 46.7 ps at the gate's clock pin.
proc branch_points {start tap chain} {
    set lead [lead_in $start $tap]
    if {[llength $chain] || ![llength $lead]} {
        return [concat $lead $chain]
    }
    return [concat $lead [list $start]]
}

# Build a branch
proc add_buffer {name cell point input} {
    lassign $point x y
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block "${name}_net"]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $inst
}

proc build_branch {name pins points tap} {
    set input $tap
    set cells {}
    foreach point $points {
        set inst [add_buffer ${name}_[llength $cells] $::branch_cell $point $input]
        set input [[$inst findITerm Y] getNet]
        lappend cells $inst
    }
    foreach pin $pins {
        $::gate_pin($pin) connect $input
    }
    return $cells
}

proc remove_branch {cells} {
    foreach cell $cells {
        set net [[$cell findITerm Y] getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                $iterm disconnect
            }
        }
        odb::dbNet_destroy $net
        odb::dbInst_destroy $cell
    }
}

# Hang the macro gates
# A first branch guesses 30 ps a stage, gate and end buffer included; later tries take the
# delay measured on the last one, and the branch nearest the target is kept. The target is
# taken at the macro pin, so the gate's clock pin aims earlier by the delay of gate and end
# buffer. The macros aim 30 ps ahead of the registers, which helps hold at their inputs and
# costs nothing on the read paths.
set target [expr {$register_mean - $early_target}]
set branch 0
foreach pins $groups {
    set chain [chain_points $pins]
    set start [expr {[llength $chain] ? [lindex $chain 0] : [end_point [lindex $pins 0]]}]
    set delay [expr {30.0 * ([llength $chain] + 2)}]
    set tried {}
    set root $macro_clock([lindex $pins 0])
    foreach pin $pins {
        if {$macro_clock($pin) ne $root} {
            puts "Error: macros of one branch on different clocks: [pin_name $pin]"
            exit 1
        }
    }
    set best ""
    set best_miss 1e9
    for {set round 0} {$round < 4} {incr round} {
        set tap [pick_tap $start $target $delay $root 150.0]
        if {$tap eq "" || $tap in $tried} {
            set tap [pick_tap $start $target $delay $root 300.0]
        }
        if {$tap eq ""} {
            puts "Error: no trunk net near $start for [pin_name [lindex $pins 0]]"
            exit 1
        }
        if {$tap in $tried} {
            break
        }
        lappend tried $tap
        set cells [build_branch clock_branch_$branch $pins [branch_points $start $tap $chain] $tap]
        estimate_parasitics -placement
        set reached [arrival [lindex $pins 0]]
        set delay [expr {$reached - [arrival [net_driver $tap]] - 0.3 * [tap_distance $tap $start]}]
        puts [format "cts: branch %d try %d tap %s at %.1f ps, %.0f um, reached %.1f ps, target %.1f ps" \
            $branch $round [$tap getName] [arrival [net_driver $tap]] [tap_distance $tap $start] $reached $target]
        remove_branch $cells
        foreach pin $pins {
            $::gate_pin($pin) disconnect
        }
        if {abs($reached - $target) < $best_miss} {
            set best $tap
            set best_miss [expr {abs($reached - $target)}]
        }
        if {$best_miss <= 10.0} {
            break
        }
    }
    build_branch clock_branch_$branch $pins [branch_points $start $best $chain] $best
    estimate_parasitics -placement
    foreach pin $pins {
        figure macro_arrival_ps "[plain_name [$pin getInst]] gate [format %.1f [arrival $gate_pin($pin)]] pin [format %.1f [arrival $pin]]"
    }
    incr branch
}

# Legalize the tree
record_step macro_branches
detailed_placement
estimate_parasitics -placement

# Report the tree before repair
report_clock_skew -setup -digits 1 > $out/skew_built.txt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $out/paths_built.txt

# Repair the scan enable tree
# Case analysis holds scan_en low, so its nets carry no slew, repair passes them by and
# setup repair takes out their buffers, while sign-off judges them: placement left slews
# of up to 595 ps at SE pins behind small inverters. The tree is repaired without the case
# analysis, which the constraints then set again, and its cells are kept from later repairs.
# Routing can't repair the kept tree, so it keeps the routing stage's 10% of each limit in
# hand: with none, five clock-gate SE pins reached 77.5 ps on the routed wires.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 10
record_step scan_enable
read_constraints
set pending [list [[$block findBTerm scan_en] getNet]]
set kept 0
while {[llength $pending]} {
    set pending [lassign $pending net]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            lappend pending [[$inst findITerm Y] getNet]
            incr kept
        }
    }
}
figure scan_enable_cells_kept $kept
estimate_parasitics -placement

# Repair slew, load and fanout
# The tree builder upsizes clock gates, whose enable drivers then see far more load.
repair_design
record_step repair_design
detailed_placement
estimate_parasitics -placement

# Repair setup, then hold
# Hold is repaired at SS and FF together, with 10 ps in hand for what routing changes.
set hold_margin 10
repair_timing -setup
record_step repair_setup
repair_timing -hold -hold_margin $hold_margin
record_step repair_hold
detailed_placement
global_connect
estimate_parasitics -placement

# Upsize the drivers of slow clock pins
# Legalizing after repair moves a few registers away from their leaf buffer, and extracted
# wires gave clock gate pins up to 4 ps more than these estimates, so a pin over 40 ps
# gets a larger driver.
set clock_slew_aim 40.0
set upsized 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
        continue
    }
    set slow 0
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver && [get_property [get_pins [pin_name $iterm]] slew_max] > $clock_slew_aim} {
            set slow 1
        }
    }
    set inst [$driver getInst]
    set index [lsearch $tree_cells [[$inst getMaster] getName]]
    if {$slow && $index >= 0 && $index < [llength $tree_cells] - 1} {
        replace_cell [$inst getName] [lindex $tree_cells [expr {$index + 1}]]
        incr upsized
    }
}
figure clock_buffers_upsized $upsized
detailed_placement
estimate_parasitics -placement

# Report timing
report_checks -path_delay max -group_path_count 20 -format end > $out/endpoints.txt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $out/paths.txt
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $out/hold_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 \
    -fields {slew capacitance fanout} -digits 1 \
    > $out/hold_paths_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_clock_skew -setup -digits 1 > $out/skew.txt
report_clock_skew -hold -digits 1 >> $out/skew.txt
report_slacks ""

# Report the clock arrivals
# Insertion delay and spread are taken at the register clock pins, the macros apart.
foreach clock {clk_core clk_fe} {
    set arrivals {}
    foreach pin $register_pins {
        set sta_pin [get_pins [pin_name $pin]]
        if {[get_name [get_property $sta_pin clocks]] eq $clock} {
            lappend arrivals [get_property $sta_pin arrival_max_rise]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    figure ${clock}_registers [llength $arrivals]
    figure ${clock}_insertion_ps "[format %.1f [tcl::mathfunc::min {*}$arrivals]] to [format %.1f [tcl::mathfunc::max {*}$arrivals]], mean [format %.1f $mean]"
    figure ${clock}_register_spread_ps [format %.1f [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
}
set macro_arrivals [lmap pin $macro_pins {arrival $pin}]
figure macro_insertion_ps "[format %.1f [tcl::mathfunc::min {*}$macro_arrivals]] to [format %.1f [tcl::mathfunc::max {*}$macro_arrivals]]"

# Report the worst clock transition
# Every clock net's loads count: registers, clock gates, macros and tree buffers.
set worst_slew 0.0
set worst_pin ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set slew [get_property [get_pins [pin_name $iterm]] slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [pin_name $iterm]
        }
    }
}
figure worst_clock_transition_ps "[format %.1f $worst_slew] at [string map {\\ {}} $worst_pin]"

# Report the cell mix
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    dict incr counts cells
    set output [$inst findITerm Y]
    if {[is_buffer $inst] || [regexp {^(HB|INV)} [$master getName]]} {
        dict incr counts buffers
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            dict incr counts clock_buffers
        }
    }
}
dict for {name count} $counts {
    figure $name $count
}
set core [$block getCoreArea]
figure utilization [format %.4f [expr {[area_of [$block getInsts]] / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]]

# Check placement
set placement_ok [expr {[catch {check_placement -verbose -report_file_name $out/check_placement.txt} message] == 0}]
figure placement_legal $placement_ok

save_stage cts 1
