set ::clock_tree_built 1
source $::env(FLOW_ROOT)/lib/load.tcl
load_stage 6_route
load_shift_mode
prepare_timing
set_wire_rc -clock -layer $clock_wire_layer
set_thread_count $num_threads
source $::env(FLOW_ROOT)/lib/report.tcl
source $::env(FLOW_ROOT)/lib/eco_common.tcl

# parasitics of the route
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $build/6_recover_input_$corner.spef
}
foreach corner {slow fast} {
  foreach scene [list $corner shift_$corner] {
    read_spef -corner $scene $build/6_recover_input_$corner.spef
  }
}
report_stage 6_recover_input
set block [ord::get_db_block]
set db [ord::get_db]

# cell families
# a family holds the drives and thresholds of one function, each master with its area
set family [dict create]
set master_area [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^(.+?)(x\d+f?|x\d+p\d+|xp\d+)_ASAP7_75t_(R|L)$} $name -> base drive vt]} continue
    dict lappend family $base $name
    dict set master_area $name [expr {[$master getWidth] * [$master getHeight]}]
  }
}

proc barred {name} {
  global dont_use
  foreach pattern $dont_use {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# smaller or RVT masters for a cell, RVT first and then by area
# A master under the size bar is taken only where the cell's own master is barred too, as the
# scan flops are, since the bar keeps repair from choosing them and not from resizing them.
proc recovery_options {name} {
  global family master_area
  if {![regexp {^(.+?)(x\d+f?|x\d+p\d+|xp\d+)_ASAP7_75t_(R|L)$} $name -> base drive vt]} {
    return {}
  }
  set area [dict get $master_area $name]
  set own_barred [barred $name]
  set options {}
  foreach other [dict get $family $base] {
    if {$other eq $name || ([barred $other] && !$own_barred)} continue
    set other_area [dict get $master_area $other]
    regexp {_ASAP7_75t_(R|L)$} $other -> other_vt
    if {$other_area > $area} continue
    if {$other_vt eq "L" && ($vt eq "R" || $other_area == $area)} continue
    lappend options [list $other $other_area [expr {$other_vt eq "L"}]]
  }
  lmap option [lsort -integer -index 2 [lsort -integer -index 1 $options]] {lindex $option 0}
}

# cells left as they are: spares, dont_touch cells, the trees of the clocks and of scan_en, and
# the output ports' drivers
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set kept [tree_cells [list {*}[clock_source_nets] $scan_enable_net]]
set scan_enable_nets [dict create [$scan_enable_net getName] 1]
dict for {name gate} $kept {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set scan_enable_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch]} {
    dict set kept [$inst getName] 1
  }
}

# A smaller or RVT driver at an output port meets the specification's port load, but weakens
# the abstract's drive into a larger load at the top, so the port drivers keep their masters.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set kept [[$iterm getInst] getName] 1
    }
  }
}

# worst setup and hold slack over a cell's signal pins, in both modes
# The functional mode holds scan_en at 0 as sign-off does, and the shift mode times it.
proc cell_slacks {inst} {
  set setup inf
  set hold inf
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $setup} {
      set setup $slack
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $hold} {
      set hold $slack
    }
  }
  list $setup $hold
}

# cells driving a cell's inputs, whose other loads see its input capacitance
proc input_drivers {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [$other getInst] ni $drivers} {
        lappend drivers [$other getInst]
      }
    }
  }
  return $drivers
}

# worst slew on the nets that a cell drives
proc driven_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      set slew [get_property [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# A change stands if every path through the cell keeps the setup floor, no hold slack at the
# cell or its drivers falls below the hold floor unless it was already lower, and its nets
# keep under the slew guard unless they were already over it.
proc change_stands {inst before drivers drivers_before slew_before floor hold_floor} {
  global recover_setup_slack recover_hold_slack slew_guard
  lassign [cell_slacks $inst] setup hold
  if {$setup < $floor} {
    return 0
  }
  if {$hold < $hold_floor && $hold < [lindex $before 1]} {
    return 0
  }
  set slew [driven_slew $inst]
  if {$slew > $slew_guard && $slew > $slew_before} {
    return 0
  }
  foreach driver $drivers old $drivers_before {
    lassign [cell_slacks $driver] setup hold
    lassign $old old_setup old_hold
    if {$setup < $recover_setup_slack && $setup < $old_setup} {
      return 0
    }
    if {$hold < $recover_hold_slack && $hold < $old_hold} {
      return 0
    }
  }
  return 1
}

# cells and connections as routed
set cells [cell_snapshot $block]
set connections [connection_snapshot $block]
set slew_guard [expr {$recover_slew_share * [sta::max_slew_check_limit]}]

# worst setup, hold and slew on the pins of a net
proc net_state {net} {
  set setup inf
  set hold inf
  set slew 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $setup} {
      set setup $slack
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $hold} {
      set hold $slack
    }
    set value [get_property $pin slew_max]
    if {$value ne "" && $value > $slew} {
      set slew $value
    }
  }
  list $setup $hold $slew
}

