# Routed-layout ECO of griffon_csd

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_corners
source $::env(FLOW_LAYOUT_HOOKS)
set_layer_rules

set block [ord::get_db_block]
set_dont_use [setting dont_use]

# Time the routed layout
report_extracted before_

# Take out the fill
remove_fillers

# Find the clock drivers to upsize
# Sign-off extraction read clock pins up to 1 ps slower than the flow's, and the limit at
# SS is 45 ps, so a driver whose load pins reach the aim moves one size up its ladder.
set aim [setting eco_clock_slew_aim]
set ladders {
    {BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
    {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC}
}
proc next_size {master} {
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> base suffix]} {
        return ""
    }
    foreach ladder $::ladders {
        set index [lsearch -exact $ladder $base]
        if {$index >= 0 && $index < [llength $ladder] - 1} {
            return [lindex $ladder [expr {$index + 1}]]$suffix
        }
    }
    return ""
}

set upsize [dict create]
set stuck {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    if {$driver eq "" || $worst < $aim} {
        continue
    }
    set larger [next_size [[$driver getMaster] getName]]
    if {$larger eq ""} {
        lappend stuck "[plain_name $driver] [format %.1f $worst]"
    } else {
        dict set upsize $driver $larger
    }
}
figure clock_drivers_upsized [dict size $upsize]
figure clock_drivers_at_largest [llength $stuck]

# Find the scan enable drivers to upsize
# Case analysis holds scan_en, so this flow times none of its nets, while sign-off judges
# their slew: route-7 left 85.3 ps at SS behind an INVxp33 of the kept tree. Without the
# case analysis, a tree driver whose load pins reach the aim moves one size up its ladder.
proc scan_enable_drivers {} {
    unset_case_analysis [get_ports scan_en]
    set drivers {}
    set pending [list [[$::block findBTerm scan_en] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set driver ""
        set worst 0.0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
                continue
            }
            set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
            set worst [expr {max($worst, $slew)}]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
        lappend drivers [list $driver $worst]
    }
    set_case_analysis 0 [get_ports scan_en]
    return $drivers
}

set scan_aim [setting eco_scan_enable_slew_aim]
lappend ladders {INVxp33 INVxp67 INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8} \
    {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f} {HB1xp67 BUFx2}
set scan_kept {}
set scan_worst 0.0
foreach entry [scan_enable_drivers] {
    lassign $entry driver worst
    set scan_worst [expr {max($scan_worst, $worst)}]
    if {$driver eq "" || $worst < $scan_aim} {
        continue
    }
    set larger [next_size [[$driver getMaster] getName]]
    if {$larger eq ""} {
        puts "eco: scan enable driver [plain_name $driver] is at its largest size, [format %.1f $worst] ps"
    } else {
        dict set upsize $driver $larger
        lappend scan_kept [$driver getName]
    }
}
figure before_scan_enable_worst_slew_ps [format %.1f $scan_worst]
figure scan_enable_drivers_upsized [llength $scan_kept]

# Upsize them and route their nets again
global_route -start_incremental
set touched [dict create]
dict for {inst larger} $upsize {
    $inst setDoNotTouch 0
    replace_cell [$inst getName] $larger
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched $net 1
        }
    }
}
detailed_placement
foreach name $scan_kept {
    [$block findInst $name] setDoNotTouch 1
}
foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $out/drc_clock.rpt -verbose 0
report_extracted clock_

# Repair setup and hold on extracted wires
# Both keep a few picoseconds in hand for the difference between this extraction and
# sign-off's.
repair_routed [setting eco_setup_margin] [setting eco_hold_margin] $::env(FLOW_PLATFORM)/rcx_patterns.rules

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
figure antenna_violations [check_antennas -report_file $out/antenna.txt]

# Save before extraction
save_stage eco 1

# Time the repaired layout
report_extracted ""
set scan_worst 0.0
foreach entry [scan_enable_drivers] {
    set scan_worst [expr {max($scan_worst, [lindex $entry 1])}]
}
figure scan_enable_worst_slew_ps [format %.1f $scan_worst]
