set reports $build/reports
file mkdir $reports

# worst slack, and total negative slack with its endpoint count, of one corner and side
proc corner_slack {corner delay} {
  with_output_to_variable text [list report_checks -path_delay $delay -scenes $corner \
    -format end -group_path_count 1 -endpoint_path_count 1 -no_line_splits]
  set worst inf
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+) \((VIOLATED|MET)\)\s*$} $line -> slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  with_output_to_variable text [list report_checks -path_delay $delay -scenes $corner \
    -format end -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -no_line_splits]
  set total 0.0
  set count 0
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+) \(VIOLATED\)\s*$} $line -> slack]} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  list $worst $total $count
}

# worst slack of some pins in one scene
proc pin_slack {pins delay scene} {
  with_output_to_variable text [list report_checks -to $pins -path_delay $delay -scenes $scene \
    -format end -group_path_count 1000 -endpoint_path_count 1 -no_line_splits]
  set worst inf
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+) \((VIOLATED|MET)\)\s*$} $line -> slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# clock gate ahead of a memory clock pin, through buffers
proc memory_clock_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# buffers, inverters and clock gates reached from the given nets through such cells, each
# with 1 for a clock gate and 0 otherwise
proc tree_cells {nets} {
  set cells [dict create]
  set pending $nets
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|ICG)} $name] || [dict exists $cells [$inst getName]]} continue
      dict set cells [$inst getName] [string match ICG* $name]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return $cells
}

proc clock_source_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  return $nets
}

# instances by kind
# clock buffers are the buffers and inverters reached from a clock port through buffers,
# inverters and clock gates
proc instance_kinds {} {
  set block [ord::get_db_block]
  set clock_cells [tree_cells [clock_source_nets]]
  set kinds [dict create logic 0 clock_buffers 0 clock_gates 0 hold_buffers 0 taps 0 fill 0 macros 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
      dict incr kinds macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      dict incr kinds taps
    } elseif {[$master getType] eq "CORE_SPACER"} {
      dict incr kinds fill
    } elseif {[dict exists $clock_cells $name]} {
      dict incr kinds [expr {[dict get $clock_cells $name] ? "clock_gates" : "clock_buffers"}]
    } elseif {[string match hold* $name]} {
      dict incr kinds hold_buffers
    } else {
      dict incr kinds logic
    }
  }
  return $kinds
}

# buffers, depth and largest fanout of the tree behind an input port
proc port_tree {port} {
  set pending [list [list [[[ord::get_db_block] findBTerm $port] getNet] 0]]
  set buffers 0
  set sinks 0
  set depth 0
  set fanout 0
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net level
    set depth [expr {max($depth, $level)}]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        incr buffers
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [list [$out getNet] [expr {$level + 1}]]
          }
        }
      } else {
        incr sinks
      }
    }
    set fanout [expr {max($fanout, $loads)}]
  }
  format "%d sinks, %d buffers and inverters, %d levels, largest fanout %d" $sinks $buffers $depth $fanout
}

# threshold mix of every cell but taps, fill and macros
proc threshold_mix {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set all [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  format "RVT %d (%.1f%%), LVT %d, SLVT %d" [dict get $counts R] \
    [expr {100.0 * [dict get $counts R] / $all}] [dict get $counts L] [dict get $counts SL]
}

# placed standard cells, fill, taps and macros aside, as sign-off counts them
proc cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  expr {$area / ($dbu * $dbu)}
}

# leakage of the block at one corner, macros included, in watts
proc leakage_power {corner} {
  with_output_to_variable text [list report_power -corner $corner -digits 6]
  if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> watts]} {
    error "no total leakage in the power report"
  }
  return $watts
}

proc report_stage {stage} {
  global reports scan_enable_port
  set summary {}
  lassign [corner_slack slow max] worst total count
  lappend summary [format "setup at slow: WNS %.1f ps, TNS %.1f ps, %d endpoints" $worst $total $count]
  lassign [corner_slack fast min] worst total count
  lappend summary [format "hold at fast: WNS %.1f ps, TNS %.1f ps, %d endpoints" $worst $total $count]
  lassign [corner_slack slow min] worst total count
  lappend summary [format "hold at slow: WNS %.1f ps, TNS %.1f ps, %d endpoints" $worst $total $count]
  lassign [corner_slack fast max] worst total count
  lappend summary [format "setup at fast: WNS %.1f ps, TNS %.1f ps, %d endpoints" $worst $total $count]
  lassign [corner_slack shift_slow max] worst total count
  lappend summary [format "shift mode, setup at slow: WNS %.1f ps, TNS %.1f ps, %d endpoints" $worst $total $count]
  lassign [corner_slack shift_fast min] worst total count
  lappend summary [format "shift mode, hold at fast: WNS %.1f ps, TNS %.1f ps, %d endpoints" $worst $total $count]
  foreach corner {slow fast} {
    foreach clock {core_clk axi_clk} {
      lappend summary [format "%s mean insertion at %s: %.1f ps" $clock $corner \
        [mean_clock_arrival $clock $corner]]
    }
  }
  dict for {kind count} [instance_kinds] {
    lappend summary "instances, $kind: $count"
  }
  lappend summary "threshold mix: [threshold_mix]"
  lappend summary [format "cell area: %.1f um2" [cell_area]]
  lappend summary [format "leakage at slow: %.4f mW" [expr {[leakage_power slow] * 1e3}]]
  lappend summary "$scan_enable_port tree: [port_tree $scan_enable_port]"
  set file [open $reports/${stage}_summary.rpt w]
  puts $file [join $summary \n]
  close $file
  puts [join $summary \n]

  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
      -fields {fanout capacitance slew} > $reports/${stage}_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
      -fields {fanout capacitance slew} > $reports/${stage}_hold_$corner.rpt
    report_clock_skew -scenes $corner > $reports/${stage}_skew_$corner.rpt
    report_clock_skew -hold -scenes $corner >> $reports/${stage}_skew_$corner.rpt
    report_clock_latency -scenes $corner > $reports/${stage}_latency_$corner.rpt
  }
  report_checks -path_delay min -scenes shift_fast -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} > $reports/${stage}_shift_hold_fast.rpt
  # memory clock arrival, hold on the memory inputs at fast, and setup into the enable of the
  # clock gate ahead of each memory clock pin at slow
  set file [open $reports/${stage}_memory_clocks.rpt w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [sta::db_to_sta_pin $iterm]
      if {![sta::is_clock $pin]} {
        lappend inputs $pin
        continue
      }
      foreach corner {slow fast} {
        with_output_to_variable text [list report_arrival -scene $corner $pin]
        puts $file "[get_full_name $pin] $corner $text"
      }
      set gate [memory_clock_gate $iterm]
      if {$gate ne "NULL"} {
        set enable [sta::db_to_sta_pin [$gate findITerm ENA]]
        puts $file [format "%s gate %s, setup at slow into its enable: %.1f ps" [get_full_name $pin] \
          [$gate getName] [lindex [pin_slack $enable max slow] 0]]
      }
    }
    puts $file [format "%s inputs, hold at fast: %.1f ps" [$inst getName] [lindex [pin_slack $inputs min fast] 0]]
  }
  close $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_design_area
}
