# Derates

# Derate cells
# The late factor is 5% OCV times 7% aging (1.05 x 1.07), for setup and hold at both corners.
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.1235

# Derate nets
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# Derate the typical-only macros
# Their Liberty has a typical view only, so they take 10% OCV and the same aging (1.10 x 1.07).
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -cell_delay -late 1.177 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.177 [get_lib_cells */fakeram_256x64]
