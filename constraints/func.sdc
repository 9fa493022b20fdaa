# Functional mode

# Find the shared files
set constraints_dir [file dirname [file normalize [info script]]]

# Set the periods
set clk_core_period 740.7
set clk_fe_period 2034.5

# Read the clocks and derates
source $constraints_dir/clocks.sdc
source $constraints_dir/derates.sdc

# Hold scan_en low
# Scan shift is timed in its own mode. Low scan_en selects functional data at every scan flop,
# leaves the clock gates to their enables and lets the macros see their ce.
set_case_analysis 0 [get_ports scan_en]

# Read the drivers, loads and limits
source $constraints_dir/electrical.sdc

# Load the mean arrival helper
source /opt/signoff/sdc.tcl

# Budget the ports and bound the rest
source $constraints_dir/west.sdc
source $constraints_dir/east.sdc
source $constraints_dir/resets.sdc
source $constraints_dir/crossings.sdc
source $constraints_dir/scan.sdc

# Drop scan data in functional mode
# The chains are stitched in layout. Until then the scan ports reach no register and take no exception.
set scan_loads [get_fanout -from [get_ports {scan_in[*]}] -endpoints_only -flat]
if {[llength $scan_loads]} {
    # With scan_en low every scan flop takes D and ignores SI, so scan_in carries no data in this mode.
    set_false_path -from [get_ports {scan_in[*]}]

    # Nothing reads scan_out in this mode. Shift mode times both ports against its 5.0 ns clocks.
    set_false_path -to [get_ports {scan_out[*]}]
}
