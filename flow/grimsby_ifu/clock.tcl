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

# nets of a tree that drive register clock pins, with their driver's place and polarity
proc leaf_nets {root} {
  set leaves {}
  set pending [list [list $root 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} continue
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        set flip [expr {$inverted ^ [string match INV* [$master getName]]}]
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [list [$out getNet] $flip]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        incr registers
      }
    }
    if {$registers > 0 && !$inverted} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend leaves [list $net {*}[pin_location $iterm]]
        }
      }
    }
  }
  return $leaves
}

# memory clock pins off the tree
# the tree builder would put the memories on a branch of their own, clocked well ahead of the
# registers that they talk to, so they are left out and joined to the register tree afterwards
set memory_clock_pins {}
foreach clock {core_clk axi_clk} {
  set root [clock_port_net $clock]
  foreach iterm [$root getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend memory_clock_pins [list $iterm $clock]
    }
  }
}
foreach entry $memory_clock_pins {
  [lindex $entry 0] disconnect
}
puts "memory clock pins detached: [llength $memory_clock_pins]"

# tree
# clock wires are priced as M5 wires, where the platform's estimate is over twice M5's resistance
set_wire_rc -clock -layer $clock_wire_layer
set tree_options {}
if {[info exists ::env(CTS_ARGS)]} {
  set tree_options $::env(CTS_ARGS)
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tree_options

# memories onto the register tree
# a memory clock pin loads about as much as a whole leaf of registers, so each memory gets a
# buffer of its own beside its pins, driven from a level above the nearest register leaf.
# The memories' inputs need 50 to 55 ps of hold, so the memories are clocked earlier than the
# registers that drive them, which meets hold there by clock arrival and not by buffers on
# the address paths. The read side gains the same time.
proc input_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [$input getNet]
        }
      }
    }
  }
  return NULL
}

set memory_pins [dict create]
foreach entry $memory_clock_pins {
  lassign $entry iterm clock
  dict lappend memory_pins [[$iterm getInst] getName] $entry
}
dict for {memory entries} $memory_pins {
  lassign [lindex $entries 0] iterm clock
  lassign [pin_location $iterm] x y
  set best ""
  set best_distance inf
  foreach leaf [leaf_nets [clock_port_net $clock]] {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of $clock for $memory"
  }
  set parent $best
  for {set level 0} {$level < $memory_clock_levels} {incr level} {
    set above [input_net $parent]
    if {$above eq "NULL"} {
      error "the leaf [$best getName] has fewer than $memory_clock_levels levels above it"
    }
    set parent $above
  }
  set pins {}
  foreach entry $entries {
    set iterm [lindex $entry 0]
    $iterm connect $parent
    lappend pins [get_pins "$memory/[[$iterm getMTerm] getName]"]
  }
  set box [[$iterm getInst] getBBox]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set buffer_x [expr {([$box xMin] - $memory_buffer_gap * $dbu) / double($dbu)}]
  } else {
    set buffer_x [expr {([$box xMax] + $memory_buffer_gap * $dbu) / double($dbu)}]
  }
  insert_buffer -buffer_cell $clock_memory_buffer -load_pins $pins \
    -location [list $buffer_x [expr {$y / double($dbu)}]] -buffer_name clkbuf_memory -net_name clknet_memory
  puts [format "memory %s on %s, %d levels above the leaf %s" $memory [$parent getName] $memory_clock_levels \
    [$best getName]]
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
