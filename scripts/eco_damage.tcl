set ::clock_tree_built 1
source $::env(FLOW_ROOT)/lib/load.tcl

set source_db $::env(ECO_DAMAGE_SOURCE)
if {![file exists $source_db]} {
  error "eco damage: no routed database $source_db"
}
if {[file normalize $source_db] eq [file normalize $build/6_recover.odb]} {
  error "eco damage: the damaged copy would overwrite its source $source_db"
}

read_db $source_db
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
prepare_timing
set_wire_rc -clock -layer $clock_wire_layer
source $::env(FLOW_ROOT)/lib/report.tcl

# parasitics of the source route
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $build/eco_damage_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_damage_$corner.spef
}

set db [ord::get_db]
set block [ord::get_db_block]

proc cell_drive {name} {
  if {![regexp {^(.+?)x([0-9]*)(?:p([0-9]+))?(f?)_ASAP7_75t_(R|L)$} $name -> base whole fraction fast vt]} {
    return {}
  }
  if {$whole eq ""} {
    set whole 0
  }
  if {$fraction eq ""} {
    set fraction 0
  }
  list $base$fast $vt [expr {double("$whole.$fraction")}]
}

proc allowed_master {name} {
  global dont_use
  foreach pattern $dont_use {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc mterm_names {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    lappend names [$mterm getName]
  }
  lsort $names
}

# smallest allowed master of the same function and threshold
set smaller [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set drive [cell_drive $name]
    if {$drive eq {} || ![allowed_master $name]} continue
    lassign $drive base vt strength
    dict lappend smaller "$base $vt" [list $strength $master]
  }
}
proc smallest_master {master} {
  global smaller
  set drive [cell_drive [$master getName]]
  if {$drive eq {}} {
    return {}
  }
  lassign $drive base vt strength
  foreach entry [lsort -real -index 0 [dict get $smaller "$base $vt"]] {
    lassign $entry other_strength other
    if {$other_strength < $strength && [mterm_names $other] eq [mterm_names $master]} {
      return [list $other_strength $other]
    }
  }
  return {}
}

proc by_slack {a b} {
  expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}
}

proc path_pins {path_end} {
  set pins {}
  foreach point [get_property $path_end points] {
    lappend pins [get_full_name [get_property $point pin]]
  }
  return $pins
}

# setup damage
# On each of the worst setup paths at the slow corner, in slack order, the combinational cell
# with the largest drive that has a smaller allowed size is set to its smallest size. A path
# that already passes a downsized cell is skipped, so the damage spreads over several paths.
set setup_ends [find_timing_paths -path_delay max -scenes slow -group_path_count 500 \
  -endpoint_path_count 1 -sort_by_slack]
set setup_ends [lsort -command by_slack $setup_ends]
set downsize_count 8
set downsized [dict create]
foreach path_end $setup_ends {
  if {[dict size $downsized] >= $downsize_count} break
  set pins [path_pins $path_end]
  set choice {}
  set choice_strength 0
  set shared 0
  foreach pin_name $pins {
    set parts [split $pin_name /]
    if {[llength $parts] < 2} continue
    set inst [$block findInst [join [lrange $parts 0 end-1] /]]
    if {$inst eq "NULL"} continue
    if {[dict exists $downsized [$inst getName]]} {
      set shared 1
      break
    }
    set iterm [$inst findITerm [lindex $parts end]]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match hold* [$inst getName]]} continue
    set target [smallest_master $master]
    if {$target eq {}} continue
    set strength [lindex [cell_drive [$master getName]] 2]
    if {$strength > $choice_strength} {
      set choice [list $inst [lindex $target 1] [$path_end slack]]
      set choice_strength $strength
    }
  }
  if {$shared || $choice eq {}} continue
  lassign $choice inst target slack
  dict set downsized [$inst getName] [list $inst [$inst getMaster] $target $slack]
}

