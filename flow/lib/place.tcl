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

# scan_en is buffered by place after global placement, so the placer's repair leaves it alone
set_dont_touch [get_nets $scan_enable_port]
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

# scan enable tree
# The functional mode holds scan_en at 0, so neither its repair nor its timing buffers the
# net. The enable pins are split by place into groups of at most the fanout limit, each group
# behind a buffer at its centre, level by level up to a single buffer at the port. The shift
# mode's repair then holds the tree to the transition limit, and the buffers are kept from
# later repairs, whose area recovery would merge them past the fanout limit.
proc split_by_place {items limit} {
  set count [llength $items]
  set groups [expr {($count + $limit - 1) / $limit}]
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set cut [expr {$count * ($groups / 2) / $groups}]
  concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [split_by_place [lrange $sorted $cut end] $limit]
}

unset_dont_touch [get_nets $scan_enable_port]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set loads [get_pins -of_objects [get_nets $scan_enable_port] -filter "direction == input"]
set levels 0
set buffers 0
while {[llength $loads] > 1} {
  set items {}
  foreach pin $loads {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend items [list $pin $x $y]
  }
  set next {}
  foreach group [split_by_place $items $scan_enable_fanout] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]) / $dbu}]
    set buffer [insert_buffer -buffer_cell $scan_enable_buffer -load_pins [lmap item $group {lindex $item 0}] \
      -location [list $x $y] -buffer_name scan_enable -net_name scan_enable]
    lappend next [get_pins -of_objects $buffer -filter "direction == input"]
    incr buffers
  }
  set loads $next
  incr levels
}
puts "placement: $scan_enable_port tree of $buffers buffers in $levels levels, fanout at most $scan_enable_fanout"

load_shift_mode
estimate_parasitics -placement
buffer_ports
repair_design

set tree {}
set pending [list [[ord::get_db_block] findNet $scan_enable_port]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend tree $inst
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
set_dont_touch [lmap inst $tree {sta::db_inst_to_sta $inst}]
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
