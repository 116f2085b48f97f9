# times in ps, capacitance in fF

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# axi_clk
# axi_clk is core_clk divided by two outside the block, so both rise together at the
# ports and paths between them are timed as synchronous, with no exception
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2.0}]] [get_ports axi_clk]
set_clock_uncertainty -setup 55 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# crossings take the larger setup uncertainty
set_clock_uncertainty -setup 55 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 55 -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 8 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 8 -from [get_clocks axi_clk] -to [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
