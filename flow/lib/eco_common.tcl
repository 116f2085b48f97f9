# net pins by name, for comparing connections before and after an edit
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

# a threshold swap keeps the cell's outline and pins
proc same_pins {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set box [$mterm getBBox]
    set other_box [$other getBBox]
    foreach side {xMin yMin xMax yMax} {
      if {[$box $side] != [$other_box $side]} {
        return 0
      }
    }
  }
  return 1
}

# master, place and orientation of every cell but fill, by name
proc cell_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc connection_snapshot {block} {
  set connections [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set connections [$net getName] [net_pins $net]
  }
  return $connections
}

# Legalizes the added, resized and moved cells alone, routes again every net that they or a changed
# connection touch, and returns the router's count of violations. Fill must be out and the
# routes open for edits (global_route -start_incremental) before the edits.
proc route_changes {block cells connections stage} {
  global reports
  set db [ord::get_db]
  set added {}
  set resized {}
  set reshaped {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![dict exists $cells $name]} {
      lappend added $inst
      continue
    }
    lassign [dict get $cells $name] old_master x y orient
    if {$old_master ne [$master getName]} {
      lappend resized $inst
      if {![same_pins [$db findMaster $old_master] $master]} {
        lappend reshaped $inst
      }
    } elseif {[$inst getPlacementStatus] eq "PLACED" && [list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set removed 0
  foreach name [dict keys $cells] {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  puts [format "%s: %d cells added, %d resized (%d with other pins), %d removed" $stage \
    [llength $added] [llength $resized] [llength $reshaped] $removed]

  # a threshold swap keeps the cell's outline and pins, so such a cell stays where it is
  if {[llength $added] + [llength $resized] > 0} {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # a net is touched when its pins changed, or when a cell on it was added, moved or given
  # other pins
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]} {
      lassign [dict get $cells $name] master x y orient
      lassign [$inst getLocation] new_x new_y
      if {$x == $new_x && $y == $new_y && $orient eq [$inst getOrient] && $inst ni $reshaped} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$stage: wires of [dict size $touched] touched nets destroyed"
  if {[dict size $touched] == 0} {
    puts "$stage: no cell or net changed, so the layout and its timing stay as routed"
  }
  global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt

  set drc_count [route_detailed $reports/${stage}_drc.rpt]
  puts "router violations: $drc_count"
  puts "antenna violations after routing: [check_antennas -report_file $reports/${stage}_antenna.rpt]"
  return $drc_count
}