# repair buffers
# A buffer whose loads and whose driver's other loads have slack to spare is taken out, and its
# loads join its input net. The slack after removal is estimated from the driver's resistance
# and the load that it takes on. Each round takes out at most one buffer on a net, times the
# result once, and puts back every buffer whose merged net breaks a floor. The merged nets are
# routed again, so their floor carries the same margin as a smaller cell's.
set removal_floor [expr {$recover_setup_slack + $recover_reroute_margin}]
set removal_hold_floor [expr {$recover_hold_slack + $recover_reroute_hold_margin}]
set tried [dict create]
set removed_count 0
set removed_on_net [dict create]
set dbu [$block getDbUnitsPerMicron]
for {set round 0} {$round < $recover_removal_rounds} {incr round} {
  set estimates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match hold* $name]} continue
    if {[dict exists $kept $name] || [dict exists $tried $name]} continue
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL"} continue
    if {[llength [$input_net getBTerms]] || [llength [$output_net getBTerms]]} continue
    if {[dict exists $scan_enable_nets [$input_net getName]]} continue
    set driver [get_pins -of_objects [get_nets [$input_net getName]] -filter "direction == output"]
    if {[llength $driver] != 1 || [get_property $driver liberty_port] eq ""} continue
    set output_slack [get_property [get_pins $name/Y] slack_max]
    set driver_slack [get_property $driver slack_max]
    if {$output_slack eq "" || $driver_slack eq ""} continue
    set added_delay [expr {[get_property [get_property $driver liberty_port] drive_resistance] \
      * [sta::Net_capacitance [sta::find_net [$output_net getName]] [sta::cmd_scene] max]}]
    set estimate [expr {min($output_slack, $driver_slack) - $added_delay}]
    if {$estimate >= $removal_floor} {
      lappend estimates [list $inst $estimate]
    }
  }
  set picks {}
  set nets_used [dict create]
  foreach item [lsort -real -decreasing -index 1 $estimates] {
    set inst [lindex $item 0]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    if {[dict exists $nets_used [$input_net getName]] || [dict exists $nets_used [$output_net getName]]} continue
    dict set nets_used [$input_net getName] 1
    dict set nets_used [$output_net getName] 1
    set loads {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    lassign [$inst getLocation] x y
    lassign [net_state $input_net] input_setup input_hold input_slew
    lassign [net_state $output_net] output_setup output_hold output_slew
    lappend picks [list [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] $loads [$output_net getName] $input_net \
      [expr {min($input_hold, $output_hold)}] [expr {max($input_slew, $output_slew)}]]
  }
  if {![llength $picks]} break
  remove_buffers {*}[lmap pick $picks {lindex $pick 0}]
  set put_back {}
  foreach pick $picks {
    lassign $pick name master x y loads output_name input_net hold_before slew_before
    if {[$block findInst $name] ne "NULL"} {
      dict set tried $name 1
      continue
    }
    lassign [net_state $input_net] setup hold slew
    if {$setup < $removal_floor || ($hold < $removal_hold_floor && $hold < $hold_before) \
      || ($slew > $slew_guard && $slew > $slew_before)} {
      lappend put_back $pick
    }
  }
  foreach pick $put_back {
    lassign $pick name master x y loads output_name
    set inst [insert_buffer -buffer_cell $master -load_pins [get_pins $loads] -location [list $x $y] \
      -buffer_name $name -net_name $output_name]
    if {[catch {get_full_name $inst} new_name]} {
      set new_name [$inst getName]
    }
    dict set tried $new_name 1
    dict set cells $new_name [dict get $cells $name]
  }
  foreach pick $picks {
    if {$pick in $put_back || [$block findInst [lindex $pick 0]] ne "NULL"} continue
    dict lappend removed_on_net [[lindex $pick 6] getName] $pick
  }
  set count [expr {[llength $picks] - [llength $put_back]}]
  incr removed_count $count
  puts "recover: round $round took out $count buffers and put back [llength $put_back]"
}

