set core_period 869
set axi_period 1738
source constraints/grimsby_ifu_clocks.sdc

# scan shift off
set_case_analysis 0 [get_ports scan_en]

# scan ports are timed at half a core_clk period
set scan_budget 434.5
source constraints/grimsby_ifu_ports.sdc
