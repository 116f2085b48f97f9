set ::clock_tree_built 1
source $::env(FLOW_ROOT)/lib/load.tcl
load_stage 6_route
load_shift_mode
prepare_timing
set_wire_rc -clock -layer $clock_wire_layer
source $::env(FLOW_ROOT)/lib/report.tcl
source $::env(FLOW_ROOT)/lib/eco_common.tcl

# parasitics of the routed design
# extracted here, not taken from the finish stage, so that finish can later read this stage's
# database without a loop between the two
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $build/6_route_$corner.spef
}
foreach corner {slow fast} {
  foreach scene [list $corner shift_$corner] {
    read_spef -corner $scene $build/6_route_$corner.spef
  }
}
report_stage 7_eco_input

# fillers out, routes open for edits
remove_fillers
global_route -start_incremental

# cells and connections before the edits
set block [ord::get_db_block]
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set connections [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set connections [$net getName] [net_pins $net]
}

source $::env(FLOW_DIR)/eco.tcl

# new and resized cells
# a threshold swap keeps the cell's outline and pins, so such a cell stays where it is
set db [ord::get_db]
set added {}
set resized {}
set reshaped {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $cells $name]} {
    lappend added $inst
    continue
  }
  set old_master [lindex [dict get $cells $name] 0]
  if {$old_master ne [$master getName]} {
    lappend resized $inst
    if {![same_pins [$db findMaster $old_master] $master]} {
      lappend reshaped $inst
    }
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed 0
foreach name [dict keys $cells] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts [format "eco: %d cells added, %d resized (%d with other pins), %d removed" \
  [llength $added] [llength $resized] [llength $reshaped] $removed]

# legalize the changed cells alone
# every unchanged cell is locked around the legalizer and placed again after it
if {[llength $added] + [llength $resized] > 0} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# wires of touched nets
# a net is touched when its pins changed, or when a cell on it was added, moved or given
# other pins
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name]} {
    lassign [dict get $cells $name] master x y orient
    lassign [$inst getLocation] new_x new_y
    if {$x == $new_x && $y == $new_y && $orient eq [$inst getOrient] && $inst ni $reshaped} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: wires of [dict size $touched] touched nets destroyed"
if {[dict size $touched] == 0} {
  puts "eco: no cell or net changed, so the layout and its timing stay as routed"
}
global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt

# detailed route
set drc_report $reports/7_eco_drc.rpt
set drc_count [route_detailed $drc_report]
puts "router violations: $drc_count"
puts "antenna violations after routing: [check_antennas -report_file $reports/7_eco_antenna.rpt]"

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