# candidates, most setup slack first
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $kept $name] || [[$inst getMaster] isBlock]} continue
  if {![llength [recovery_options [[$inst getMaster] getName]]]} continue
  lassign [cell_slacks $inst] setup hold
  if {$setup < $recover_setup_slack} continue
  lappend candidates [list $inst $setup]
}
set candidates [lsort -real -decreasing -index 1 $candidates]
puts "recover: [llength $candidates] cells with setup slack of $recover_setup_slack ps or more have smaller or RVT masters"

# sizing and threshold swaps
# Each cell takes the first of its options that stands, or keeps its master. The scan flops
# are under the size bar, which replace_cell would warn of at every try.
unset_dont_use [get_lib_cells SDFH*]
set started [clock seconds]
set slacks_before [dict create]
foreach item $candidates {
  set inst [lindex $item 0]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set before [cell_slacks $inst]
  dict set slacks_before $name $before
  set drivers [input_drivers $inst]
  set drivers_before [lmap driver $drivers {cell_slacks $driver}]
  set slew_before [driven_slew $inst]
  foreach option [recovery_options $master] {
    set floor $recover_setup_slack
    set hold_floor $recover_hold_slack
    if {![same_pins [$db findMaster $master] [$db findMaster $option]]} {
      set floor [expr {$floor + $recover_reroute_margin}]
      set hold_floor [expr {$hold_floor + $recover_reroute_hold_margin}]
    }
    replace_cell $name $option
    if {[change_stands $inst $before $drivers $drivers_before $slew_before $floor $hold_floor]} break
    replace_cell $name $master
  }
}
set_dont_use $dont_use
puts "recover: [llength $candidates] cells tried in [expr {[clock seconds] - $started}] s"

# electrical limits
# a changed cell that drives a pin over its slew, capacitance or fanout limit gets its master back
proc limit_violators {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  lsort -unique $pins
}
set restored 0
for {set round 0} {$round < 5} {incr round} {
  set reverted 0
  foreach pin [limit_violators] {
    set instances {}
    set pin_object [get_pins $pin]
    if {[get_property $pin_object direction] eq "output"} {
      lappend instances [get_full_name [get_cells -of_objects $pin_object]]
    } else {
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin_object] -filter "direction == output"] {
        lappend instances [get_full_name [get_cells -of_objects $driver]]
      }
    }
    foreach name $instances {
      if {![dict exists $cells $name]} continue
      set inst [$block findInst $name]
      set old [lindex [dict get $cells $name] 0]
      if {[[$inst getMaster] getName] ne $old} {
        replace_cell $name $old
        incr reverted
      }
    }
  }
  incr restored $reverted
  if {$reverted == 0} break
}
puts "recover: $restored changed cells given back their master for electrical limits"

# fill and supplies after routing
proc add_fill {} {
  global fill_cells
  filler_placement $fill_cells
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  check_placement
}

proc extract_route {} {
  global platform build
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  foreach corner {slow fast} {
    write_spef $build/6_recover_$corner.spef
  }
  foreach corner {slow fast} {
    foreach scene [list $corner shift_$corner] {
      read_spef -corner $scene $build/6_recover_$corner.spef
    }
  }
}

# setup paths under the floor at SS, in both modes
proc short_paths {} {
  global recover_setup_slack
  find_timing_paths -path_delay max -scenes {slow shift_slow} -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $recover_setup_slack
}

# cells on a short path and every cell on its nets, whose pins load them
proc short_path_cells {} {
  global block
  set names [dict create]
  foreach path_end [short_paths] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        dict set names [get_full_name [get_cells -of_objects $pin]] 1
      }
      set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        dict set names [[$iterm getInst] getName] 1
      }
    }
  }
  dict keys $names
}

