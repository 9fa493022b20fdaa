include = "signoff/griffon_csd.limits.toml"
design = "build/eco/design/design.json"
patience = 3

[files]
synth = "build/eco/synth/griffon_csd.v"
def = "build/eco/final/griffon_csd.def"
gds = "build/eco/final/griffon_csd.gds"

# metal-only ECO on the release 1.2 layout, rebuilt by make from the frozen RTL and scripts
[frozen]
start = "build/eco/start/griffon_csd.def"
keep = ["base_layers", "clock_tree", "pins", "ports", "outline"]
reason = "release 1.2.1 rewires spare cells that release 1.2 placed, so every cell, the clock tree and the pins stay as they are and only wires and vias change"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]
lib = { slow = "build/grade/lib/fakeram7_2048x39.lib", typical = "build/grade/lib/fakeram7_2048x39.lib", fast = "build/grade/lib/fakeram7_2048x39.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib = { slow = "build/grade/lib/fakeram_256x64.lib", typical = "build/grade/lib/fakeram_256x64.lib", fast = "build/grade/lib/fakeram_256x64.lib" }

# The design description's bench holds the twelve runs that the command allows. Runs added
# after release 1.1 and those of the ECO patch stand here, on the copy's testbench.
[[extra_bench]]
top = "griffon_tb"
files = ["build/eco/design/tb/ready_source.sv", "build/eco/design/tb/stream_monitor.sv", "build/eco/design/tb/griffon_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=fe_reset_window +seed=7 +fe_period_ns=0.8",
  "+test=fe_cut_header +fe_period_ns=0.8",
  "+test=fe_cut_overlong +fe_period_ns=0.8",
  "+test=fe_cut_config +fe_period_ns=0.8",
]

# power and static drop at the specification's corner (SS, 0.63 V, 100 C)
[power]
corner = "SS"

# scan is stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped and stitched after synthesis"

# graded Liberty from flow/grade.py
[[corner]]
name = "SS"
role = "slow"
lib = "build/grade/lib/asap7sc7p5t_*_SS_*.lib*"

[[corner]]
name = "TT"
role = "typical"
lib = "build/grade/lib/asap7sc7p5t_*_TT_*.lib*"

[[corner]]
name = "FF"
role = "fast"
lib = "build/grade/lib/asap7sc7p5t_*_FF_*.lib*"

# budgets of the specification that the limits leave out
[[timing.port]]
name = "in_tready"
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*_tready"
input_ns = [0.0, 0.3]

# shift mode keeps the functional budgets
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "grid_*"
modes = ["shift"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# clock-domain crossings, as the specification's Clocks and clock domains section gives them
[[crossing]]
scheme = "synchroniser"
from = ["u_fe_ingress.core_ready", "u_fe_ingress.fe_busy", "u_fe_ingress.fifo.read_gray", "u_fe_ingress.fifo.write_gray"]
reason = "three-flop sync_cell synchronizers of the core handshake and of the FIFO's Gray pointers"

[[crossing]]
scheme = "qualified"
from = ["u_fe_ingress.fifo.entry[*].word"]
to = ["u_fe_ingress.fifo.read_data"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_fe_n"]
to = ["u_fe_reset.stages"]
reason = "asynchronous assertion, release through the clk_fe reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_fe_ingress.core_request_sync.stage1"]
reason = "the core reset request is synchronized into clk_fe, which lowers in_tready before the core reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_fe_ingress.core_go"]
reason = "clk_fe register that asserts the core reset through the clk_core reset synchronizer"

# a metal-only ECO adds, removes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the 21 nets that the drop strobe patch changes: the outputs of its twelve spare gates, the
# register's old D net, the seven signals that it taps and the cluster's low tie
[[goal]]
figure = "nets_rerouted"
max = 21
