# Floorplan of griffon_csd

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_views
read_verilog $::env(FLOW_IN)
link_design [setting design]
read_sdc $::env(FLOW_SDC)
set_wire_values

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
    return [expr {round($value * $::dbu)}]
}
proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# Find the macros by master
set grid_macros {}
set metric_macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq [setting grid_macro]} {
        lappend grid_macros $inst
    } elseif {$master eq [setting metric_macro]} {
        lappend metric_macros $inst
    } else {
        lappend cells $inst
    }
}
if {[llength $grid_macros] != 18 || [llength $metric_macros] != 6} {
    puts "Error: expected 18 grid and 6 metric macros, found [llength $grid_macros] and [llength $metric_macros]"
    exit 1
}

# Measure the area
# Each swapped flop grows by the area of its scan twin, so the utilization counts the
# scan-inserted netlist.
set cell_area [area_of $cells]
set growth [scan_growth]
set scan_growth 0.0
foreach value [dict values $growth] {
    set scan_growth [expr {$scan_growth + $value}]
}
set macro_area [area_of [concat $grid_macros $metric_macros]]
figure cell_area_um2 [format %.1f $cell_area]
figure scan_growth_um2 [format %.1f $scan_growth]
figure macro_area_um2 [format %.1f $macro_area]

# Take the frozen outline
# The RTL freeze fixed the die and core, so the outline no longer follows the netlist. The
# die must stay aspect times as tall as wide with the margin on every side of the core.
set aspect [setting floorplan_aspect]
set margin [setting floorplan_core_margin]
lassign [setting floorplan_core] core_width core_height
lassign [setting floorplan_die] die_width die_height
if {abs($die_width - $core_width - 2 * $margin) > 1e-6 || abs($die_height - $core_height - 2 * $margin) > 1e-6} {
    puts "Error: die $die_width x $die_height is not the core $core_width x $core_height with a $margin um margin"
    exit 1
}
if {abs($die_height / $die_width - $aspect) > 0.005} {
    puts "Error: die height over width [format %.4f [expr {$die_height / $die_width}]] is not $aspect"
    exit 1
}
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_PLATFORM)/openRoad/make_tracks.tcl
figure die_um "[format %.3f $die_width] x [format %.3f $die_height]"
figure core_um "[format %.3f $core_width] x [format %.3f $core_height]"

