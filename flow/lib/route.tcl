set ::clock_tree_built 1
source $::env(FLOW_ROOT)/lib/load.tcl
load_stage 5_cts
load_shift_mode
prepare_timing
set_wire_rc -clock -layer $clock_wire_layer
set_thread_count $route_threads
source $::env(FLOW_ROOT)/lib/report.tcl

# global route
# the reserved M7 tracks are obstructions from the floorplan, so the router leaves them free
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -guide_file $build/6_route.guide -congestion_iterations 100 \
  -congestion_report_file $reports/6_groute_congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin -setup_margin $hold_setup_guard
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_groute_congestion.rpt
estimate_parasitics -global_routing
report_stage 6_groute

# antennas
set antenna_count [check_antennas -report_file $reports/6_groute_antenna.rpt]
puts "antenna violations on global routes: $antenna_count"
if {$antenna_count > 0} {
  repair_antennas -ratio_margin 10
  check_placement
}

# detailed route
set drc_report $reports/6_route_drc.rpt
set drc_count [route_detailed $drc_report]
puts "router violations: $drc_count"
puts "antenna violations after routing: [check_antennas -report_file $reports/6_route_antenna.rpt]"

# fill
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

save_stage 6_route
