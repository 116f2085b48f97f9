set core_period 869
set axi_period 1738
source constraints/grimsby_ifu_clocks.sdc

# scan shift off
# the layout flow sets scan_en_free so that shift paths get hold repair and scan_en a
# buffer tree; sign-off holds scan_en low in this mode
if {![info exists scan_en_free] || !$scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# scan ports are timed at half a core_clk period
set scan_budget 434.5
source constraints/grimsby_ifu_ports.sdc
