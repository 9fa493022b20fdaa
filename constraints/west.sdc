# West input stream on clk_fe

# Count from the mean clk_fe arrival
set west_clock [at_mean_arrival clk_fe]
set west_inputs [get_ports {in_tdata[*] in_tvalid in_tlast}]

# Budget the stream from the FFT
set_input_delay {*}$west_clock -max 1000 $west_inputs
set_input_delay {*}$west_clock -min 0 $west_inputs

# Budget the ready to the FFT
set_output_delay {*}$west_clock -max 1000 [get_ports in_tready]
set_output_delay {*}$west_clock -min 0 [get_ports in_tready]
