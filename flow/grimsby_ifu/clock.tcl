set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_port_net {clock} {
  [[ord::get_db_block] findBTerm $clock] getNet
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

# inner nets of a tree, which drive buffers and nothing else, each with the places of its
# driver and loads; nets of the inverted polarity are left out
proc inner_nets {root} {
  set nets {}
  set pending [list [list $root 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    set loads {}
    set inner 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend loads [list $iterm {*}[pin_location $iterm]]
      }
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|INV)} [$master getName]]} {
        set inner 0
        continue
      }
      lappend loads [list $iterm {*}[pin_location $iterm]]
      set flip [expr {$inverted ^ [string match INV* [$master getName]]}]
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [list [$out getNet] $flip]
        }
      }
    }
    if {$net ne $root && $inner && !$inverted && [llength $loads]} {
      lappend nets [list $net $loads]
    }
  }
  return $nets
}

# memory clock gates off the tree
# Every memory clock pin sits behind a clock gate of its own. The tree builder would put the
# gates on a branch of their own, clocked well ahead of the registers that the memories talk
# to, so they are left out and joined to the register tree afterwards.
set memory_gates {}
foreach clock {core_clk axi_clk} {
  set root [clock_port_net $clock]
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      error "memory [$inst getName] is clocked from $clock with no clock gate"
    }
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue

    # buffers that placement's repair put on a gated net go, since the gate moves beside its
    # memory and drives a clock buffer of its own there
    set again 1
    while {$again} {
      set again 0
      foreach load [$gated getITerms] {
        set buffer [$load getInst]
        if {![$load isInputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} continue
        set out [[$buffer findITerm Y] getNet]
        foreach term [$out getITerms] {
          if {[$term isInputSignal]} {
            $term disconnect
            $term connect $gated
          }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
        set again 1
        break
      }
    }
    set pins {}
    foreach load [$gated getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
        lappend pins $load
      }
    }
    if {[llength $pins]} {
      lappend memory_gates [list $inst $clock $pins]
    }
  }
}
if {[llength $memory_gates] == 0} {
  error "no clock gate drives a memory clock pin"
}
foreach entry $memory_gates {
  [[lindex $entry 0] findITerm CLK] disconnect
}
puts "memory clock gates detached: [llength $memory_gates]"

# tree
# clock wires are priced as M5 wires, where the platform's estimate is over twice M5's resistance
set_wire_rc -clock -layer $clock_wire_layer
set tree_options {}
if {[info exists ::env(CTS_ARGS)]} {
  set tree_options $::env(CTS_ARGS)
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tree_options

# memory gates onto the register tree
# A memory clock pin loads about as much as a whole leaf of registers, so each gate is placed
# beside its memory's pins and drives a buffer of its own there. The memories' inputs need
# 50 to 55 ps of hold, which they meet by clock arrival rather than by buffers on the address
# paths. Each gate is clocked through a tap buffer of its own from the inner tree net that
# brings the memory's clock pin nearest the target arrival at SS. A fixed count of levels
# above the nearest leaf misses the target, because levels differ by up to 50 ps between the
# branches of a tree with gated leaves. The nets early enough lie far from the memories, and
# a long wire hung on one of them slowed every register below it, so the tap buffer sits
# beside the net's nearest load and drives the long wire itself.
set_propagated_clock [all_clocks]
detailed_placement

proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc memory_arrival {pin} {
  if {$::legal_taps} {
    detailed_placement
  }
  estimate_parasitics -placement
  slow_arrival $pin
}

# tap buffer onto a net, beside one of its pins
proc hang_tap {tap net load} {
  set input [$tap findITerm A]
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
  }
  lassign [pin_location $load] x y
  $tap setLocation $x $y
}

