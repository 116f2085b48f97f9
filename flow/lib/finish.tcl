set ::clock_tree_built 1
source $::env(FLOW_ROOT)/lib/load.tcl
load_stage 6_recover
load_shift_mode
prepare_timing
source $::env(FLOW_ROOT)/lib/report.tcl

# database and netlist
# both are written ahead of extraction, which drops the router's patches
save_stage 6_final
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $build/6_final.v

# parasitics of each corner
# the kit has one set of extraction rules, so both files hold the same values. Each is read
# back for its own corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $build/6_final_$corner.spef
}
foreach corner {slow fast} {
  foreach scene [list $corner shift_$corner] {
    read_spef -corner $scene $build/6_final_$corner.spef
  }
}

report_stage 6_final
puts "antenna violations: [check_antennas -report_file $reports/6_final_antenna.rpt]"
