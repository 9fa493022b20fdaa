# East grid and report streams on clk_core

# Count from the mean clk_core arrival
set east_clock [at_mean_arrival clk_core]
set east_outputs [get_ports {grid_tdata[*] grid_tvalid grid_tlast rpt_tdata[*] rpt_tvalid rpt_tlast}]
set east_inputs [get_ports {grid_tready rpt_tready}]

# Budget the streams to the demodulator
set_output_delay {*}$east_clock -max 300 $east_outputs
set_output_delay {*}$east_clock -min 0 $east_outputs

# Budget the ready inputs
set_input_delay {*}$east_clock -max 300 $east_inputs
set_input_delay {*}$east_clock -min 0 $east_inputs
