# Crossings between clk_fe and clk_core

# Bound the crossings to one clk_core period
# The clocks are asynchronous. Every crossing is a Gray pointer or handshake into a 3-stage synchronizer,
# or FIFO data read only after its pointer is synchronized. The functional clk_core period (740.7 ps, in
# both modes) without clock latency keeps the pointer bits within one step of each other and the data
# settled before it is read.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]

# Drop hold across the clocks
# Asynchronous clocks have no fixed phase for a hold check, and the synchronizers take any arrival.
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]
