kind = "block"
kit = "asap7"
cells = 113000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

# functional clocks of the 1.15 GHz speed grade
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.869
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.738
uncertainty_ns = [0.008, 0.055]

# scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.055]

# instruction cache
[[timing.port]]
name = "ic_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# unit queues
[[timing.port]]
name = "q_*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# literal ports
[[timing.port]]
name = "lit*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# pc redirect
[[timing.port]]
name = "redir_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# axi4-lite
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.760]
output_ns = [0.0, 0.760]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# sustained and burst throughput, latency
[[goal]]
figure = "bench_slots_per_kcycle"
min = 6000

[[goal]]
figure = "bench_burst_slots_per_kcycle"
min = 8000

[[goal]]
figure = "bench_latency_cycles"
max = 7

# outline frozen with the RTL: die 192.56 x 160.92 um from 56% starting utilization at 1.2:1
[[goal]]
figure = "die_area_um2"
min = 30900
max = 31000

# power and area recovery of the 1.15 GHz grade: 5% and 1.9% below release 3.0 (110.35 mW, 14,275.6 um2)
[[goal]]
figure = "power_mw"
max = 104.8

[[goal]]
figure = "cell_area_um2"
max = 14000
