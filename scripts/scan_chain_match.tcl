source [file join [file dirname [info script]] read_layout.tcl]

foreach variable {CHAIN_DESIGN CHAIN_REPORT} {
  if {![info exists ::env($variable)]} {
    puts "scan chains: $variable is not given"
    exit 1
  }
}
if {[catch {
  set settings [flow_settings]
  set block [read_layout $::env(CHAIN_DESIGN) [layout_lefs $settings]]
} message]} {
  puts "scan chains: $message"
  exit 1
}

# chain report
if {[catch {open $::env(CHAIN_REPORT)} file]} {
  puts "scan chains: $file"
  exit 1
}
gets $file
set reported [dict create]
while {[gets $file line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 6} {
    puts "scan chains: unreadable line in the report: $line"
    exit 1
  }
  lassign $fields chain clock length inverting first last
  dict set reported $chain [list $length $inverting $first $last]
}
close $file
if {[dict size $reported] == 0} {
  puts "scan chains: no chains in $::env(CHAIN_REPORT)"
  exit 1
}

# Serial inputs and scan outputs reached from a net through buffers and
# inverters, with the number of inversions on the way. Hold buffers and repair
# buffers may sit on any shift path.
proc shift_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net inversions
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
        lappend found [list port $chain $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst $inversions]
        }
        continue
      }
      if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
        continue
      }
      set step [regexp {^(INV|CKINV)} $master]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend pending [list [$output getNet] [expr {$inversions + $step}]]
        }
      }
    }
  }
  return $found
}

set failures 0
set on_chain [dict create]
dict for {chain entry} $reported {
  lassign $entry length inverting first last
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port == "NULL" || [$port getNet] == "NULL"} {
    puts "FAIL chain $chain: scan_in\[$chain\] missing or unconnected"
    incr failures
    continue
  }
  set net [$port getNet]
  set order {}
  set inversions 0
  set ending ""
  while 1 {
    set loads [shift_loads $net]
    if {[llength $loads] != 1} {
      set ending "[llength $loads] shift loads after [llength $order] flops"
      break
    }
    lassign [lindex $loads 0] kind target step
    incr inversions $step
    if {$kind eq "port"} {
      if {$target != $chain} {
        set ending "ends at scan_out\[$target\]"
      }
      break
    }
    set name [$target getName]
    if {[dict exists $on_chain $name]} {
      set ending "meets $name a second time"
      break
    }
    dict set on_chain $name $chain
    lappend order $name
    # every scan flop drives the chain from QN
    incr inversions
    set net [[$target findITerm QN] getNet]
    if {$net == "NULL"} {
      set ending "$name has no QN net"
      break
    }
  }
  set problems {}
  if {$ending ne ""} {
    lappend problems $ending
  }
  if {[llength $order] != $length} {
    lappend problems "[llength $order] flops, report $length"
  }
  if {[lindex $order 0] ne $first || [lindex $order end] ne $last} {
    lappend problems "ends [lindex $order 0] and [lindex $order end], report $first and $last"
  }
  set inverts [expr {$inversions % 2 ? "yes" : "no"}]
  if {$inverts ne $inverting} {
    lappend problems "inverting $inverts, report $inverting"
  }
  if {[llength $problems] == 0} {
    puts [format "PASS chain %s: %d flops, inverting %s, %d inversions in all" $chain $length $inverts $inversions]
  } else {
    puts "FAIL chain $chain: [join $problems {; }]"
    incr failures
  }
}

# every scan flop on some chain
set scan_flops 0
set off_chain {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend off_chain [$inst getName]
    }
  }
}
if {$scan_flops == 0} {
  puts "FAIL coverage: no scan flops in the design"
  incr failures
} elseif {[llength $off_chain] > 0} {
  puts "FAIL coverage: [llength $off_chain] of $scan_flops scan flops on no chain, such as [lrange $off_chain 0 2]"
  incr failures
} else {
  puts "PASS coverage: all $scan_flops scan flops on [dict size $reported] chains"
}

if {$failures > 0} {
  puts "scan chains: $failures failures, the report does not match [file tail $::env(CHAIN_DESIGN)]"
  exit 1
}
puts "scan chains: the report matches [file tail $::env(CHAIN_DESIGN)]"
exit 0