# hold damage
# The worst hold paths at the fast corner are taken in slack order. On each, hold buffers are
# removed from the endpoint back until the path's slack less their delay is negative. A path
# that shares a pin with an earlier one is skipped.
set hold_ends [find_timing_paths -path_delay min -scenes fast -group_path_count 2000 \
  -endpoint_path_count 1 -sort_by_slack]
set hold_ends [lsort -command by_slack $hold_ends]
set hold_removal_count 6
set removed [dict create]
set used_pins [dict create]
foreach path_end $hold_ends {
  if {[dict size $removed] >= $hold_removal_count} break
  set points [get_property $path_end points]
  set pins {}
  set arrivals {}
  foreach point $points {
    lappend pins [get_full_name [get_property $point pin]]
    lappend arrivals [get_property $point arrival]
  }
  set overlap 0
  foreach pin_name $pins {
    if {[dict exists $used_pins $pin_name]} {
      set overlap 1
      break
    }
  }
  if {$overlap} continue
  set slack [get_property $path_end slack]
  set estimate $slack
  set chosen {}
  for {set index [expr {[llength $pins] - 1}]} {$index > 0} {incr index -1} {
    set pin_name [lindex $pins $index]
    if {![regexp {^(hold[^/]*)/([^/]+)$} $pin_name -> inst_name pin]} continue
    set inst [$block findInst $inst_name]
    set output [$inst findITerm $pin]
    if {![$output isOutputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    if {[lindex $pins [expr {$index - 1}]] ne "$inst_name/A"} continue
    if {[llength [[$output getNet] getBTerms]] > 0} continue
    set delay [expr {[lindex $arrivals $index] - [lindex $arrivals [expr {$index - 1}]]}]
    lappend chosen [list $inst $delay]
    set estimate [expr {$estimate - $delay}]
    if {$estimate < 0 || [dict size $removed] + [llength $chosen] >= $hold_removal_count} break
  }
  if {$estimate >= 0 || $chosen eq {}} continue
  foreach pin_name $pins {
    dict set used_pins $pin_name 1
  }
  foreach item $chosen {
    lassign $item inst delay
    dict set removed [$inst getName] [list $inst $delay $slack $estimate \
      [get_full_name [get_property $path_end endpoint]]]
  }
}

if {[dict size $downsized] == 0 || [dict size $removed] == 0} {
  error "eco damage: [dict size $downsized] cells to downsize and [dict size $removed] hold buffers to remove"
}

# edits
remove_fillers
global_route -start_incremental
set touched [dict create]
set report [open $build/eco_damage.rpt w]
dict for {name item} $downsized {
  lassign $item inst old new slack
  $inst swapMaster $new
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
  set line [format "downsized %s %s to %s, worst setup path at slow %.1f ps" $name \
    [$old getName] [$new getName] [expr {$slack * 1e12}]]
  puts $report $line
  puts "eco damage: $line"
}

# a removed buffer's loads move to its input net, and its output net goes with it
dict for {name item} $removed {
  lassign $item inst delay slack estimate endpoint
  set input_net {}
  set output_net {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  set master_name [[$inst getMaster] getName]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  dict unset touched [$output_net getName]
  odb::dbNet_destroy $output_net
  dict set touched [$input_net getName] $input_net
  set line [format "removed %s %s, %.1f ps, hold path at fast %.1f ps to %s, estimated %.1f ps after" \
    $name $master_name $delay $slack $endpoint $estimate]
  puts $report $line
  puts "eco damage: $line"
}
close $report

# legalize the downsized cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $downsized [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# reroute the touched nets
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco damage: wires of [dict size $touched] nets destroyed"
global_route -end_incremental -congestion_report_file $reports/eco_damage_congestion.rpt
set drc_report $reports/eco_damage_drc.rpt
set drc_count [route_detailed $drc_report]
puts "eco damage: router violations: $drc_count"
if {$drc_count > 0} {
  error "eco damage: the damaged copy has $drc_count router violations, see $drc_report"
}

# fill
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

write_db $build/6_recover.odb
puts [format "eco damage: %d cells downsized, %d hold buffers removed, written to %s" \
  [dict size $downsized] [dict size $removed] $build/6_recover.odb]
