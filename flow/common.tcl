# Common steps of the layout stages

# Read the settings
proc read_settings {path} {
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*([a-z_]+)\s*=\s*(.*?)\s*$} $line -> name value]} {
            set ::settings($name) $value
        }
    }
    close $handle
}

proc setting {name} {
    return $::settings($name)
}

read_settings $::env(FLOW_SETTINGS)
set out $::env(FLOW_OUT)
file mkdir $out

# Report a figure to the log and the stage's figure file
proc figure {name value} {
    puts "[file tail $::out]: $name $value"
    set handle [open $::out/figures.txt a]
    puts $handle "$name $value"
    close $handle
}
file delete $out/figures.txt

# Read the views
proc read_views {} {
    foreach lef $::env(FLOW_LEFS) {
        read_lef $lef
    }
    foreach library $::env(FLOW_LIBS) {
        read_liberty $library
    }
}

# Read the previous stage
proc read_stage {} {
    read_views
    read_db $::env(FLOW_IN)
    read_sdc $::env(FLOW_SDC)
    set_wire_values
}

# Set wire values
# The platform gives M8 and M9 no resistance, which stops drop analysis, so they take
# the values of the extraction rules.
proc set_wire_values {} {
    source $::env(FLOW_PLATFORM)/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Write the stage
proc save_stage {name {def 0}} {
    write_db $::out/$name.odb
    if {$def} {
        write_def $::out/$name.def
    }
}

# Plain instance names
# The database escapes the brackets of flattened names (g_lane\[3\].u_lane).
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Find units by module
# The unit map of synthesis gives each kept instance with its module. Only the outermost
# instances of the modules are returned, so a unit inside another counts once.
proc unit_paths {modules} {
    set handle [open $::env(FLOW_UNITS)]
    gets $handle
    set paths {}
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] path module
        if {$module in $modules} {
            lappend paths $path
        }
    }
    close $handle
    set outer {}
    foreach path $paths {
        set inner 0
        foreach other $paths {
            if {$other ne $path && [string first "$other." $path] == 0} {
                set inner 1
            }
        }
        if {!$inner} {
            lappend outer $path
        }
    }
    return [lsort -dictionary $outer]
}

# Map each instance to the first of the given paths that holds it
proc insts_under {paths} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [plain_name $inst]
        foreach path $paths {
            if {[string first "$path." $name] == 0} {
                dict lappend found $path $inst
                break
            }
        }
    }
    return $found
}

# Scan twin of a flop
# ASAP7's SDFH and SDFL store the complement like DFFHQN and DFFLQN, so the swap keeps the
# function; flops with Q (DFFHQx4) are barred in synthesis.
proc scan_twin {master} {
    if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> edge drive flavour]} {
        return "SDF${edge}x${drive}_ASAP7_75t_$flavour"
    }
    return ""
}

# Flops that stay out of the chains
proc scan_excluded {} {
    set excluded [dict create]
    dict for {path insts} [insts_under [unit_paths [setting scan_exclude_modules]]] {
        foreach inst $insts {
            dict set excluded $inst $path
        }
    }
    return $excluded
}

# List the flops for the swap
# Returns pairs of instance and twin master; a flop that is neither excluded nor swappable
# stops the stage.
proc scan_candidates {} {
    set excluded [scan_excluded]
    set pairs {}
    set missing {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match DFF* $name] || [dict exists $excluded $inst]} {
            continue
        }

        # Keep asynchronous flops out, as the kit has no scan twin for them
        if {[string match DFFASR* $name]} {
            continue
        }

        set twin [scan_twin $name]
        if {$twin eq ""} {
            lappend missing "[plain_name $inst] ($name)"
        } else {
            lappend pairs $inst $twin
        }
    }
    if {[llength $missing]} {
        puts "Error: flops without a scan twin: [lrange $missing 0 9]"
        exit 1
    }
    return $pairs
}

# Sum the area of instances
proc area_of {insts} {
    set area 0.0
    foreach inst $insts {
        set area [expr {$area + [master_area [$inst getMaster]]}]
    }
    return $area
}

proc master_area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
}

# Area that each swapped flop gains
proc scan_growth {} {
    set growth [dict create]
    foreach {inst twin} [scan_candidates] {
        set master [[ord::get_db] findMaster $twin]
        dict set growth $inst [expr {[master_area $master] - [master_area [$inst getMaster]]}]
    }
    return $growth
}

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
proc report_clock_transition {{prefix ""}} {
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
    figure ${prefix}worst_clock_transition_ps "[format %.1f $worst] at [string map {\\ {}} $where]"
}

# Set the routing layers
# Signals stay at or below M7, and M8 and M9 carry the power grid. Clock nets that reach
# no register or macro pin, the trunks and branches, keep to M6 and M7. The clock range
# leaves out nets that drive clock gates beside buffers, because a gate's clock pin counts
# as a register's, so every net that drives clock buffers also gets the layout tool's
# per-net layer rule. Returns the number of such nets.
proc set_layer_rules {} {
    set_routing_layers -signal [setting floorplan_signal_layers] -clock M6-M7
    set trunks {}
    foreach net [[ord::get_db_block] getNets] {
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
    return [llength $trunks]
}

# Report timing on extracted wires
proc report_extracted {prefix} {
    set out $::out
    extract_parasitics -for_timing -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
    report_slacks $prefix
    report_clock_transition $prefix
    report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $out/${prefix}paths.txt
    report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $out/${prefix}hold_paths.txt
    report_checks -path_delay min -corner fast -group_path_count 3 \
        -fields {slew capacitance fanout} -digits 1 \
        > $out/${prefix}hold_paths_ff.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${prefix}electrical.txt
    report_clock_skew -setup -digits 1 > $out/${prefix}skew.txt
    report_clock_skew -hold -digits 1 >> $out/${prefix}skew.txt
}

# Record the cells that a step adds
# Every step's new instances go to the stage's added.tsv, and its counts to the figures,
# so that the buffering of the layout can be broken down by the step that made it.
proc record_step {step} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] [[$inst getMaster] getName]
    }
    if {![info exists ::step_names]} {
        file delete $::out/added.tsv
        set ::step_names $names
        return
    }
    set handle [open $::out/added.tsv a]
    set added 0
    dict for {name master} $names {
        if {![dict exists $::step_names $name]} {
            puts $handle "$step\t[string map {\\ {}} $name]\t$master"
            incr added
        }
    }
    close $handle
    set removed 0
    foreach name [dict keys $::step_names] {
        if {![dict exists $names $name]} {
            incr removed
        }
    }
    figure step_$step "added $added, removed $removed, instances [dict size $names]"
    set ::step_names $names
}
