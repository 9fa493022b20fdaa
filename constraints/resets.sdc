# Asynchronous resets

set reset_ports [get_ports {rst_core_n rst_fe_n}]

# Bound the resets to their synchronizers
# rst_fe_n clears its 3-stage reset synchronizer asynchronously, and rst_core_n enters a 3-stage
# synchronizer on clk_fe as data, so neither has a clocked budget. The functional clk_core period
# (740.7 ps, in both modes) from the pins to those flops keeps the route short. The pins reach no
# other register.
set_max_delay 740.7 -ignore_clock_latency -from $reset_ports -to [all_registers]

# Drop the hold check on the resets
# The synchronizers take the release at any phase, so the reset has no hold relation to either clock.
set_false_path -hold -from $reset_ports
