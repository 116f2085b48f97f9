set ::clock_tree_built 1
source $::env(FLOW_ROOT)/lib/load.tcl
load_stage 6_recover
load_shift_mode
prepare_timing
set_wire_rc -clock -layer $clock_wire_layer
source $::env(FLOW_ROOT)/lib/report.tcl
source $::env(FLOW_ROOT)/lib/eco_common.tcl

# parasitics of the input layout
# extracted here, not taken from the finish stage, so that finish can later read this stage's
# database without a loop between the two
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $build/7_eco_input_$corner.spef
}
foreach corner {slow fast} {
  foreach scene [list $corner shift_$corner] {
    read_spef -corner $scene $build/7_eco_input_$corner.spef
  }
}
report_stage 7_eco_input

# fillers out, routes open for edits
remove_fillers
global_route -start_incremental

# cells and connections before the edits
set block [ord::get_db_block]
set cells [cell_snapshot $block]
set connections [connection_snapshot $block]

source $::env(FLOW_DIR)/eco.tcl

# legalize and route the changes
set drc_count [route_changes $block $cells $connections 7_eco]

# fill
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

save_stage 7_eco

# timing of the new route
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $build/7_eco_$corner.spef
}
foreach corner {slow fast} {
  foreach scene [list $corner shift_$corner] {
    read_spef -corner $scene $build/7_eco_$corner.spef
  }
}
report_stage 7_eco
set file [open $reports/7_eco_summary.rpt a]
puts $file "router violations: $drc_count"
close $file
