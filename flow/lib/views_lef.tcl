# LEF abstract
# every signal layer is blocked over the outline, except that the M7 blockage stops one
# spacing short of each reserved track, so the top can route on those tracks. The supply
# pins are the block's own M8 and M9 straps, where the top's grid lands
set tech [ord::get_db_tech]
set die [$block getDieArea]
proc microns {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}
proc rect {box} {
  return "RECT [microns [lindex $box 0]] [microns [lindex $box 1]] [microns [lindex $box 2]] [microns [lindex $box 3]] ;"
}

set lef [open $views/$design.lef w]
puts $lef "# LEF abstract of $design from the routed database, written by make views"
puts $lef "VERSION 5.8 ;"
puts $lef {BUSBITCHARS "[]" ;}
puts $lef {DIVIDERCHAR "/" ;}
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"

# signal pins
set signal_pins 0
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  puts $lef "  PIN [$bterm getName]"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE SIGNAL ;"
  puts $lef "    PORT"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $lef "      LAYER [[$box getTechLayer] getName] ;"
      puts $lef "        [rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
    }
  }
  puts $lef "    END"
  puts $lef "  END [$bterm getName]"
  incr signal_pins
}

# supply pins on the M8 and M9 straps
set supply_layers {M8 M9}
foreach {name use} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no $name net"
  }
  set shapes [dict create]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [[$sbox getTechLayer] getName]
      if {$layer in $supply_layers} {
        dict set shapes $layer [list [$sbox yMin] [$sbox xMin] [$sbox xMax] [$sbox yMax]] 1
      }
    }
  }
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  foreach layer $supply_layers {
    if {![dict exists $shapes $layer]} {
      error "no $name strap on $layer"
    }
    puts $lef "      LAYER $layer ;"
    foreach key [lsort -integer -index 0 [lsort -integer -index 1 [dict keys [dict get $shapes $layer]]]] {
      lassign $key y_min x_min x_max y_max
      puts $lef "        [rect [list $x_min $y_min $x_max $y_max]]"
    }
    puts "views: $name has [dict size [dict get $shapes $layer]] straps on $layer"
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

# obstructions up to the top signal layer
set top_layer [lindex [split $signal_layers -] 1]
set top [$tech findLayer $top_layer]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
puts $lef "  OBS"
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= [$top getRoutingLevel]} continue
  puts $lef "    LAYER [$layer getName] ;"
  puts $lef "      [rect $outline]"
}

# reserved tracks on the top layer, as the floorplan blocked them
set spacing [$top getSpacing]
set open {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne $top_layer} continue
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
    error "the reserved track at x [microns [$box xMin]] does not span the outline"
  }
  lappend open [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
}
if {[llength $open] == 0} {
  error "no reserved track is blocked on $top_layer"
}
puts $lef "    LAYER $top_layer ;"
set x [$die xMin]
foreach gap [lsort -integer -index 0 $open] {
  lassign $gap low high
  if {$low > $x} {
    puts $lef "      [rect [list $x [$die yMin] $low [$die yMax]]]"
  }
  set x [expr {max($x, $high)}]
}
if {$x < [$die xMax]} {
  puts $lef "      [rect [list $x [$die yMin] [$die xMax] [$die yMax]]]"
}
puts $lef "  END"
puts $lef "END $design\n"
puts $lef "END LIBRARY"
close $lef
puts "views: LEF abstract with $signal_pins signal pins, [llength $open] reserved tracks open on $top_layer"
