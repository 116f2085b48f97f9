# hold buffers of a stage by what their chains feed, the chains and their lengths, the buffers
# behind each input bus, and every buffer on a path that keeps less than the guard of setup
# slack at SS
foreach variable {FLOW_DIR BUILD_DIR HOLD_STAGE HOLD_REPORT} {
  if {![info exists ::env($variable)]} {
    puts "FAIL inputs: $variable is not given"
    exit 1
  }
}
source scripts/read_corner.tcl
set stage $::env(HOLD_STAGE)
set report $::env(HOLD_REPORT)
set layout $::env(BUILD_DIR)/$stage.def
set spef $::env(BUILD_DIR)/${stage}_slow.spef
if {[info exists ::env(HOLD_DESIGN)]} {
  set layout $::env(HOLD_DESIGN)
}
if {[catch {
  source $::env(FLOW_DIR)/setup.tcl
  read_corner slow $layout $spef
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
} message]} {
  puts "FAIL inputs: $message"
  exit 1
}
set block [ord::get_db_block]
set failures {}

# hold buffers in the fan-out of each input bus
# clocks and scan_en are left out, since they reach clock and scan enable pins only
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set buses [dict create]
set port_buffers [dict create]
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports || $name eq $scan_enable_port} continue
  set bus [regsub {\[[0-9]+\]$} $name {}]
  if {![dict exists $buses $bus]} {
    dict set buses $bus {}
  }
  foreach pin [get_fanout -from $port -flat] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL" && [string match hold* [$inst getName]]} {
      dict set buses $bus [$inst getName] 1
      dict set port_buffers [$inst getName] 1
    }
  }
}
if {[dict size $buses] == 0} {
  lappend failures "no input port"
}

proc is_hold {inst} {
  string match hold* [$inst getName]
}

# hold buffers driven by this one
proc next_buffers {inst} {
  set found {}
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
    foreach term [[$out getNet] getITerms] {
      if {[$term isInputSignal] && [is_hold [$term getInst]]} {
        lappend found [$term getInst]
      }
    }
  }
  return $found
}

# what a chain ends at, from one of its buffers on
proc chain_ends {inst} {
  set ends {}
  set pending [list $inst]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach out [$current getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      set net [$out getNet]
      foreach bterm [$net getBTerms] {
        lappend ends port
      }
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set load [$term getInst]
        set master [[$load getMaster] getName]
        if {[[$load getMaster] isBlock]} {
          lappend ends macro
        } elseif {[is_hold $load]} {
          lappend pending $load
        } elseif {[regexp {^(SDF|DFF|ICG)} $master]} {
          lappend ends register
        } else {
          lappend ends logic
        }
      }
    }
  }
  return [lsort -unique $ends]
}

# A buffer takes the first class that fits. One in the fan-out of an input port is on a port
# register's input, whether its chain reaches the register pin or logic ahead of it.
set classes {macro port_register register port logic}
set class_names {macro "macro inputs" port_register "port-register inputs" register "other register inputs" \
  port "output ports" logic "other logic"}
proc buffer_class {inst ends} {
  global port_buffers
  if {[llength $ends] == 0} {
    return none
  }
  if {"macro" in $ends} {
    return macro
  }
  if {[dict exists $port_buffers [$inst getName]]} {
    return port_register
  }
  foreach class {register port logic} {
    if {$class in $ends} {
      return $class
    }
  }
}

# longest run of hold buffers from this one down
proc chain_length {inst} {
  global lengths
  set name [$inst getName]
  if {![dict exists $lengths $name]} {
    dict set lengths $name 1
    set longest 0
    foreach next [next_buffers $inst] {
      set longest [expr {max($longest, [chain_length $next])}]
    }
    dict set lengths $name [expr {$longest + 1}]
  }
  dict get $lengths $name
}

set buffers {}
foreach inst [$block getInsts] {
  if {[is_hold $inst]} {
    lappend buffers $inst
  }
}
if {[llength $buffers] == 0} {
  lappend failures "no hold buffer (an instance named hold*) in $stage"
}
set reached [dict create macro 0 register 0 logic 0 port 0]
set counts [dict create]
set chains [dict create]
set lengths [dict create]
foreach class $classes {
  dict set counts $class 0
  dict set chains $class {}
}
foreach inst $buffers {
  set ends [chain_ends $inst]
  foreach kind $ends {
    dict incr reached $kind
  }
  set class [buffer_class $inst $ends]
  if {$class eq "none"} {
    lappend failures "[$inst getName] drives nothing"
    continue
  }
  dict incr counts $class

  # a chain starts at a buffer that no hold buffer drives
  set head 1
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    foreach driver [[$term getNet] getITerms] {
      if {[$driver isOutputSignal] && [is_hold [$driver getInst]]} {
        set head 0
      }
    }
  }
  if {$head} {
    dict lappend chains $class [chain_length $inst]
  }
}

# buffers on paths near setup
set guard $hold_setup_guard
set tight {}
foreach inst $buffers {
  set slack [get_property [get_pins [$inst getName]/Y] slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack >= $guard} continue
  set path [lindex [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay max -group_path_count 1] 0]
  lappend tight [list $slack [$inst getName] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set lines {}
lappend lines "$stage: [llength $buffers] hold buffers in [tcl::mathop::+ 0 {*}[lmap class $classes {llength [dict get $chains $class]}]] chains"
lappend lines [format "by the pins that its chain reaches: macro %d, register %d, other logic %d, output port %d (a chain may reach several)" \
  [dict get $reached macro] [dict get $reached register] [dict get $reached logic] [dict get $reached port]]
lappend lines "by class, each buffer in the first that fits"
lappend lines [format "%-24s %8s %8s   %s" class buffers chains "chains by length (length:count)"]
foreach class $classes {
  set histogram [dict create]
  foreach length [lsort -integer [dict get $chains $class]] {
    dict incr histogram $length
  }
  set spread [join [lmap {length count} $histogram {string cat $length : $count}] " "]
  lappend lines [format "%-24s %8d %8d   %s" [dict get $class_names $class] [dict get $counts $class] \
    [llength [dict get $chains $class]] $spread]
}
lappend lines ""
lappend lines "hold buffers behind each input bus and the longest chain among them"
foreach bus [lsort [dict keys $buses]] {
  set names [dict keys [dict get $buses $bus]]
  if {[llength $names] == 0} continue
  set longest 0
  foreach name $names {
    set longest [expr {max($longest, [chain_length [$block findInst $name]])}]
  }
  lappend lines [format "  %-24s %6d  %d" $bus [llength $names] $longest]
}
lappend lines ""
lappend lines [format "on a path with less than %.0f ps of setup slack at SS: %d" $guard [llength $tight]]
foreach entry [lsort -real -index 0 $tight] {
  lassign $entry slack name start end
  lappend lines [format "%+8.1f  %s  %s -> %s" $slack $name $start $end]
}

file mkdir [file dirname $report]
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join [lrange $lines 0 [expr {[llength $classes] + 3}]] \n]
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL hold buffers: $failure"
  }
  exit 1
}
puts "hold buffers: [llength $buffers], [llength $tight] within $guard ps of setup, written to $report"
exit 0
