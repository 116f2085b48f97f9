package require json
source [file join [file dirname [info script]] read_layout.tcl]

set design grimsby_ifu
set checked $::env(VIEWS_CHECKED)
set failures 0

# ports of the RTL top, one entry for each bit
set file [open $::env(VIEWS_PORTS)]
set netlist [json::json2dict [read $file]]
close $file
if {![dict exists $netlist modules $design ports]} {
  puts "FAIL rtl: no ports of $design in $::env(VIEWS_PORTS)"
  exit 1
}
set rtl_ports [dict create]
dict for {name port} [dict get $netlist modules $design ports] {
  set width [llength [dict get $port bits]]
  set offset [expr {[dict exists $port offset] ? [dict get $port offset] : 0}]
  if {$width == 1} {
    dict set rtl_ports $name [dict get $port direction]
    continue
  }
  for {set bit 0} {$bit < $width} {incr bit} {
    dict set rtl_ports "$name\[[expr {$offset + $bit}]\]" [dict get $port direction]
  }
}
puts "rtl: [dict size $rtl_ports] port bits of $design"

# one view against the RTL ports
proc compare {kind path found} {
  global rtl_ports failures
  set missing {}
  set turned {}
  dict for {name direction} $rtl_ports {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne $direction} {
      lappend turned "$name [dict get $found $name]"
    }
  }
  set extra {}
  foreach name [dict keys $found] {
    if {![dict exists $rtl_ports $name]} {
      lappend extra $name
    }
  }
  set problems {}
  foreach {label names} [list missing $missing "with another direction" $turned "not in the RTL" $extra] {
    if {[llength $names] > 0} {
      lappend problems "[llength $names] $label ([join [lrange $names 0 4] {, }])"
    }
  }
  if {[llength $problems] == 0} {
    puts "PASS $kind $path: [dict size $found] ports, each with its direction"
    return
  }
  puts "FAIL $kind $path: [join $problems {; }]"
  incr failures
}

proc view {kind path body} {
  global failures
  if {![file readable $path]} {
    puts "FAIL $kind $path: cannot read the file"
    incr failures
    return
  }
  if {[catch {uplevel 1 $body} found]} {
    puts "FAIL $kind $path: $found"
    incr failures
    return
  }
  compare $kind $path $found
}

# LEF abstract, with the technology it refers to
set lefs [layout_lefs [flow_settings]]
read_lef [lindex $lefs 0]
view lef $checked/$design.lef {
  read_lef -library $checked/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "no macro $design"
  }
  set found [dict create]
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
      continue
    }
    if {[llength [$mterm getMPins]] == 0} {
      error "pin [$mterm getName] has no shape"
    }
    dict set found [$mterm getName] [string tolower [$mterm getIoType]]
  }
  if {[lsort $supplies] ne {VDD VSS}} {
    error "supply pins are [lsort $supplies], not VDD and VSS"
  }
  set found
}

# Liberty abstracts
foreach corner {ss ff} {
  view liberty $checked/${design}_$corner.lib {
    read_liberty $checked/${design}_$corner.lib
    set cell [get_lib_cells ${design}_$corner/$design]
    set found [dict create]
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_pwr_gnd]} continue
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          set member [$members next]
          dict set found [get_name $member] [get_property $member direction]
        }
        $members finish
      } else {
        dict set found [get_name $port] [get_property $port direction]
      }
    }
    $ports finish
    set found
  }
}

# pin order
view pins $checked/${design}_pins.txt {
  set file [open $checked/${design}_pins.txt]
  set lines [split [read $file] \n]
  close $file
  set found [dict create]
  set places [dict create]
  foreach line $lines {
    if {$line eq "" || [string match "#*" $line] || [lindex $line 0] eq "pin"} continue
    if {[llength $line] != 7} {
      error "unparsed line '$line'"
    }
    lassign $line name direction side layer x y order
    if {[dict exists $found $name]} {
      error "$name is listed twice"
    }
    if {[dict exists $places $side $order]} {
      error "$name and [dict get $places $side $order] share place $order on the $side edge"
    }
    dict set places $side $order $name
    dict set found $name $direction
  }
  set found
}

if {$failures == 0} {
  puts "views: every RTL port stands in every view with its direction"
  exit 0
}
puts "views: $failures views fail"
exit 1
