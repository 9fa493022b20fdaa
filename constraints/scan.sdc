# Scan ports

# Sort the ports by chain clock
# Chain k runs from scan_in[k] to scan_out[k]. Chains 0 to 10 are clocked by clk_core and chain 11 by clk_fe.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set scan_core_clock [at_mean_arrival clk_core]
set scan_fe_clock [at_mean_arrival clk_fe]

# Budget the scan inputs
set_input_delay {*}$scan_core_clock -max 1000 $scan_core_inputs
set_input_delay {*}$scan_core_clock -min 0 $scan_core_inputs
set_input_delay {*}$scan_fe_clock -max 1000 [get_ports {scan_in[11]}]
set_input_delay {*}$scan_fe_clock -min 0 [get_ports {scan_in[11]}]

# Budget the scan outputs
set_output_delay {*}$scan_core_clock -max 1000 $scan_core_outputs
set_output_delay {*}$scan_core_clock -min 0 $scan_core_outputs
set_output_delay {*}$scan_fe_clock -max 1000 [get_ports {scan_out[11]}]
set_output_delay {*}$scan_fe_clock -min 0 [get_ports {scan_out[11]}]
