source $::env(FLOW_ROOT)/lib/load.tcl

set source_db $::env(HOLD_TRIAL_DB)
set out $::env(HOLD_TRIAL_DIR)
file mkdir $out
read_db $source_db
prepare_timing
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $num_threads
set block [ord::get_db_block]
set db [ord::get_db]

# hold cells of each hold buffer's width or narrower, taken in turn
# Every hold buffer is swapped where it stands, so no other cell moves and the router meets
# each kind of hold cell several hundred times.
set widths [dict create]
foreach name $hold_cells {
  dict set widths $name [[$db findMaster $name] getWidth]
}
remove_fillers
global_route -start_incremental
set counts [dict create]
set touched [dict create]
set turn 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set width [[$inst getMaster] getWidth]
  set fitting {}
  dict for {name cell_width} $widths {
    if {$cell_width <= $width} {
      lappend fitting $name
    }
  }
  if {![llength $fitting]} continue
  set cell [lindex $fitting [expr {[incr turn] % [llength $fitting]}]]
  $inst swapMaster [$db findMaster $cell]
  dict incr counts $cell
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
check_placement
dict for {name count} $counts {
  puts "hold cell trial: $count $name placed"
}

# route the hold buffers' nets again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
set drc_count [route_detailed $out/drc.rpt]
set antenna_count [check_antennas -report_file $out/antenna.rpt]
puts "hold cell trial: [dict size $touched] nets routed again, $drc_count router violations, $antenna_count antenna violations"
