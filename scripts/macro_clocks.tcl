# Macro clocks and their enables

source [file join [file dirname [info script]] .. flow common.tcl]

# Read the layout at SS
# Before the tree the clocks stay ideal, as placement times them.
set ::clock_tree_built $::env(MACRO_CLOCKS_TREE)
read_stage
if {$::env(MACRO_CLOCKS_ROUTED)} {
    extract_parasitics -for_timing -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}

proc mean {values} {
    return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}]
}

proc pin_figure {pin property} {
    set value [get_property [get_pins [pin_name $pin]] $property]
    return [expr {$value eq "" || $value eq "INF" ? "-" : [format %.1f $value]}]
}

# Clock arrival of the registers around each macro
# Launch registers drive the macro's address, data and enables; capture registers take its
# read data.
proc register_arrivals {pins direction} {
    set arrivals {}
    foreach pin $pins {
        set sta_pin [get_pins [pin_name $pin]]
        if {$direction eq "in"} {
            set ends [get_fanin -to $sta_pin -startpoints_only -only_cells -flat]
        } else {
            set ends [get_fanout -from $sta_pin -endpoints_only -only_cells -flat]
        }
        foreach inst $ends {
            if {![get_property $inst is_sequential] || [string match ICG* [get_property $inst ref_name]]} {
                continue
            }
            set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
            if {[llength $clock_pin]} {
                dict set arrivals [get_full_name $inst] [get_property $clock_pin arrival_max_rise]
            }
        }
    }
    return [dict values $arrivals]
}

# Report each macro
set handle [open $out/macro_clocks.tsv w]
puts $handle [join {macro gate_enable_slack_ps ce_in_slack_ps gate_clock_ps macro_clock_ps launch_mean_ps capture_mean_ps macro_minus_launch_ps macro_minus_capture_ps gate_transition_ps macro_transition_ps} \t]
set worst_gate 1e9
set worst_ce 1e9
set worst_transition 0.0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [plain_name $inst]
    set clock_pin [$inst findITerm clk]

    # Find the gate behind the end buffer
    set gate ""
    set end_buffer [driver_of $clock_pin]
    set driver $end_buffer
    while {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        set driver [driver_of [$driver findITerm A]]
    }
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
        set gate $driver
    }

    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" || $pin_name eq "clk"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    set launch [mean [register_arrivals $inputs in]]
    set capture [mean [register_arrivals $outputs out]]
    set macro_clock [pin_figure $clock_pin arrival_max_rise]
    set ce_slack [pin_figure [$inst findITerm ce_in] slack_max]
    set macro_transition [pin_figure $clock_pin slew_max]
    if {$gate ne ""} {
        set gate_slack [pin_figure [$gate findITerm ENA] slack_max]
        set gate_clock [pin_figure [$gate findITerm CLK] arrival_max_rise]
        set gate_load [expr {$end_buffer eq $gate ? $clock_pin : [$end_buffer findITerm A]}]
        set gate_transition [pin_figure $gate_load slew_max]
    } else {
        lassign {- - -} gate_slack gate_clock gate_transition
    }
    foreach {value variable} [list $gate_slack worst_gate $ce_slack worst_ce] {
        if {$value ne "-" && $value < [set $variable]} {
            set $variable $value
        }
    }
    if {$macro_transition ne "-" && $macro_transition > $worst_transition} {
        set worst_transition $macro_transition
    }
    set early [expr {$macro_clock eq "-" ? "-" : [format %.1f [expr {$macro_clock - $launch}]]}]
    set late [expr {$macro_clock eq "-" ? "-" : [format %.1f [expr {$macro_clock - $capture}]]}]
    puts $handle [join [list $name $gate_slack $ce_slack $gate_clock $macro_clock \
        [format %.1f $launch] [format %.1f $capture] $early $late $gate_transition $macro_transition] \t]
}
close $handle

# Report the worst figures
set worst_gate [expr {$worst_gate < 1e9 ? "[format %.1f $worst_gate] ps" : "none (no macro gate)"}]
puts "macro_clocks: worst gate enable slack $worst_gate, worst ce_in slack [format %.1f $worst_ce] ps"
puts "macro_clocks: worst macro clock transition [format %.1f $worst_transition] ps"
puts "macro_clocks: table in $out/macro_clocks.tsv"
