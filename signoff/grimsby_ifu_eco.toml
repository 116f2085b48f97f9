# Release 1.1: the refusal counters, spliced by the ECO stage into the routed layout of 1.0.
# The same locked limits hold, and the layout keeps the start's ports, outline, pins, pin order
# and the place of every start cell.
include = "signoff/grimsby_ifu.limits.toml"
design = "eco/design.json"
patience = 3
related_clocks = [["core_clk", "axi_clk"]]

[vars]
build = "build/grimsby_ifu_eco"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# hand-off views of release 1.1, committed by make eco-update-views and rebuilt by make eco-views
[[rebuilt]]
committed = "views/1.1/grimsby_ifu.lef"
built = "$build/views/grimsby_ifu.lef"

[[rebuilt]]
committed = "views/1.1/grimsby_ifu_ss.lib"
built = "$build/views/grimsby_ifu_ss.lib"

[[rebuilt]]
committed = "views/1.1/grimsby_ifu_ff.lib"
built = "$build/views/grimsby_ifu_ff.lib"

[[rebuilt]]
committed = "views/1.1/grimsby_ifu_pins.txt"
built = "$build/views/grimsby_ifu_pins.txt"

[[mode]]
name = "func"
sdc = ["constraints/grimsby_ifu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grimsby_ifu_shift.sdc"]


[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "axi_rst_n"]
reason = "the raw resets are asynchronous pins; each passes two plain flops of its domain before any other use"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in layout; the RTL ties scan_out low and leaves scan_in unread"

[power]
workload = "test=workload"

# scan ports in functional mode, held off by scan_en but still timed at half a period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.476]
output_ns = [0.0, 0.476]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# clocks and resets take the same driver as the other inputs
[[timing.port]]
name = "*_clk"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

# shift mode keeps the functional budgets on every port, at least the tightest one
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[frozen]
start = "build/grimsby_ifu/6_final.def"
keep = ["ports", "outline", "pins", "pin_order", "placement"]

# Targets of the ECO, set before its first sign-off run.
# The patch is 537 cells (130 registers), with about 30 leaf, tap and isolation buffers and
# some repair buffers; the fill cut around them adds up to two cells for each new cell.
[[goal]]
figure = "cells_added"
max = 2000

# Only fill may go, under about 90 um2 of new cells: some 6,000 fill sites at most.
[[goal]]
figure = "cells_removed"
max = 6000

# A start cell may change only into a twin of the same outline and pins, a threshold swap that
# repair makes on a path the patch slowed. A few dozen are expected at most.
[[goal]]
figure = "cells_resized"
max = 50

# No start cell moves.
[[goal]]
figure = "cells_moved"
max = 0

# About 680 nets are touched: some 590 new ones and the start nets that gained or lost a pin.
# The router also rewires neighbours of the nets that it routes again. On the damaged copy of
# the layout the ECO stage destroyed the wires of 29 nets, and 23 came out different with no
# untouched net rewired, so that change needed no allowance. This one is twenty times as large
# and lies in the crowded west half, so half the touched count again is allowed for neighbours.
[[goal]]
figure = "nets_rerouted"
max = 1000