# Threshold swaps on and beside short paths go back, repeatedly, since another path may then
# be the worst. The old master has the same outline and pins, so no wire changes.
proc swap_back {} {
  global cells db block dont_use
  unset_dont_use [get_lib_cells SDFH*]
  set total 0
  for {set round 0} {$round < 10} {incr round} {
    set count 0
    foreach name [short_path_cells] {
      if {![dict exists $cells $name]} continue
      set inst [$block findInst $name]
      set old [lindex [dict get $cells $name] 0]
      if {[[$inst getMaster] getName] ne $old && [same_pins [$db findMaster $old] [$inst getMaster]]} {
        replace_cell $name $old
        incr count
      }
    }
    incr total $count
    if {$count == 0} break
  }
  set_dont_use $dont_use
  return $total
}

# smaller cells and removed buffers on and beside short paths
proc changes_on_short_paths {} {
  global cells block removed_on_net
  set smaller {}
  foreach name [short_path_cells] {
    if {[dict exists $cells $name] && [[[$block findInst $name] getMaster] getName] ne [lindex [dict get $cells $name] 0]} {
      lappend smaller $name
    }
  }
  set buffers [dict create]
  foreach path_end [short_paths] {
    foreach point [get_property $path_end points] {
      set net_name [get_full_name [get_nets -of_objects [get_property $point pin]]]
      if {[dict exists $removed_on_net $net_name]} {
        foreach pick [dict get $removed_on_net $net_name] {
          dict set buffers [lindex $pick 0] $pick
        }
      }
    }
  }
  list $smaller [dict values $buffers]
}

# route the changes
# A smaller cell keeps its origin, where its narrower outline is legal. Fill goes only now,
# because timing after remove_fillers no longer reads the extracted parasitics.
remove_fillers
global_route -start_incremental
set drc_count [route_changes $block $cells $connections 6_recover]
add_fill

# timing of the new route
extract_route
puts "recover: [swap_back] threshold swaps taken back on paths under the setup floor after routing"

# smaller cells and removed buffers back on the paths that are still under the floor
lassign [changes_on_short_paths] undo_cells undo_buffers
puts "recover: [llength $undo_cells] smaller cells and [llength $undo_buffers] removed buffers go back"
if {[llength $undo_cells] + [llength $undo_buffers] > 0} {
  remove_fillers
  global_route -start_incremental
  set routed_cells [cell_snapshot $block]
  set routed_connections [connection_snapshot $block]
  unset_dont_use [get_lib_cells SDFH*]
  foreach name $undo_cells {
    replace_cell $name [lindex [dict get $cells $name] 0]
  }
  set_dont_use $dont_use
  foreach pick $undo_buffers {
    lassign $pick name master x y loads output_name
    insert_buffer -buffer_cell $master -load_pins [get_pins $loads] -location [list $x $y] \
      -buffer_name $name -net_name $output_name
    incr removed_count -1
  }
  set drc_count [route_changes $block $routed_cells $routed_connections 6_recover_undo]
  add_fill
  extract_route
  puts "recover: [swap_back] threshold swaps taken back on paths under the setup floor after routing again"
}

# the wires stay as routed through extraction, so the database is written after it
save_stage 6_recover
report_stage 6_recover

# changes against the floors on the extracted route
set swapped 0
set resized 0
set setup_short 0
set hold_short 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} continue
  set old [lindex [dict get $cells $name] 0]
  if {[[$inst getMaster] getName] eq $old} continue
  if {[same_pins [$db findMaster $old] [$inst getMaster]]} {
    incr swapped
  } else {
    incr resized
  }
  lassign [cell_slacks $inst] setup hold
  if {$setup < $recover_setup_slack} {
    incr setup_short
  }
  if {$hold < $recover_hold_slack && $hold < [lindex [dict get $slacks_before $name] 1]} {
    incr hold_short
  }
}
set file [open $reports/6_recover_summary.rpt a]
puts $file "router violations: $drc_count"
puts $file "cells moved to RVT at their size: $swapped"
puts $file "cells made smaller: $resized"
puts $file "buffers taken out: $removed_count"
puts $file "changed cells under the setup floor: $setup_short"
puts $file "changed cells newly under the hold floor: $hold_short"
close $file
puts "recover: $setup_short changed cells are under the setup floor and $hold_short newly under the hold floor"
