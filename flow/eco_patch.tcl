# Metal-only patch of a routed layout

# The patch is a small gate netlist whose ports name pins of the layout. Each gate takes a
# free spare of its kind within reach of the patched register, and only pin connections
# change: no cell is added, removed, moved or resized. The changed nets lose their wiring,
# for the routing session that follows.

source [file join [file dirname [info script]] common.tcl]
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set prefix [setting spare_prefix]
set reach [setting spare_reach]
if {[info exists ::env(ECO_REACH)] && $::env(ECO_REACH) ne ""} {
    set reach $::env(ECO_REACH)
}

# Read the patch netlist
set handle [open $::env(ECO_PATCH)]
set text [read $handle]
close $handle
regsub -all {//[^\n]*} $text {} text
set ports [dict create]
foreach {match direction name} [regexp -all -inline {\m(input|output)\s+(\w+)} $text] {
    dict set ports $name $direction
}
set gates {}
foreach {match cell name pins} [regexp -all -inline {\n\s*([A-Z][A-Za-z0-9]*)\s+(\w+)\s*\(([^;]*)\)\s*;} $text] {
    set connections {}
    foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\w+)\s*\)} $pins] {
        lappend connections $pin $net
    }
    lappend gates [list $cell $name $connections]
}
puts "eco: patch [file tail $::env(ECO_PATCH)], [llength $gates] gates, [dict size $ports] ports"

# Read the port pins
set pin_of [dict create]
set handle [open $::env(ECO_PINS)]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    lassign $line port inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        puts "Error: the layout has no pin $inst_name/$pin_name for port $port"
        exit 1
    }
    dict set pin_of $port [$inst findITerm $pin_name]
}
close $handle
dict for {port direction} $ports {
    if {![dict exists $pin_of $port]} {
        puts "Error: port $port of the patch names no layout pin"
        exit 1
    }
}

# Find the register that the patch drives
set output_ports [dict keys [dict filter $ports value output]]
set target [[dict get $pin_of [lindex $output_ports 0]] getInst]
set box [$target getBBox]
set target_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set target_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
puts "eco: register [$target getName] at ([format %.2f $target_x], [format %.2f $target_y]) um"

# Match the registers that synthesis of the patched copy changed
set driven [lsort -unique [lmap port $output_ports {[[dict get $pin_of $port] getInst] getName}]]
set handle [open $::env(ECO_CHANGED)]
set changed_registers [lsort -unique [lmap point [split [string trim [read $handle]] \n] {
    regsub {:[a-z]+$} $point {}
}]]
close $handle
if {$driven ne $changed_registers} {
    puts "Error: the patch drives [join $driven], but the patched copy changes [join $changed_registers]"
    exit 1
}
puts "eco: the patch drives the changed registers [join $changed_registers]"

# Collect the free spares by cluster
# A spare is free while its output drives no net. Cluster centres are the mean cell places.
set free [dict create]
set centre_sum [dict create]
foreach inst [$block getInsts] {
    if {![regexp "^(${prefix}_\[a-z\]+_\[0-9\]+)_(\[a-z0-9\]+)_\[0-9\]+\$" [$inst getName] -> cluster kind]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend centre_sum $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match tie* $kind]} {
            set used 1
        }
    }
    if {!$used} {
        dict lappend free $cluster [list [[$inst getMaster] getName] $inst]
    }
}
set clusters {}
dict for {cluster points} $centre_sum {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set distance [expr {hypot($x - $target_x, $y - $target_y)}]
    if {$distance <= $reach} {
        lappend clusters [list $cluster $distance]
    }
}
set clusters [lsort -real -index 1 $clusters]
puts "eco: [llength $clusters] spare clusters within $reach um"