# gates and buffers beside their memories, each with the inner tree nets within reach
set placed {}
foreach entry $memory_gates {
  lassign $entry gate clock pins
  set iterm [lindex $pins 0]
  set memory [[$iterm getInst] getName]
  lassign [pin_location $iterm] x y
  set box [[$iterm getInst] getBBox]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set buffer_x [expr {([$box xMin] - $memory_buffer_gap * $dbu) / double($dbu)}]
    set gate_x [expr {$buffer_x - $memory_buffer_gap}]
  } else {
    set buffer_x [expr {([$box xMax] + $memory_buffer_gap * $dbu) / double($dbu)}]
    set gate_x [expr {$buffer_x + $memory_buffer_gap}]
  }
  insert_buffer -buffer_cell $clock_memory_buffer -load_pins [lmap pin $pins {sta::db_to_sta_pin $pin}] \
    -location [list $buffer_x [expr {$y / double($dbu)}]] -buffer_name clkbuf_memory -net_name clknet_memory
  set gate_x [expr {round($gate_x * $dbu)}]
  $gate setLocation $gate_x $y
  $gate swapMaster [[ord::get_db] findMaster $memory_gate_cell]

  # a tap goes beside the net's driver, where the net is earliest, or beside its load nearest
  # the gate, where the long wire is shortest
  set candidates {}
  foreach tree_net [inner_nets [clock_port_net $clock]] {
    lassign $tree_net net loads
    set nearest ""
    set distance inf
    foreach load $loads {
      lassign $load load_iterm load_x load_y
      set d [expr {(abs($load_x - $gate_x) + abs($load_y - $y)) / double($dbu)}]
      if {[$load_iterm isOutputSignal] && $d <= $memory_tap_reach} {
        lappend candidates [list $net $load_iterm $d]
      } elseif {[$load_iterm isInputSignal] && $d < $distance} {
        set nearest $load_iterm
        set distance $d
      }
    }
    if {$distance <= $memory_tap_reach} {
      lappend candidates [list $net $nearest $distance]
    }
  }
  if {[llength $candidates] == 0} {
    error "no net of the $clock tree within $memory_tap_reach um of the gate of $memory"
  }
  set candidates [lsort -real -index 2 $candidates]
  lassign [lindex $candidates 0] net nearest
  [$gate findITerm CLK] connect $net
  lassign [pin_location $nearest] tap_x tap_y
  insert_buffer -buffer_cell $clock_tap_buffer -load_pins [sta::db_to_sta_pin [$gate findITerm CLK]] \
    -location [list [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]] \
    -buffer_name clkbuf_memory_tap -net_name clknet_memory_tap
  set tap ""
  foreach term [[[$gate findITerm CLK] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set tap [$term getInst]
    }
  }
  lappend placed [list $gate $tap $memory [sta::db_to_sta_pin $iterm] $candidates]
}

