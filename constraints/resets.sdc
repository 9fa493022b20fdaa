# Asynchronous resets

set reset_ports [get_ports {rst_core_n rst_fe_n}]

# Bound the resets to their synchronizers
# Both resets assert asynchronously and release through 3-stage synchronizers, so they have no clocked budget.
# The functional clk_core period (740.7 ps, in both modes) from the pins to every synchronizer flop keeps
# the route short.
set_max_delay 740.7 -ignore_clock_latency -from $reset_ports -to [all_registers -async_pins]

# Drop the hold check on the resets
# The synchronizers take the release at any phase, so the reset has no hold relation to either clock.
set_false_path -hold -from $reset_ports
