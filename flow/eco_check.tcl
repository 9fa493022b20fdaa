# Check of a metal-only ECO's layout

source [file join [file dirname [info script]] common.tcl]

# Read the spliced layout
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_IN)
source $::env(FLOW_ECO_HOOKS)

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

# Count opens and dead ends
figure wiring_faults [count_wiring_faults]
