set core_period 10000
set axi_period 10000
source constraints/grimsby_ifu_clocks.sdc

# scan shift on
# both clocks run at the tester's 100 MHz with every chain shifting. The layout flow sets
# scan_en_free so that scan_en is timed into every scan enable and the gated registers stay
# clocked, since the timer passes no edge through a clock gate whose test enable is held at 1
if {![info exists scan_en_free] || !$scan_en_free} {
  set_case_analysis 1 [get_ports scan_en]
}

# scan ports are timed at half a shift period
set scan_budget 5000
source constraints/grimsby_ifu_ports.sdc