# Taps are chosen one gate at a time. The nets are ranked by a predicted arrival: the tap
# pin's arrival, plus the delay from the tap to the memory measured where the tap hangs,
# corrected by the change of the tap's distance to the gate at the delay per um measured so
# far. The first few are tried, the tap stays on the one timed nearest the target, and the
# tap buffer's size then trims what is left. Legalizing moves the new cells by a few um,
# which shifts an arrival by up to 10 ps, so a second pass retimes every memory on legal
# places and legalizes after each move.
proc tap_distance {tap gate} {
  lassign [$tap getLocation] tap_x tap_y
  lassign [$gate getLocation] gate_x gate_y
  expr {(abs($tap_x - $gate_x) + abs($tap_y - $gate_y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# tap delays against tap distances, each gate's apart, give the delay per um
set tap_samples [dict create]
proc wire_slope {samples prior} {
  set covariance 0.0
  set variance 0.0
  dict for {gate points} $samples {
    set count [llength $points]
    if {$count < 2} continue
    set mean_d [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double($count)}]
    set mean_t [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count)}]
    foreach point $points {
      lassign $point d t
      set covariance [expr {$covariance + ($d - $mean_d) * ($t - $mean_t)}]
      set variance [expr {$variance + ($d - $mean_d) ** 2}]
    }
  }
  expr {$variance > 100.0 ? max(0.0, $covariance / $variance) : $prior}
}

for {set pass 1} {$pass <= 2} {incr pass} {
  set ::legal_taps [expr {$pass == 2}]
  if {$::legal_taps} {
    detailed_placement
  }
  foreach item $placed {
    lassign $item gate tap memory pin candidates
    set arrival [memory_arrival $pin]
    set miss [expr {abs($arrival - $memory_clock_target)}]
    if {$miss <= $memory_clock_tolerance} continue
    set input [$tap findITerm A]
    set tap_delay [expr {$arrival - [slow_arrival [sta::db_to_sta_pin $input]]}]
    set distance_now [tap_distance $tap $gate]
    dict lappend tap_samples $gate [list $distance_now $tap_delay]
    set best [list [$input getNet] {*}[$tap getLocation] $miss]

    set slope [wire_slope $tap_samples $memory_tap_slope]
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate net nearest
      lassign [pin_location $nearest] pin_x pin_y
      lassign [$gate getLocation] gate_x gate_y
      set reach [expr {(abs($pin_x - $gate_x) + abs($pin_y - $gate_y)) / double($dbu)}]
      set predicted [expr {[slow_arrival [sta::db_to_sta_pin $nearest]] + $tap_delay \
        + $slope * ($reach - $distance_now)}]
      lappend ranked [list $net $nearest [expr {abs($predicted - $memory_clock_target)}]]
    }
    foreach trial [lrange [lsort -real -index 2 $ranked] 0 [expr {$memory_tap_trials - 1}]] {
      lassign $trial net nearest
      hang_tap $tap $net $nearest
      set trial_arrival [memory_arrival $pin]
      set trial_delay [expr {$trial_arrival - [slow_arrival [sta::db_to_sta_pin [$tap findITerm A]]]}]
      dict lappend tap_samples $gate [list [tap_distance $tap $gate] $trial_delay]
      set miss [expr {abs($trial_arrival - $memory_clock_target)}]
      if {$miss < [lindex $best 3]} {
        set best [list $net {*}[$tap getLocation] $miss]
      }
    }
    lassign $best net tap_x tap_y miss
    set input [$tap findITerm A]
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
    }
    $tap setLocation $tap_x $tap_y

    set size [[$tap getMaster] getName]
    foreach master [list {*}$clock_buffers $clock_root_buffer] {
      $tap swapMaster [[ord::get_db] findMaster $master]
      set trial_miss [expr {abs([memory_arrival $pin] - $memory_clock_target)}]
      if {$trial_miss < $miss} {
        set size $master
        set miss $trial_miss
      }
    }
    $tap swapMaster [[ord::get_db] findMaster $size]
  }
}

estimate_parasitics -placement
foreach item $placed {
  lassign $item gate tap memory pin candidates
  puts [format "memory %s: gate %s, tap %s on %s, %.1f ps at SS against %.1f ps" $memory [$gate getName] \
    [[$tap getMaster] getName] [[[$tap findITerm A] getNet] getName] [slow_arrival $pin] $memory_clock_target]
}

# axi_clk root padded to core_clk
# the two trees share no cell, and the small axi_clk tree comes out well ahead of core_clk's,
# so buffers at its root bring its mean insertion up to core_clk's at the fast corner, where
# hold on the crossings is judged. Padding stops short rather than overshoot, since routing
# has shortened core_clk's tree more than axi_clk's
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set pad_corner fast
set gap [expr {[mean_clock_arrival core_clk $pad_corner] - [mean_clock_arrival axi_clk $pad_corner]}]
puts [format "insertion gap core_clk - axi_clk at %s before padding: %.1f ps" $pad_corner $gap]
set pads 0
set step 0.0
while {$gap > $step && $pads < 40} {
  set port [[$block findBTerm axi_clk] getBBox]
  set location [list [expr {([$port xMax] + 2 * $dbu) / double($dbu)}] \
    [expr {([$port yMin] + [$port yMax]) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell $clock_pad_buffer -net [get_nets axi_clk] -location $location \
    -buffer_name axi_clk_pad -net_name axi_clk_pad
  incr pads
  estimate_parasitics -placement
  set before $gap
  set gap [expr {[mean_clock_arrival core_clk $pad_corner] - [mean_clock_arrival axi_clk $pad_corner]}]
  set step [expr {$before - $gap}]
  if {$step <= 0} {
    error "padding axi_clk did not add insertion delay"
  }
}
puts [format "axi_clk root pads: %d, remaining gap at %s: %.1f ps" $pads $pad_corner $gap]
