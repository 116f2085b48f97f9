source [file join [file dirname [info script]] read_layout.tcl]

foreach variable {GROWTH_PLACED GROWTH_FINAL} {
  if {![info exists ::env($variable)]} {
    puts "growth report: $variable is not given"
    exit 1
  }
}
if {[catch {
  set settings [flow_settings]
  set lefs [layout_lefs $settings]
  set placed [read_layout $::env(GROWTH_PLACED) $lefs]
  set block [read_layout $::env(GROWTH_FINAL) $lefs]
} message]} {
  puts "growth report: $message"
  exit 1
}

proc is_physical {master} {
  expr {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}}
}

proc is_buffer {master} {
  regexp {^(BUF|INV|HB)} [$master getName]
}

proc is_clock_gate {master} {
  string match ICG* [$master getName]
}

proc is_register {master} {
  expr {[$master isSequential] && ![is_clock_gate $master]}
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# clock of every register, clock gate and memory, and the cells of the clock network
set clock_of [dict create]
set clock_cells [dict create]
foreach clock {core_clk axi_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "growth report: clock port $clock missing or unconnected"
    exit 1
  }
  set pending [list [$port getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_clock_gate $master]} {
        dict set clock_of [$inst getName] $clock
        dict set clock_cells [$inst getName] 1
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend pending {*}[output_nets $inst]
        }
      } elseif {[$master isBlock] || [is_register $master]} {
        dict set clock_of [$inst getName] $clock
      } elseif {[is_buffer $master]} {
        dict set clock_cells [$inst getName] 1
        lappend pending {*}[output_nets $inst]
      }
    }
  }
}

# Ends of the paths through a net: register, clock gate and memory inputs and
# output ports, reached forward through any combinational cell. Each end is a
# list of kind, name and clock.
set cone_limit 20000
proc path_ends {net} {
  global clock_of cone_limit
  set ends {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {[dict size $seen] > $cone_limit} {
      error "the cone behind [$net getName] passes $cone_limit nets"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list port [$bterm getName] {}]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] || [$master isSequential]} {
        set name [$inst getName]
        if {![dict exists $clock_of $name]} {
          error "no clock reaches $name"
        }
        set kind [expr {[$master isBlock] ? "memory" : ([is_clock_gate $master] ? "gate" : "register")}]
        if {$kind eq "register" && $pin eq "SI"} {
          set kind serial
        }
        lappend ends [list $kind $name/$pin [dict get $clock_of $name]]
      } else {
        lappend pending {*}[output_nets $inst]
      }
    }
  }
  return $ends
}

# Starts of the paths into a net, found the same way backward. Tie cells start
# no path.
proc path_starts {net} {
  global clock_of cone_limit
  set starts {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {[dict size $seen] > $cone_limit} {
      error "the cone ahead of [$net getName] passes $cone_limit nets"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend starts [list port [$bterm getName] {}]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        set name [$inst getName]
        if {![dict exists $clock_of $name]} {
          error "no clock reaches $name"
        }
        lappend starts [list register $name [dict get $clock_of $name]]
      } elseif {![string match TIE* [$master getName]]} {
        lappend pending {*}[input_nets $inst]
      }
    }
  }
  return $starts
}

# Class of one path end, given the starts of the hold buffer's net. A serial
# input fed from a port is the scan_in path.
proc end_class {end starts} {
  lassign $end kind name clock
  if {$kind eq "port"} {
    return [expr {[string match scan_out* $name] ? "scan_port" : "port"}]
  }
  set clocks {}
  foreach start $starts {
    lassign $start start_kind start_name start_clock
    if {$start_kind eq "register"} {
      lappend clocks $start_clock
    }
  }
  if {[llength $clocks] == 0} {
    return [expr {$kind eq "serial" ? "scan_port" : "port"}]
  }
  if {$kind eq "serial"} {
    return shift
  }
  if {[lsearch -exact -not $clocks $clock] >= 0} {
    return crossing
  }
  return $clock
}

# cells at placement
set placed_masters [dict create]
foreach inst [$placed getInsts] {
  if {![is_physical [$inst getMaster]]} {
    dict set placed_masters [$inst getName] [[$inst getMaster] getName]
  }
}

# added cells by kind
set kinds {clock_tree clock_memory clock_pad hold repair logic tie}
set counts [dict create]
foreach kind $kinds {
  dict set counts $kind 0
}
set holds {}
set final_count 0
set problems {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_physical $master]} continue
  incr final_count
  set name [$inst getName]
  if {[dict exists $placed_masters $name]} continue
  set cell [$master getName]
  if {[dict exists $clock_cells $name]} {
    if {[string match clkbuf_memory* $name]} {
      set kind clock_memory
    } elseif {[string match axi_clk_pad* $name]} {
      set kind clock_pad
    } elseif {[string match clkbuf_* $name] && [is_buffer $master]} {
      set kind clock_tree
    } else {
      lappend problems "$name ($cell) on the clock network, of no known kind"
      continue
    }
  } elseif {[string match hold* $name] && [is_buffer $master]} {
    set kind hold
    lappend holds $inst
  } elseif {[is_buffer $master]} {
    set kind repair
  } elseif {[string match TIE* $cell]} {
    set kind tie
  } elseif {![$master isSequential]} {
    set kind logic
  } else {
    lappend problems "$name ($cell) added after placement, of no known kind"
    continue
  }
  dict incr counts $kind
}

