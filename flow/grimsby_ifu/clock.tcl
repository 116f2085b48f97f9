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
# beside its memory's pins and drives a buffer of its own there. The gate hangs one level
# above where that buffer would hang, since the gate takes about a tree level's delay. The
# memories' inputs need 50 to 55 ps of hold, so the memories are clocked earlier than the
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

set gate_levels [expr {$memory_clock_levels + 1}]
foreach entry $memory_gates {
  lassign $entry gate clock pins
  set iterm [lindex $pins 0]
  set memory [[$iterm getInst] getName]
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
  for {set level 0} {$level < $gate_levels} {incr level} {
    set above [input_net $parent]
    if {$above eq "NULL"} {
      error "the leaf [$best getName] has fewer than $gate_levels levels above it"
    }
    set parent $above
  }
  [$gate findITerm CLK] connect $parent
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
  $gate setLocation [expr {round($gate_x * $dbu)}] $y
  puts [format "memory %s %s: gate %s on %s, %d levels above the leaf %s" $memory \
    [join [lmap pin $pins {[$pin getMTerm] getName}] ,] [$gate getName] [$parent getName] $gate_levels [$best getName]]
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
