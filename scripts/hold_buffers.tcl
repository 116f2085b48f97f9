# hold buffers of a stage: their count by what they feed, and every one on a path that keeps
# less than the guard of setup slack at SS
source $::env(FLOW_DIR)/setup.tcl
source scripts/read_corner.tcl
set build $::env(BUILD_DIR)
set stage $::env(HOLD_STAGE)
set report $::env(HOLD_REPORT)
read_corner slow $build/$stage.def $build/${stage}_slow.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# what a buffer chain ends at: a macro pin, a port or a register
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
        lappend ends "port [$bterm getName]"
      }
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set load [$term getInst]
        set master [$load getMaster]
        if {[$master isBlock]} {
          lappend ends macro
        } elseif {[string match hold* [$load getName]]} {
          lappend pending $load
        } elseif {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
          lappend ends register
        } else {
          lappend ends logic
        }
      }
    }
  }
  return [lsort -unique $ends]
}

set guard $hold_setup_guard
set buffers 0
set kinds [dict create macro 0 register 0 logic 0 port 0]
set tight {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr buffers
  set ends [chain_ends $inst]
  foreach kind {macro register logic} {
    if {[lsearch -exact $ends $kind] >= 0} {
      dict incr kinds $kind
    }
  }
  if {[lsearch -glob $ends "port *"] >= 0} {
    dict incr kinds port
  }
  set slack [get_property [get_pins [$inst getName]/Y] slack_max]
  if {$slack eq "" || $slack eq "INF"} continue
  if {$slack < $guard} {
    lappend tight [list $slack [$inst getName]]
  }
}

# the worst path through each buffer near setup, for its ends
set named {}
foreach entry $tight {
  lassign $entry slack name
  set path [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay max -group_path_count 1] 0]
  lappend named [list $slack $name [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
set tight $named

set file [open $report w]
puts $file "$stage: $buffers hold buffers"
puts $file [format "feeding macro pins %d, registers %d, other logic %d, ports %d (a chain may feed several)" \
  [dict get $kinds macro] [dict get $kinds register] [dict get $kinds logic] [dict get $kinds port]]
puts $file [format "on a path with less than %.0f ps of setup slack at SS: %d" $guard [llength $tight]]
foreach entry [lsort -real -index 0 $tight] {
  lassign $entry slack name start end
  puts $file [format "%+8.1f  %s  %s -> %s" $slack $name $start $end]
}
close $file
puts "hold buffers: $buffers, [llength $tight] within $guard ps of setup, written to $report"