# Measure the starting utilization
# Cells after the scan swap and macros over the frozen core; the floorplan check holds it
# to the planned figure.
figure start_utilization [format %.4f [expr {($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

# Put macro pins on M4 tracks
# The pins sit on one long side at one phase of the 48 nm M4 pitch, so a row's y is moved
# down (or up) by less than a pitch until its pins land on tracks.
set m4_pitch 0.048
set m4_offset 0.012
proc pin_phase {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set box [$mterm getBBox]
            return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
}
proc on_track {y master orientation direction} {
    set height [microns [$master getHeight]]
    set phase [pin_phase $master]
    if {$orientation in {MX R180}} {
        set phase [expr {$height - $phase}]
    }
    set steps [expr {($y + $phase - $::m4_offset) / $::m4_pitch}]
    set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
    return [expr {$steps * $::m4_pitch + $::m4_offset - $phase}]
}

# Order the grid macros by bank and column
proc bank_column {inst} {
    if {![regexp [setting floorplan_bank_pattern] [plain_name $inst] -> bank column]} {
        puts "Error: no bank and column in [plain_name $inst]"
        exit 1
    }
    return [list $bank $column]
}
foreach inst $grid_macros {
    lassign [bank_column $inst] bank column
    set grid($bank,$column) $inst
}

# Place the grid rows
# Bank 0 runs along the north edge and bank 1 along the south edge. Their pins are on the
# west long side, read data at the low end and the clock at the high end. The north row
# stands upright (R0, MY) and the south row is flipped (MX, R180), so both present their
# read data to the middle band and their clocks to the die edges. Even columns face east and
# odd ones west, so columns 0-1, 2-3, 4-5 and 6-7 face each other across a pin channel, back
# to back pairs abut, and column 8 faces east into the east strip.
set grid_master [[lindex $grid_macros 0] getMaster]
set grid_width [microns [$grid_master getWidth]]
set grid_height [microns [$grid_master getHeight]]
set halo [setting floorplan_halo]
set gap [expr {[setting floorplan_channel] + 2 * $halo}]
set channels {}
foreach bank {0 1} {
    set x $core_x0
    for {set column 0} {$column < 9} {incr column} {
        set east [expr {$column % 2 == 0}]
        if {$bank == 0} {
            set orientation [expr {$east ? "MY" : "R0"}]
            set y [on_track [expr {$core_y1 - $grid_height}] $grid_master $orientation down]
        } else {
            set orientation [expr {$east ? "R180" : "MX"}]
            set y [on_track $core_y0 $grid_master $orientation up]
        }
        place_macro -macro_name [$grid($bank,$column) getName] -location [list $x $y] \
            -orientation $orientation -exact
        $grid($bank,$column) setPlacementStatus FIRM
        set x [expr {$x + $grid_width}]
        if {$east && $column < 8} {
            if {$bank == 0} {
                lappend channels [expr {$x + $gap / 2}]
            }
            set x [expr {$x + $gap}]
        }
    }
    set row_end $x
    if {$bank == 0} {
        set north_bottom $y
    } else {
        set south_top [expr {$y + $grid_height}]
    }
}
figure row_end_um [format %.3f $row_end]
figure channel_um [format %.3f [setting floorplan_channel]]

# Place the metric macros
# They stand against the east edge with their pins facing west, three stacked up from the
# top of the band and three down from its bottom, so that the metric store in the band
# reaches all six within about 130 um, and the east pins and the output unit take the gap
# between the stacks. The settings' order gives the north stack from the band up, then the
# south stack from the band down. Stacked macros keep a gap, because abutted ones put
# the pin wires at one's edge beside the other's M4 supply stripes (M4 spacing).
set metric_master [[lindex $metric_macros 0] getMaster]
set metric_width [microns [$metric_master getWidth]]
set metric_height [microns [$metric_master getHeight]]
set site_width 0.054
set metric_x [expr {floor(($core_x1 - $metric_width) / $site_width) * $site_width}]
set band_top [expr {$north_bottom - $halo}]
set band_bottom [expr {$south_top + $halo}]
set top [expr {$band_bottom - $halo}]
set bottom [expr {$band_top + $halo}]
set gap [setting floorplan_metric_gap]
set index 0
foreach pattern [setting floorplan_metric_order] {
    set matches [lmap inst $metric_macros {
        expr {[regexp $pattern [plain_name $inst]] ? $inst : [continue]}
    }]
    if {[llength $matches] != 1} {
        puts "Error: metric macro pattern $pattern matches [llength $matches] macros"
        exit 1
    }
    set inst [lindex $matches 0]
    if {$index < 3} {
        set y [on_track $bottom $metric_master R0 up]
        set bottom [expr {$y + $metric_height + $gap}]
    } else {
        set y [on_track [expr {$top - $metric_height}] $metric_master R0 down]
        set top [expr {$y - $gap}]
    }
    place_macro -macro_name [$inst getName] -location [list $metric_x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    figure metric_macro "[plain_name $inst] [format %.3f $metric_x] [format %.3f $y]"
    incr index
}

# Cut rows and place taps
# The halo keeps rows off every macro edge; a channel keeps rows of its full width, which
# get taps (rows under 14 um beside a macro get none).
tapcell -distance [setting floorplan_tap_distance] \
    -tapcell_master TAPCELL_ASAP7_75t_[lindex [setting flavours] 0] \
    -endcap_master TAPCELL_ASAP7_75t_[lindex [setting flavours] 0] \
    -halo_width_x $halo -halo_width_y $halo

# Set the routing layers
set_routing_layers -signal [setting floorplan_signal_layers] -clock [setting floorplan_clock_layers]

# Size the west end
# fe_ingress takes the west end of the band, at the stated density. ingest_writer belongs
# to the band: it writes every column of both rows in one cycle, and held at the west end
# its path to column 8 was 230 um long and missed by 179 ps.
set band_y0 [expr {$south_top + $halo}]
set band_y1 [expr {$north_bottom - $halo}]
set west_units [insts_under [unit_paths fe_ingress]]
set west_area 0.0
dict for {path insts} $west_units {
    set west_area [expr {$west_area + [area_of $insts]}]
}
set west_width [expr {$west_area / [setting floorplan_west_density] / ($band_y1 - $band_y0)}]
set west_width [expr {ceil($west_width / $site_width) * $site_width}]
set west_x1 [expr {$core_x0 + $west_width}]

# Define the regions
# west: the west end of the band, behind the west pins, for fe_ingress
# band: the band between the rows and the middle of the east strip, along the broadcast
# spine from grid_reader to the east pins and the output unit
# north and south: the east strip beside the metric stacks, for the metric units
# The regions guide without fencing, because the placer keeps every cell that is not a
# member out of a fence. Fenced, the band and east strip pushed the grid's registers and
# the repair buffers into the channels (743 ps missed at placement), the west end and the
# metric strips missed by 560 ps, and the west end alone parted the FIFO from ingest_writer
# (108 ps), while the open floorplan met timing. The floorplan check holds each region
# under its density limit instead.
set boxes [dict create \
    west [list $core_x0 $band_y0 $west_x1 $band_y1] \
    band [list $west_x1 $band_y0 $core_x1 $band_y1] \
    north [list [expr {$row_end + $halo}] $band_y1 $core_x1 $core_y1] \
    south [list [expr {$row_end + $halo}] $core_y0 $core_x1 $band_y0]]
dict for {name box} $boxes {
    figure region_$name [join [lmap value $box {format %.3f $value}] { }]
}

# Assign the units
set regions_file [open $out/unit_regions.txt w]
proc assign {region paths} {
    foreach path $paths {
        puts $::regions_file "$path $region"
    }
}
assign west [unit_paths fe_ingress]
assign band [unit_paths {ingest_writer search_ctrl grid_reader mask_builder metric_store output_unit hyp_lane}]
foreach path [unit_paths metric_unit] {
    regexp {\[([0-9]+)\][^\[]*$} $path -> port
    assign [expr {$port % 2 == 0 ? "north" : "south"}] [list $path]
}
close $regions_file
figure lanes [llength [unit_paths hyp_lane]]

# Place the clock pin
# clk_core enters on M7 above the channel nearest the middle, so its trunk runs down the
# channel to the band.
set middle [expr {($core_x0 + $core_x1) / 2}]
set clock_x [lindex [lsort -real -command {apply {{a b} {
    expr {abs($a - $::middle) < abs($b - $::middle) ? -1 : 1}
}}} $channels] 0]
set clock_layer [setting floorplan_clock_pin_layer]
place_pin -pin_name clk_core -layer $clock_layer -location [list $clock_x $die_height] -force_to_die_boundary
figure clock_pin_x [format %.3f $clock_x]

# Place the scan pins
# Chains 0 to 10 are stitched in columns from west to east, each starting and ending at
# the north edge, so their pins are spread in that order; chain 11 serves the west end.
set chains [setting scan_chains_core]
set column_width [expr {$core_width / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set x [expr {$core_x0 + ($chain + 0.5) * $column_width}]
    place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [expr {$x - 1.0}] $die_height] \
        -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$x + 1.0}] $die_height] \
        -force_to_die_boundary
}
set fe_chain [setting scan_chain_fe]
place_pin -pin_name "scan_in\[$fe_chain\]" -layer M5 -location [list [expr {$core_x0 + 3.0}] $die_height] \
    -force_to_die_boundary
place_pin -pin_name "scan_out\[$fe_chain\]" -layer M5 -location [list [expr {$core_x0 + 5.0}] $die_height] \
    -force_to_die_boundary

# Constrain the other pins by edge
# The west stream and clk_fe face fe_ingress across the band; the east streams face the
# output unit between the metric stacks; resets and scan_en enter from the north.
set west_pins [get_ports {in_tdata[*] in_tvalid in_tlast in_tready clk_fe}]
set east_pins [get_ports {grid_tdata[*] grid_tvalid grid_tlast grid_tready rpt_tdata[*] rpt_tvalid rpt_tlast rpt_tready}]
set north_pins [get_ports {rst_core_n rst_fe_n scan_en}]
set east_y0 [expr {$band_bottom + $halo}]
set east_y1 [expr {$band_top - $halo}]
set_io_pin_constraint -pin_names $west_pins -region left:[format %.3f $band_y0]-[format %.3f $band_y1]
set_io_pin_constraint -pin_names $east_pins -region right:[format %.3f $east_y0]-[format %.3f $east_y1]
set_io_pin_constraint -pin_names $north_pins -region top:*
place_pins -hor_layers [setting floorplan_pin_layers_horizontal] -ver_layers [setting floorplan_pin_layers_vertical]

# Report the planned density of each region
# Members count with their scan growth; the free area is the row area inside the box.
proc row_area {box} {
    lassign $box x0 y0 x1 y1
    set area 0.0
    foreach row [[ord::get_db_block] getRows] {
        set bbox [$row getBBox]
        set width [expr {min($x1, [microns [$bbox xMax]]) - max($x0, [microns [$bbox xMin]])}]
        set height [expr {min($y1, [microns [$bbox yMax]]) - max($y0, [microns [$bbox yMin]])}]
        if {$width > 0 && $height > 0} {
            set area [expr {$area + $width * $height}]
        }
    }
    return $area
}
set planned [dict create]
foreach name [dict keys $boxes] {
    dict set planned $name 0.0
}
set handle [open $out/unit_regions.txt]
set paths [dict create]
while {[gets $handle line] >= 0} {
    dict set paths [lindex $line 0] [lindex $line 1]
}
close $handle
dict for {path insts} [insts_under [dict keys $paths]] {
    set area [area_of $insts]
    foreach inst $insts {
        if {[dict exists $growth $inst]} {
            set area [expr {$area + [dict get $growth $inst]}]
        }
    }
    dict set planned [dict get $paths $path] [expr {[dict get $planned [dict get $paths $path]] + $area}]
}
dict for {name box} $boxes {
    figure planned_density_$name [format %.4f [expr {[dict get $planned $name] / [row_area $box]}]]
}

save_stage floorplan 1
