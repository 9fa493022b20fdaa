# Scan shift mode

# Find the shared files
set constraints_dir [file dirname [file normalize [info script]]]

# Set the periods
set clk_core_period 5000
set clk_fe_period 5000

# Read the clocks and derates
source $constraints_dir/clocks.sdc
source $constraints_dir/derates.sdc

# Hold scan_en high
# Shift mode times the chains alone, with every scan flop taking its scan input,
# every clock gate open through its test enable and the macros idle.
set_case_analysis 1 [get_ports scan_en]

# Read the drivers, loads and limits
source $constraints_dir/electrical.sdc

# Load the mean arrival helper
source /opt/signoff/sdc.tcl

# Budget the ports and bound the rest
# The functional ports keep their functional budgets, which the 5.0 ns clocks meet with room.
source $constraints_dir/west.sdc
source $constraints_dir/east.sdc
source $constraints_dir/resets.sdc
source $constraints_dir/crossings.sdc
source $constraints_dir/scan.sdc
