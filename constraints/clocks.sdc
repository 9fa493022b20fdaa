# Clocks

# Define the clocks
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
create_clock -name clk_fe -period $clk_fe_period [get_ports clk_fe]

# Set uncertainty
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_fe]
set_clock_uncertainty -hold 8 [get_clocks clk_fe]

# Propagate the built tree
# create_clock leaves a clock ideal, so a second reading after the tree must propagate it again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
