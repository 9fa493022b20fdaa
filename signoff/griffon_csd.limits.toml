# Griffon-CSD limits from the statement of work
kind = "block"
kit = "asap7"

# about 80,000 cells planned; ceiling at twice that
cells = 160000

[timing]
max_slew_ns = 0.075

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_fe"
modes = ["func"]
period_ns = 2.0345
uncertainty_ns = [0.008, 0.060]

# scan shift at 200 MHz on both clocks
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_fe"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.060]

# west stream from the FFT
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 1.0]

# east streams to the abutting demodulator
[[timing.port]]
name = "grid_*"
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "rpt_*"
modes = ["func"]
output_ns = [0.0, 0.3]

# drivers and loads
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[limits]
ir_drop_pct = 2.5
clock_slew_ps = 45

# M1 to M7 for signals, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for IR analysis, at full access
[power]
macro_mw = { fakeram7_2048x39 = 4.0, fakeram_256x64 = 2.5 }

# eight 20 MHz subframes a millisecond at 1.35 GHz
[[goal]]
figure = "bench_subframe_cycles"
max = 168750

# outline fixed at RTL freeze: die 316.926 x 412.020 um, 1.3 times as tall as wide, 62% starting utilization
[[goal]]
figure = "die_area_um2"
min = 130500
max = 130600
