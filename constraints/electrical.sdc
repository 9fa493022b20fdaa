# Port drivers, loads and transition limits

# Drive the clock ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_fe}]

# Drive the other inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# Load the outputs
set_load 4 [all_outputs]

# Limit transitions
set_max_transition 75 [current_design]
set_max_transition -clock_path 45 [all_clocks]
set_max_transition 45 [get_ports {clk_core clk_fe}]