# Assign a spare to every gate
# The nearest cluster that holds every kind the patch needs serves alone; otherwise each
# gate takes the nearest free spare of its kind. Within a cluster, the gates that read or
# drive layout pins go first, each to the free spare of its kind nearest those pins, so
# that the wires from the registers stay short.
proc take_spare {cluster cell anchor} {
    set best -1
    set best_distance inf
    set list [dict get $::free $cluster]
    foreach index [lsearch -all -glob -index 0 $list "${cell}_*"] {
        set box [[lindex $list $index 1] getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $anchor 0]) \
            + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $anchor 1])}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    if {$best < 0} {
        return ""
    }
    dict set ::free $cluster [lreplace $list $best $best]
    return [lindex $list $best 1]
}
set needed [dict create]
foreach gate $gates {
    dict incr needed [lindex $gate 0]
}
set home ""
foreach entry $clusters {
    set cluster [lindex $entry 0]
    set enough 1
    dict for {cell count} $needed {
        set have [llength [lsearch -all -glob -index 0 [dict get $free $cluster] "${cell}_*"]]
        if {$have < $count} {
            set enough 0
        }
    }
    if {$enough} {
        set home $cluster
        break
    }
}
set ordered {}
foreach gate $gates {
    lassign $gate cell name connections
    set points {}
    foreach {pin net_name} $connections {
        if {[dict exists $pin_of $net_name]} {
            set box [[[dict get $pin_of $net_name] getInst] getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {[llength $points]} {
        set anchor [list [expr {[tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
            [expr {[tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    } else {
        set anchor [list [expr {$target_x * $dbu}] [expr {$target_y * $dbu}]]
    }
    lappend ordered [list [llength $points] $gate $anchor]
}
set spare_of [dict create]
foreach entry [lsort -integer -decreasing -index 0 $ordered] {
    lassign $entry count gate anchor
    lassign $gate cell name
    set order [expr {$home ne "" ? [list $home] : [lmap entry $clusters {lindex $entry 0}]}]
    set inst ""
    foreach cluster $order {
        set inst [take_spare $cluster $cell $anchor]
        if {$inst ne ""} {
            break
        }
    }
    if {$inst eq ""} {
        puts "Error: no free spare $cell within $reach um of [$target getName] for gate $name"
        exit 1
    }
    dict set spare_of $name $inst
}
foreach gate $gates {
    set name [lindex $gate 1]
    set box [[dict get $spare_of $name] getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $target_x, \
        ([$box yMin] + [$box yMax]) / 2.0 / $dbu - $target_y)}]
    figure spare_used "$name [[dict get $spare_of $name] getName] [format %.1f $distance] um"
}

# Find the spare gates' mean place by port
set port_places [dict create]
foreach gate $gates {
    lassign $gate cell name connections
    set box [[dict get $spare_of $name] getBBox]
    foreach {pin net_name} $connections {
        dict lappend port_places $net_name [list [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# Find the nearest copy of a net
# Buffers and pairs of inverters repeat a signal unchanged, so a net behind them carries it
# too. The copy whose pins stand nearest the gates that read it is taken, since that adds
# the least wire to a driver that already has its loads: at SS the 75 ps slew limit leaves
# room for little more than 20 um on a small buffer. A copy behind a weak cell (xp sizes,
# hold buffers) is passed over: behind an INVxp67, the FIFO's tlast bit reached 226 ps at
# SS on the patch's wire.
proc nearest_copy {net places} {
    set best $net
    set best_distance inf
    set pending [list $net 0 0]
    while {[llength $pending]} {
        set pending [lassign $pending candidate inverted depth]
        if {[$candidate getSigType] eq "CLOCK" || $depth > 8} {
            continue
        }
        set pin_places {}
        foreach iterm [$candidate getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            set box [[$iterm getInst] getBBox]
            lappend pin_places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {[$iterm isOutputSignal]} {
                continue
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet] $inverted [expr {$depth + 1}]
            } elseif {[regexp {^INV} $master]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet] [expr {!$inverted}] [expr {$depth + 1}]
            }
        }
        set distance 0.0
        foreach place $places {
            set nearest inf
            foreach pin_place $pin_places {
                set nearest [expr {min($nearest, abs([lindex $pin_place 0] - [lindex $place 0]) \
                    + abs([lindex $pin_place 1] - [lindex $place 1]))}]
            }
            set distance [expr {$distance + $nearest}]
        }
        set weak 0
        foreach iterm [$candidate getITerms] {
            if {[$iterm isOutputSignal] && [regexp {xp[0-9]+_|^HB} [[[$iterm getInst] getMaster] getName]]} {
                set weak 1
            }
        }
        if {!$inverted && !$weak && $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return $best
}

# Make the patch's nets
# An input port is the net on its pin, or its nearest copy behind buffers. The output port
# gets a new net, which the pin moves to; the net that the pin leaves is an input of the
# patch, taken as it is.
set changed [dict create]
set net_of [dict create]
dict for {port direction} $ports {
    if {$direction eq "input"} {
        set pin [dict get $pin_of $port]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            puts "Error: pin of port $port has no net"
            exit 1
        }
        if {[$pin isOutputSignal] && [dict exists $port_places $port]} {
            set net [nearest_copy $net [dict get $port_places $port]]
        }
        puts "eco: port $port takes net [$net getName]"
        dict set net_of $port $net
        dict set changed [$net getName] $net
    }
}
dict for {port direction} $ports {
    if {$direction eq "output"} {
        set net [odb::dbNet_create $block eco_$port]
        set iterm [dict get $pin_of $port]
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        dict set net_of $port $net
        dict set changed [$net getName] $net
    }
}

# Reconnect the spares
foreach gate $gates {
    lassign $gate cell name connections
    set inst [dict get $spare_of $name]
    $inst setDoNotTouch 0
    foreach {pin net_name} $connections {
        if {![dict exists $net_of $net_name]} {
            dict set net_of $net_name [odb::dbNet_create $block eco_$net_name]
        }
        set net [dict get $net_of $net_name]
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            $iterm disconnect
            dict set changed [$old getName] $old
        }
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $held
        dict set changed [$net getName] $net
    }
    $inst setDoNotTouch 1
}

# Strip the changed nets' wiring
set handle [open $out/changed_nets.txt w]
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $handle $name
}
close $handle
figure nets_changed [dict size $changed]
figure gates_mapped [llength $gates]
write_def $out/patched.def
