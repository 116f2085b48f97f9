set scan_block [ord::get_db_block]
set scan_chains 16

# Flops on one clock leaf are clocked within a few picoseconds of each other,
# so a shift hop between them meets hold with no delay added. The placement
# stitch orders by location alone, and about half of its hops cross leaves,
# where hold repair then pads the serial input. Each chain keeps its flops and
# both ends. From its first flop it takes the nearest flop of the same leaf
# while one is left, so that each leaf is entered once, and the last flop's
# leaf is kept for the end. Between leaves it takes the nearest flop of any
# leaf, with a distance added for each tree level below the point where the two
# leaves' clock paths part. The derates on those levels are not shared by
# launch and capture, so a hop between close branches needs less hold delay.

# serial inputs and scan outputs behind a net, through buffers and inverters
proc scan_shift_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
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
          lappend found $inst
        }
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc scan_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net == "NULL"} {
    error "scan reorder: [$inst getName] has no clock net"
  }
  return [$net getName]
}

proc scan_parted_total {order} {
  set total 0
  foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
    incr total [scan_parted_levels $launch $capture]
  }
  return $total
}

proc scan_leaf_changes {order} {
  set changes 0
  set previous ""
  foreach inst $order {
    set leaf [scan_leaf $inst]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# flop centers in microns
set scan_centers [dict create]
set scan_dbu [$scan_block getDbUnitsPerMicron]
proc scan_center {inst} {
  global scan_centers scan_dbu
  if {![dict exists $scan_centers $inst]} {
    set box [$inst getBBox]
    dict set scan_centers $inst [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scan_dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $scan_dbu}]]
  }
  dict get $scan_centers $inst
}

# clock nets from the root down to each leaf
set scan_clock_paths [dict create]
proc scan_clock_path {inst} {
  global scan_clock_paths
  set leaf [scan_leaf $inst]
  if {![dict exists $scan_clock_paths $leaf]} {
    set path {}
    set net [[$inst findITerm CLK] getNet]
    while {$net != "NULL" && [llength $path] < 100} {
      set path [linsert $path 0 [$net getName]]
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set net "NULL"
      if {$driver != "NULL"} {
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
            set net [$iterm getNet]
          }
        }
      }
    }
    dict set scan_clock_paths $leaf $path
  }
  dict get $scan_clock_paths $leaf
}

# tree levels of the capturing flop's clock path below the parting point
proc scan_parted_levels {launch capture} {
  set launch_path [scan_clock_path $launch]
  set capture_path [scan_clock_path $capture]
  set shared 0
  while {$shared < [llength $launch_path] && $shared < [llength $capture_path] && \
      [lindex $launch_path $shared] eq [lindex $capture_path $shared]} {
    incr shared
  }
  expr {[llength $capture_path] - $shared}
}

# nearest candidate, with the given distance added for each parted tree level
proc scan_nearest {inst candidates {level_cost 0.0}} {
  lassign [scan_center $inst] x y
  set best ""
  set best_distance inf
  foreach candidate $candidates {
    lassign [scan_center $candidate] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$level_cost > 0} {
      set distance [expr {$distance + $level_cost * [scan_parted_levels $inst $candidate]}]
    }
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

proc scan_length {order} {
  set length 0.0
  lassign [scan_center [lindex $order 0]] x y
  foreach inst [lrange $order 1 end] {
    lassign [scan_center $inst] next_x next_y
    set length [expr {$length + abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }
  return $length
}

# chains as stitched
set chain_orders [dict create]
set flop_limit [llength [$scan_block getInsts]]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$scan_block findBTerm "scan_in\[$chain\]"]
  if {$port == "NULL" || [$port getNet] == "NULL"} {
    error "scan reorder: scan_in\[$chain\] missing or unconnected"
  }
  set order {}
  set net [$port getNet]
  while 1 {
    set loads [scan_shift_loads $net]
    if {[llength $loads] != 1} {
      error "scan reorder: chain $chain has [llength $loads] shift loads after [llength $order] flops"
    }
    set load [lindex $loads 0]
    if {$load eq "scan_out\[$chain\]"} {
      break
    }
    if {[string match scan_out* $load] || [llength $order] > $flop_limit} {
      error "scan reorder: chain $chain does not end at scan_out\[$chain\]"
    }
    lappend order $load
    set net [[$load findITerm QN] getNet]
  }
  if {[llength $order] < 2} {
    error "scan reorder: chain $chain has [llength $order] flops"
  }
  dict set chain_orders $chain $order
}

# order by leaf
# the ends stay, so that the scan ports' paths and the chain report hold
# about half a leaf's width for each level
set scan_level_cost 5.0
set changes_before 0
set changes_after 0
set parted_before 0
set parted_after 0
set length_before 0.0
set length_after 0.0
set rewired 0
set freed_nets {}
dict for {chain order} $chain_orders {
  set first [lindex $order 0]
  set last [lindex $order end]
  set final_leaf [scan_leaf $last]
  set open [dict create]
  set leaf_open [dict create]
  set closing {}
  foreach inst [lrange $order 1 end-1] {
    set leaf [scan_leaf $inst]
    if {$leaf eq $final_leaf} {
      lappend closing $inst
    } else {
      dict set open $inst 1
      dict lappend leaf_open $leaf $inst
    }
  }

  set new_order [list $first]
  set current $first
  while {[dict size $open] > 0} {
    set leaf [scan_leaf $current]
    if {[dict exists $leaf_open $leaf]} {
      set current [scan_nearest $current [dict get $leaf_open $leaf]]
    } else {
      set current [scan_nearest $current [dict keys $open] $scan_level_cost]
    }
    lappend new_order $current
    dict unset open $current
    set leaf [scan_leaf $current]
    set members [dict get $leaf_open $leaf]
    set index [lsearch -exact $members $current]
    set members [lreplace $members $index $index]
    if {[llength $members] > 0} {
      dict set leaf_open $leaf $members
    } else {
      dict unset leaf_open $leaf
    }
  }
  while {[llength $closing] > 0} {
    set current [scan_nearest $current $closing]
    lappend new_order $current
    set index [lsearch -exact $closing $current]
    set closing [lreplace $closing $index $index]
  }
  lappend new_order $last

  set previous $first
  foreach inst [lrange $new_order 1 end] {
    set source [[$previous findITerm QN] getNet]
    set serial [$inst findITerm SI]
    if {[$serial getNet] != $source} {
      lappend freed_nets [[$serial getNet] getName]
      $serial disconnect
      $serial connect $source
      incr rewired
    }
    set previous $inst
  }
  incr changes_before [scan_leaf_changes $order]
  incr changes_after [scan_leaf_changes $new_order]
  incr parted_before [scan_parted_total $order]
  incr parted_after [scan_parted_total $new_order]
  set length_before [expr {$length_before + [scan_length $order]}]
  set length_after [expr {$length_after + [scan_length $new_order]}]
}

# buffers that drove only serial inputs
set removed 0
set freed_nets [lsort -unique $freed_nets]
while {[llength $freed_nets] > 0} {
  set freed_nets [lassign $freed_nets name]
  set net [$scan_block findNet $name]
  if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver "NULL"
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || $driver == "NULL" || ![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      lappend freed_nets [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}

puts "scan reorder: $rewired serial inputs rewired, $removed buffers removed"
puts [format "scan reorder: leaf changes along the chains %d before, %d after" $changes_before $changes_after]
puts [format "scan reorder: parted tree levels summed over the hops %d before, %d after" $parted_before $parted_after]
puts [format "scan reorder: flop to flop distance along the chains %.0f um before, %.0f um after" \
  $length_before $length_after]
