include = "signoff/grimsby_ifu.limits.toml"
design = "design.json"
patience = 3
related_clocks = [["core_clk", "axi_clk"]]

# stage = "4_place" judges a placed trial with the checks that need no routing
[vars]
build = "build/grimsby_ifu"
stage = "6_final"

[files]
synth = "$build/1_synth.v"
def = "$build/$stage.def"
gds = "$build/6_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# hand-off views, rebuilt by make views
# The outline, pins and spare grid are those of releases 2.0 and 3.0, so the LEF abstract,
# the pin order and the spare map are held to 3.0's committed copies. The Liberty abstracts
# are release 3.2's own, committed by make update-views.
[[rebuilt]]
committed = "views/3.0/grimsby_ifu.lef"
built = "$build/views/grimsby_ifu.lef"

[[rebuilt]]
committed = "views/3.2/grimsby_ifu_ss.lib"
built = "$build/views/grimsby_ifu_ss.lib"

[[rebuilt]]
committed = "views/3.2/grimsby_ifu_ff.lib"
built = "$build/views/grimsby_ifu_ff.lib"

[[rebuilt]]
committed = "views/3.0/grimsby_ifu_pins.txt"
built = "$build/views/grimsby_ifu_pins.txt"

[[rebuilt]]
committed = "views/3.0/grimsby_ifu_spares.txt"
built = "$build/views/grimsby_ifu_spares.txt"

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
input_ns = [0.0, 0.4345]
output_ns = [0.0, 0.4345]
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

# The spare cells need no [[allow]]: their inputs are tied and their outputs drive no net, so
# structure finds no constant output among them, and an entry naming spare_* fails as
# matching no finding.
