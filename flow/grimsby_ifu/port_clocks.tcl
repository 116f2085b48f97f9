# port registers clocked early
# The registers that capture the inputs below have 0 ps of minimum input delay at the
# registers' mean clock arrival, so hold repair strings chains of buffers ahead of them. Where
# the input's setup slack and the hold slack of the paths that the registers launch both
# cover the move, the clock pins that feed them (a register's own, or that of the clock gate
# ahead of it) leave their leaf and hang on a buffer of their own driven from the net above
# the leaf. That buffer drives a few pins, not a whole leaf, so they are clocked earlier by
# part of a level. Registers that drive an output port stay, since their outputs' hold rests
# on the same arrival. The tree builder ignores clock latencies set on pins, so the sinks
# themselves move. A leaf's move is taken back if a pin then comes more than the limit
# early or lies farther from the registers' mean arrival than the window allows, at either
# corner, or if the leaf's pins gain too little at FF.
set block [ord::get_db_block]

# arrival of the rising clock at a pin in one scene, midway between early and late
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# net that drives the buffer on this net
proc net_above {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        return NULL
      }
      return [[$inst findITerm A] getNet]
    }
  }
  return NULL
}

# the tree's sink that clocks a register or a clock gate
proc clock_sink {inst} {
  set sink [$inst findITerm CLK]
  if {$sink eq "NULL" || [$sink getNet] eq "NULL"} {
    return NULL
  }
  foreach iterm [[$sink getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] findITerm CLK]
    }
  }
  return $sink
}

# registers behind a sink, through a clock gate and its buffers
proc sink_registers {sink} {
  set inst [$sink getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return [list $inst]
  }
  set registers {}
  set pending [list [[$inst findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        lappend pending [[$load findITerm Y] getNet]
      } else {
        lappend registers $load
      }
    }
  }
  return $registers
}

# whether a register drives an output port, directly or through buffers
proc drives_port {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pending [list [$iterm getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {[llength [$net getBTerms]]} {
        return 1
      }
      foreach term [$net getITerms] {
        if {[$term isInputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
          lappend pending [[[$term getInst] findITerm Y] getNet]
        }
      }
    }
  }
  return 0
}

# worst slack over the pins of some instances in one direction
proc worst_slack {insts direction property} {
  set worst inf
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      if {$direction eq "input" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      if {[sta::is_clock [sta::db_to_sta_pin $iterm]]} continue
      set slack [get_property [sta::db_to_sta_pin $iterm] $property]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

# sinks of the registers and gates that capture the listed inputs
set sinks [dict create]
foreach pattern $early_ports {
  set ports [get_ports -quiet $pattern]
  if {[llength $ports] == 0} {
    error "port clocks: no input matches $pattern"
  }
  foreach port $ports {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || ![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
      set sink [clock_sink $inst]
      if {$sink ne "NULL"} {
        dict set sinks [[$sink getInst] getName] $sink
      }
    }
  }
}

set mean_slow [mean_clock_arrival core_clk slow]
set mean_fast [mean_clock_arrival core_clk fast]
set reasons [dict create]
set leaves [dict create]
dict for {name sink} $sinks {
  set leaf [$sink getNet]
  set parent [net_above $leaf]
  if {$parent eq "NULL"} {
    dict incr reasons "no level above"
    continue
  }
  set registers [sink_registers $sink]
  if {[lsearch -exact [lmap register $registers {drives_port $register}] 1] >= 0} {
    dict incr reasons "drives an output"
    continue
  }
  if {[worst_slack $registers input slack_min] >= $hold_margin} {
    dict incr reasons "hold met"
    continue
  }
  set pin [sta::db_to_sta_pin $sink]
  set driver_input {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_input [sta::db_to_sta_pin [[$iterm getInst] findITerm A]]
    }
  }
  set slow [clock_arrival $pin slow]
  set fast [clock_arrival $pin fast]
  set level_fast [expr {$early_limit * ($fast - [clock_arrival $driver_input fast]) / \
    ($slow - [clock_arrival $driver_input slow])}]
  if {[worst_slack $registers input slack_max] < $early_limit + $early_setup_margin} {
    dict incr reasons "setup"
    continue
  }
  if {[worst_slack $registers output slack_min] < $level_fast + $hold_margin} {
    dict incr reasons "next stage hold"
    continue
  }
  dict lappend leaves [$leaf getName] [list $sink $slow $fast]
}

# one buffer for each leaf's moved pins, beside them
set dbu [$block getDbUnitsPerMicron]
set moves {}
dict for {leaf_name entries} $leaves {
  set leaf [$block findNet $leaf_name]
  set parent [net_above $leaf]
  set pins {}
  set xs {}
  set ys {}
  foreach entry $entries {
    set sink [lindex $entry 0]
    $sink disconnect
    $sink connect $parent
    lappend pins [sta::db_to_sta_pin $sink]
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
  set buffer [insert_buffer -buffer_cell $early_clock_buffer -load_pins $pins -location [list $x $y] \
    -buffer_name clkbuf_early -net_name clknet_early]
  lappend moves [list [sta::sta_to_db_inst $buffer] $leaf $entries]
}
estimate_parasitics -placement

# moves that come out too early, outside the window or with too little gain at FF go back
set kept 0
set gains_slow {}
set gains_fast {}
foreach move $moves {
  lassign $move buffer leaf entries
  set gains {}
  set fits 1
  set total_fast 0.0
  foreach entry $entries {
    lassign $entry sink slow fast
    set pin [sta::db_to_sta_pin $sink]
    set new_slow [clock_arrival $pin slow]
    set new_fast [clock_arrival $pin fast]
    lappend gains [list [expr {$slow - $new_slow}] [expr {$fast - $new_fast}]]
    set total_fast [expr {$total_fast + $fast - $new_fast}]
    if {$slow - $new_slow > $early_limit || abs($new_slow - $mean_slow) > $early_window ||
        abs($new_fast - $mean_fast) > $early_window} {
      set fits 0
    }
  }
  if {$total_fast / [llength $entries] < $early_least_gain} {
    set fits 0
  }
  if {!$fits} {
    set net [[$buffer findITerm Y] getNet]
    foreach entry $entries {
      set sink [lindex $entry 0]
      $sink disconnect
      $sink connect $leaf
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    dict incr reasons "too early, outside the window or too little gain" [llength $entries]
    continue
  }
  incr kept [llength $entries]
  foreach gain $gains {
    lappend gains_slow [lindex $gain 0]
    lappend gains_fast [lindex $gain 1]
  }
}
estimate_parasitics -placement
puts "port clocks: [dict size $sinks] clock pins feed the listed inputs' registers, $kept moved early"
if {$kept > 0} {
  puts [format "port clocks: %.1f to %.1f ps earlier at SS, %.1f to %.1f ps at FF" \
    [tcl::mathfunc::min {*}$gains_slow] [tcl::mathfunc::max {*}$gains_slow] \
    [tcl::mathfunc::min {*}$gains_fast] [tcl::mathfunc::max {*}$gains_fast]]
}
dict for {reason count} $reasons {
  puts "port clocks: $count left, $reason"
}