# cells removed
set removed_buffers 0
set removed_logic 0
dict for {name cell} $placed_masters {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} continue
  if {[regexp {^(BUF|INV|HB)} $cell]} {
    incr removed_buffers
  } else {
    incr removed_logic
  }
}

# hold buffers by the path ends they serve
# a buffer whose ends fall in more than one class is counted under mixed
set hold_classes {shift scan_port core_clk axi_clk crossing port mixed}
set hold_counts [dict create]
foreach class $hold_classes {
  dict set hold_counts $class 0
}
set memory_holds 0
set port_groups [dict create]
set mixed_examples {}
foreach inst $holds {
  if {[catch {
    set ends [path_ends [lindex [output_nets $inst] 0]]
    set starts [path_starts [lindex [input_nets $inst] 0]]
  } message]} {
    lappend problems "[$inst getName]: $message"
    continue
  }
  if {[llength $ends] == 0 || [llength $starts] == 0} {
    lappend problems "[$inst getName] serves [llength $ends] path ends from [llength $starts] starts"
    continue
  }
  set classes [lsort -unique [lmap end $ends {end_class $end $starts}]]
  if {[llength $classes] == 1} {
    set class [lindex $classes 0]
  } else {
    set class mixed
    if {[llength $mixed_examples] < 3} {
      lappend mixed_examples "[$inst getName] ([join $classes {, }])"
    }
  }
  dict incr hold_counts $class
  if {$class eq "core_clk" && [lsearch -exact -index 0 $ends memory] >= 0} {
    incr memory_holds
  }
  if {$class in {port scan_port}} {
    set groups {}
    foreach item [concat $starts $ends] {
      if {[lindex $item 0] eq "port"} {
        lappend groups [regsub {\[[0-9]+\]$} [lindex $item 1] {}]
      }
    }
    foreach group [lsort -unique $groups] {
      dict incr port_groups $group
    }
  }
}

# table
set placed_count [dict size $placed_masters]
set added 0
foreach kind $kinds {
  incr added [dict get $counts $kind]
}
set removed [expr {$removed_buffers + $removed_logic}]
set labels {
  clock_tree "clock tree buffers and inverters"
  clock_memory "memory clock buffers"
  clock_pad "axi_clk root pads"
  hold "hold buffers"
  repair "setup, slew and capacitance repair buffers and inverters"
  logic "logic rebuilt by setup repair"
  tie "tie cells"
}
set hold_labels {
  shift "shift mode, Q to SI"
  scan_port "shift mode, scan ports"
  core_clk "functional, inside core_clk"
  axi_clk "functional, inside axi_clk"
  crossing "functional, between the clocks"
  port "functional, at ports"
  mixed "ends of more than one class"
}
set lines {}
lappend lines "placed: $::env(GROWTH_PLACED)" "final: $::env(GROWTH_FINAL)" \
  "instances without taps, fill and macros" ""
lappend lines [format "%-62s %8s" "cells" "count"]
lappend lines [format "%-62s %8d" "at placement" $placed_count]
foreach kind $kinds {
  lappend lines [format "%-62s %8d" "added, [dict get $labels $kind]" [dict get $counts $kind]]
  if {$kind eq "hold"} {
    foreach class $hold_classes {
      lappend lines [format "%-62s %8d" "  [dict get $hold_labels $class]" [dict get $hold_counts $class]]
      if {$class eq "core_clk"} {
        lappend lines [format "%-62s %8d" "    of them into memory pins" $memory_holds]
      }
    }
  }
}
lappend lines [format "%-62s %8d" "removed, buffers and inverters" [expr {-$removed_buffers}]]
lappend lines [format "%-62s %8d" "removed, other logic" [expr {-$removed_logic}]]
lappend lines [format "%-62s %8d" "final" $final_count]
if {[dict size $port_groups] > 0} {
  set groups [lsort -integer -decreasing -stride 2 -index 1 $port_groups]
  lappend lines "hold buffers at ports, by port: [join [lmap {group count} $groups {format "%s %d" $group $count}] {, }]"
}
foreach example $mixed_examples {
  lappend lines "mixed ends, such as $example"
}

if {$placed_count + $added - $removed != $final_count} {
  lappend problems "$placed_count placed, $added added and $removed removed do not give $final_count"
}
puts [join $lines \n]
if {[info exists ::env(GROWTH_REPORT)]} {
  file mkdir [file dirname $::env(GROWTH_REPORT)]
  set file [open $::env(GROWTH_REPORT) w]
  puts $file [join $lines \n]
  close $file
}
if {[llength $problems] > 0} {
  foreach problem [lrange $problems 0 9] {
    puts "growth report: $problem"
  }
  puts "growth report: FAIL, [llength $problems] problems"
  exit 1
}
puts "growth report: $added cells added and $removed removed, every one classified"
exit 0
