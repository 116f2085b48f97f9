set ::clock_tree_built 1
source $::env(FLOW_ROOT)/lib/load.tcl

# start database: the signed-off routed layout, read from the start build
set start_build $::env(ECO_START_DIR)
read_db $start_build/6_final.odb
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
prepare_timing
set_wire_rc -clock -layer $clock_wire_layer
source $::env(FLOW_ROOT)/lib/report.tcl
source $::env(FLOW_ROOT)/lib/eco_common.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $start_build/6_final_$corner.spef
}
report_stage 7_eco_start

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# start cells and connections
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_connections [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_connections [$net getName] [net_pins $net]
}

# fillers out, routes open for edits
# the filler names give row and site, so the fill that comes back where no new cell lands has
# the same names and places
remove_fillers
global_route -start_incremental

# repair may add cells but never resize or remove a start cell
set start_insts [get_cells *]

# patch netlist
# one cell a statement, pins by name, no assign; the nets are the patch's ports and its own
proc read_patch_netlist {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {[regexp {\n\s*assign\s} $text]} {
    error "eco: $path has assign statements"
  }
  set cells {}
  set pattern {\n\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(([^;]*)\);}
  foreach {all master name body} [regexp -all -inline $pattern $text] {
    if {$master eq "module"} continue
    set pins {}
    foreach {pin_all pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)} $body] {
      if {[regexp {'b} $net]} {
        error "eco: constant on $name/$pin"
      }
      lappend pins $pin [string trimleft $net \\]
    }
    lappend cells [list $master [string trimleft $name \\] $pins]
  }
  if {[llength $cells] == 0} {
    error "eco: no cells in $path"
  }
  return $cells
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  inst_center [$iterm getInst]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Start nets of a buffer tree under a root net that carry the root's value, each with its
# driver's place. Buffers and inverters are followed, and nets behind an odd number of
# inverters are passed over.
proc buffer_tree_nets {root} {
  global start_connections
  set found {}
  set pending [list [list $root 0]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [driver_iterm $net]
    if {!$inverted && [dict exists $start_connections [$net getName]]} {
      if {$driver ne "NULL"} {
        lappend found [list $net {*}[pin_location $driver]]
      } else {
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend found [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV)} $master]} continue
      set flip [expr {$inverted ^ [string match INV* $master]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $flip]
        }
      }
    }
  }
  return $found
}

proc nearest_net {candidates x y} {
  set best NULL
  set best_distance inf
  foreach candidate $candidates {
    lassign $candidate net net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [inst_center [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Loads taken off a tree: they join the nearest net of the tree and get a buffer of their own
# beside them, so the tree's own loads and timing stay as they were.
proc tap_tree {root loads buffer_cell name} {
  global dbu
  lassign [centroid $loads] x y
  set tap [nearest_net [buffer_tree_nets $root] $x $y]
  if {$tap eq "NULL"} {
    error "eco: no net under [$root getName] for $name"
  }
  set pins {}
  foreach iterm $loads {
    $iterm connect $tap
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name $name -net_name $name
  puts "eco: [llength $loads] loads of $name below [$tap getName]"
}

source $::env(FLOW_DIR)/eco_function.tcl

# new and changed cells
# Every start cell stays where it is. A start cell may change only to a twin of the same
# outline and pins, which the repair's threshold swaps are.
proc changed_cells {} {
  global block db start_cells
  set added {}
  set reshaped {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      lappend added $inst
      continue
    }
    set old_master [lindex [dict get $start_cells $name] 0]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {$old_master ne [[$inst getMaster] getName] && ![same_pins [$db findMaster $old_master] [$inst getMaster]]} {
      lappend reshaped $name
    }
  }
  if {[llength $reshaped] > 0} {
    error "eco: start cells changed outline or pins: [lrange $reshaped 0 9]"
  }
  return $added
}

# start cells locked around every step that places, so only new cells move
proc lock_start {} {
  global block start_cells locked
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
proc unlock_start {} {
  global locked
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set locked {}
}

proc legalize_new {} {
  global block start_cells
  lock_start
  detailed_placement
  unlock_start
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    lassign [dict get $start_cells $name] master x y orient
    lassign [$inst getLocation] new_x new_y
    if {$x != $new_x || $y != $new_y || $orient ne [$inst getOrient]} {
      lappend moved "$name $master [[$inst getMaster] getName]"
    }
  }
  if {[llength $moved] > 0} {
    error "eco: start cells moved: [lrange $moved 0 9]"
  }
}

set added [changed_cells]
puts "eco: [llength $added] cells added before repair"
legalize_new

# electrical repair of the new nets
estimate_parasitics -placement
set_dont_touch $start_insts
lock_start
repair_design -match_cell_footprint
unlock_start
legalize_new
set added [changed_cells]
puts "eco: [llength $added] cells added after electrical repair"

# wires of touched nets
# a net is touched when its pins changed or when a new cell is on it
proc touched_nets {} {
  global block start_cells start_connections
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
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
    if {![dict exists $start_connections $name] || [dict get $start_connections $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  return $touched
}

proc reroute {round} {
  global reports
  set touched [touched_nets]
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round, wires of [dict size $touched] touched nets destroyed"
  global_route -end_incremental -congestion_report_file $reports/7_eco_congestion_$round.rpt
  set drc_count [route_detailed $reports/7_eco_drc_$round.rpt]
  puts "eco: round $round, router violations: $drc_count"
  return $drc_count
}

proc extract_eco {} {
  global platform build
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  foreach corner {slow fast} {
    write_spef $build/7_eco_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $build/7_eco_$corner.spef
  }
}

set drc_count [reroute 1]
extract_eco
report_stage 7_eco_routed

# timing repair on the routed patch, new cells only
set setup_misses 0
set hold_misses 0
foreach corner {slow fast} {
  incr setup_misses [lindex [corner_slack $corner max] 2]
  incr hold_misses [lindex [corner_slack $corner min] 2]
}
puts "eco: $setup_misses setup and $hold_misses hold endpoints miss after the first route"
if {$setup_misses > 0 || $hold_misses > 0} {
  global_route -start_incremental
  set repair_options {-match_cell_footprint -skip_cell_moves -skip_gate_cloning -skip_pin_swap -skip_remap
    -skip_buffer_removal}
  lock_start
  if {$setup_misses > 0} {
    repair_timing -setup -setup_margin 5 {*}$repair_options
  }
  if {$hold_misses > 0} {
    repair_timing -hold -hold_margin 0 {*}$repair_options
  }
  unlock_start
  legalize_new
  set drc_count [reroute 2]
  extract_eco
}

unset_dont_touch $start_insts

# fill
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement
puts "antenna violations after routing: [check_antennas -report_file $reports/7_eco_antenna.rpt]"

# the patched layout enters the finish stage as its routed database
save_stage 6_route
set removed 0
foreach name [dict keys $start_cells] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set added [changed_cells]
puts [format "eco: %d cells added, %d start cells gone (fill where new cells stand)" [llength $added] $removed]
report_stage 7_eco
set file [open $reports/7_eco_summary.rpt a]
puts $file "router violations: $drc_count"
close $file
