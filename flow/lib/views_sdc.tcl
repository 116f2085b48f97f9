set ::clock_tree_built 1
source $::env(FLOW_ROOT)/lib/load.tcl
set mode $::env(VIEWS_MODE)

# each mode's constraints as sign-off reads them
set sdc_file constraints/${design}_$mode.sdc
load_stage 6_final
write_sdc $::env(VIEWS_DIR)/${design}_$mode.sdc
