# Power grid of griffon_csd

source [file join [file dirname [info script]] common.tcl]
read_stage

# Join the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Lay the core grid
# Vertical M9 straps cross the M1 and M2 rails, which join them by via stacks through M8.
# Horizontal M8 straps are left out: beside them the rails in the 14 um pin channels form
# channels that pdngen cannot repair with a horizontal layer (PDN-0179).
set strap_layer [setting pdn_strap_layer]
set width [setting pdn_strap_width]
set pitch [setting pdn_strap_pitch]
define_pdn_grid -name core -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width [setting pdn_rail_width] -followpins
add_pdn_stripe -grid core -layer M2 -width [setting pdn_rail_width] -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $width -pitch $pitch -offset [expr {$pitch / 4}]

# Join the layers
# The deck wants a wider cut pitch than pdngen's default arrays above M6 (V6 spacing, and
# M8 to M9), so every stack gets an explicit pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer] -cut_pitch [setting pdn_cut_pitch]

# Reach the macros
# Their supply pins are M4 stripes across the macro. The core straps run on over the macros,
# and the macro grid drops a via stack onto every stripe that a strap crosses.
set macros "^([setting grid_macro]|[setting metric_macro])$"
define_pdn_grid -name macros -macro -cells $macros -grid_over_boundary
add_pdn_connect -grid macros -layers [list M4 $strap_layer] -cut_pitch [setting pdn_cut_pitch]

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
