source $::env(FLOW_ROOT)/lib/load.tcl
load_stage 4_place
prepare_timing
estimate_parasitics -placement

source $::env(FLOW_DIR)/clock.tcl

# scan chains along the clock leaves
source $::env(FLOW_ROOT)/scan_reorder.tcl

# constraints again behind the tree
# port budgets count from the registers' mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
load_shift_mode
estimate_parasitics -placement
source $::env(FLOW_DIR)/port_clocks.tcl

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin -setup_margin $hold_setup_guard
repair_design
detailed_placement
check_placement

save_stage 5_cts

source $::env(FLOW_ROOT)/lib/report.tcl
report_stage 5_cts
