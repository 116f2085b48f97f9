source $::env(FLOW_ROOT)/lib/load.tcl
load_stage 3_grid
prepare_timing

# padding on wire-heavy logic
# The global route overflowed over the steering crossbar, whose selects stand as dense as
# other logic but need more tracks a cell. The gates within a few levels ahead of its
# write-port registers are padded on both sides, so that placement spreads them.
set padded {}
foreach pattern $padded_registers {
  set pending {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend pending [list $inst 0]
    }
  }
  if {[llength $pending] == 0} {
    error "placement: no register matches $pattern"
  }
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item inst level
    if {$level >= $padded_levels} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} continue
        set gate [$driver getInst]
        set master [$gate getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TIE)} [$master getName]]} continue
        if {[dict exists $seen [$gate getName]]} continue
        dict set seen [$gate getName] 1
        lappend padded $gate
        lappend pending [list $gate [expr {$level + 1}]]
      }
    }
  }
}
set_placement_padding -instances $padded -left $padded_sites -right $padded_sites
puts "placement: [llength $padded] gates ahead of $padded_registers padded by $padded_sites sites a side"

global_placement -timing_driven -routability_driven -density $place_density

# scan chains
# the stitch script orders each chain by location, so it needs this first placement
set ::env(SCAN_CHAIN_REPORT) $build/4_place_scan_chains.rpt
source $::env(FLOW_ROOT)/scan_stitch.tcl

# seed regions
# a region named *_seed only gives its cells a start, and the rest of placement is free
foreach region [[ord::get_db_block] getRegions] {
  if {[string match *_seed [$region getName]]} {
    set cells 0
    foreach group [$region getGroups] {
      incr cells [llength [$group getInsts]]
    }
    puts "placement: region [$region getName] released, $cells cells"
    odb::dbRegion_destroy $region
  }
}
global_placement -incremental -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
detailed_placement
check_placement

# reports
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  > $reports/4_place_setup.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/4_place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt
report_wns
report_tns
report_design_area

# threshold mix, taps left out
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set logic [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
puts [format "threshold mix: RVT %d (%.1f%%), LVT %d, SLVT %d" [dict get $counts R] \
  [expr {100.0 * [dict get $counts R] / $logic}] [dict get $counts L] [dict get $counts SL]]

save_stage 4_place
