# Power grid of griffon_csd

source [file join [file dirname [info script]] common.tcl]
read_stage

# Join the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Lay the core grid
# The M1 and M2 rails run east to west, as M8 does, so thin M3 straps join them to the
# M8 straps, and the M8 straps join the M9 straps above. Without M3, M8 crossed the rails
# only where it lay right over them, and the rails between (PDN-0179) had no way up.
# The M3 ties come every half pitch for each net, so that no rail runs more than 1.35 um to
# a tie of its net.
set width [setting pdn_strap_width]
set pitch [setting pdn_strap_pitch]
set offset [expr {$pitch / 4}]
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width [setting pdn_rail_width] -followpins
add_pdn_stripe -grid core -layer M2 -width [setting pdn_rail_width] -followpins
add_pdn_stripe -grid core -layer M3 -width [setting pdn_tie_width] -pitch [expr {$pitch / 2}] \
    -offset [expr {$offset / 2}]

# The M8 straps run in VDD-VSS pairs, the first pair at the south edge of the core and the
# last at the north edge, so both nets have a strap beside the outermost rows. Spread evenly
# at one pitch, one net's outermost strap lay 7.6 um in from the north edge and 8.1 um in
# from the south edge, and the rows beyond it hung on the thin M3 ties alone.
set core [ord::get_db_core]
set core_height [expr {double([$core yMax] - [$core yMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set margin [setting pdn_edge_margin]
set gap [setting pdn_pair_gap]
set span [expr {$core_height - 2 * $margin - 2 * $width - $gap}]
set steps [expr {round($span / $pitch)}]
set grid [setting pdn_strap_grid]
set pair_pitch [expr {floor($span / $steps / $grid) * $grid}]
figure m8_pair_pitch $pair_pitch
add_pdn_stripe -grid core -layer M8 -width $width -spacing $gap -pitch $pair_pitch \
    -offset [expr {$margin + $width / 2}]
add_pdn_stripe -grid core -layer M9 -width $width -pitch $pitch -offset $offset

# Line the band's edges
# pdngen cuts every core strap that enters a macro's halo. The pairs nearest the two grid
# rows fall in it, so the rows beside each row of macros hung on M3 ties up to 11 um long,
# and there the drop peaked (VSS 2.52% in signoff-5, at the north edge of the band). One
# more pair runs along each edge, outside the halo, with the net whose nearest whole strap
# lies farther from the edge next to it.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_middle [expr {($core_y0 + $core_y1) / 2}]
set south_edge $core_y0
set north_edge $core_y1
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne [setting grid_macro]} {
        continue
    }
    set box [$inst getBBox]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    if {$y1 < $core_middle} {
        set south_edge [expr {max($south_edge, $y1)}]
    } else {
        set north_edge [expr {min($north_edge, $y0)}]
    }
}
set halo [setting floorplan_halo]
set clearance [setting pdn_band_clearance]
set first_y [expr {$core_y0 + $margin + $width / 2}]
set centres {}
for {set step 0} {$step <= $steps} {incr step} {
    set y [expr {$first_y + $step * $pair_pitch}]
    lappend centres [list GROUND $y] [list POWER [expr {$y + $width + $gap}]]
}
# The distance from an edge to the nearest whole strap of a net
proc edge_distance {centres net edge sign low high width} {
    set best Inf
    foreach centre $centres {
        lassign $centre kind y
        if {$kind ne $net || $y - $width / 2 < $low || $y + $width / 2 > $high} {
            continue
        }
        set best [expr {min($best, $sign * ($y - $edge))}]
    }
    return $best
}
set low [expr {$south_edge + $halo}]
set high [expr {$north_edge - $halo}]
foreach {edge sign} [list $south_edge 1 $north_edge -1] {
    set near_y [expr {$edge + $sign * ($halo + $clearance + $width / 2)}]
    set far_y [expr {$near_y + $sign * ($width + $gap)}]
    set ground [edge_distance $centres GROUND $edge $sign $low $high $width]
    set power [edge_distance $centres POWER $edge $sign $low $high $width]
    set near [expr {$ground >= $power ? "GROUND" : "POWER"}]
    foreach centre $centres {
        set y [lindex $centre 1]
        if {abs($y - $far_y) < $width + $gap} {
            puts "Error: the band-edge strap at [format %.3f $far_y] um comes within the pair gap of the strap at [format %.3f $y] um"
            exit 1
        }
    }
    set bottom_y [expr {min($near_y, $far_y)}]
    set starts [expr {$bottom_y == $near_y ? $near : ($near eq "GROUND" ? "POWER" : "GROUND")}]
    set bottom_y [expr {round($bottom_y / $grid) * $grid}]
    add_pdn_stripe -grid core -layer M8 -width $width -spacing $gap -pitch $pair_pitch \
        -offset [expr {$bottom_y - $core_y0}] -number_of_straps 1 -starts_with $starts
    figure band_edge_pair "[format %.3f $edge] $starts [format %.3f $bottom_y]"
}

# Join the layers
# The deck wants a wider cut pitch than pdngen's default arrays above M6 (V6 spacing, and
# M8 to M9), so every stack above M3 gets an explicit pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
# The stacks from the ties to M8, and from the macro pins to M9, hold at most 2 x 2 cuts: the
# pads they leave on M4 to M7 then stay within those layers' maximum widths.
add_pdn_connect -grid core -layers {M3 M8} -cut_pitch [setting pdn_cut_pitch] -max_rows 2 -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [setting pdn_cut_pitch]

# Reach the macros
# Their supply pins are M4 stripes across the macro. The core straps run on over the macros,
# and the macro grid drops a via stack onto every stripe that a strap crosses.
set macros "^([setting grid_macro]|[setting metric_macro])$"
define_pdn_grid -name macros -macro -cells $macros -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch [setting pdn_cut_pitch] -max_rows 2 -max_columns 2

pdngen -failed_via_report $out/failed_vias.txt

# Check both nets
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $out/$net.errors} message] || !$message} {
        puts "Error: $net grid is not connected: $message"
        exit 1
    }
    figure grid_$net connected
}

save_stage pdn
