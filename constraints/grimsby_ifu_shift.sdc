set core_period 10000
set axi_period 10000
source constraints/grimsby_ifu_clocks.sdc

# scan shift on
# both clocks run at the tester's 100 MHz with every chain shifting
set_case_analysis 1 [get_ports scan_en]

# scan ports are timed at half a shift period
set scan_budget 5000
source constraints/grimsby_ifu_ports.sdc
