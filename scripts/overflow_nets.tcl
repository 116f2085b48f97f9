set ::clock_tree_built 1
source $::env(FLOW_ROOT)/lib/load.tcl
load_stage 5_cts
load_shift_mode
prepare_timing
set_wire_rc -clock -layer $clock_wire_layer
set_thread_count $num_threads
set block [ord::get_db_block]
set out $::env(OVERFLOW_DIR)
set first_report $::env(OVERFLOW_REPORT)
set repaired_report $out/6_groute_congestion_repaired.rpt

# gcells of a congestion report, each a dict of its first line, box (um), tracks and nets
proc read_congestion {file} {
  if {![file exists $file]} {
    error "overflow nets: no congestion report $file"
  }
  set gcells {}
  set gcell {}
  set number 0
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    incr number
    if {[regexp {^violation type: (Horizontal|Vertical) congestion$} $line]} {
      if {$gcell ne ""} {
        lappend gcells $gcell
      }
      set gcell [dict create line $number]
    } elseif {$gcell ne "" && [regexp {^\tsrcs:((?: net:\S+)+)$} $line -> sources]} {
      dict set gcell nets [regsub -all {net:} $sources {}]
    } elseif {$gcell ne "" && [regexp {^\tcomment: capacity:\d+ usage:\d+ congestion:(\d+)$} $line -> tracks]} {
      dict set gcell tracks $tracks
    } elseif {$gcell ne "" && [regexp {^\tbbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer \S+$} \
        $line -> x0 y0 x1 y1]} {
      dict set gcell box [list $x0 $y0 $x1 $y1]
    } elseif {$line ne ""} {
      close $stream
      error "overflow nets: line $number of $file not understood: $line"
    }
  }
  close $stream
  if {$gcell ne ""} {
    lappend gcells $gcell
  }
  foreach gcell $gcells {
    foreach key {nets tracks box} {
      if {![dict exists $gcell $key]} {
        error "overflow nets: the gcell at line [dict get $gcell line] of $file has no $key"
      }
    }
  }
  return $gcells
}

# first global route, as in the route stage
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -guide_file $out/6_route.guide -congestion_iterations 100 \
  -congestion_report_file $first_report -verbose

set first_gcells [read_congestion $first_report]
if {[llength $first_gcells] == 0} {
  error "overflow nets: $first_report lists no gcell"
}

# the north band starts at the lower edge of the fetch-buffer macros
set north_edge inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [string match u_fetch_buffer* [$inst getName]]} {
    set north_edge [expr {min($north_edge, [lindex [$inst getLocation] 1] / 1000.0)}]
  }
}
proc band_of {gcell} {
  expr {[lindex [dict get $gcell box] 1] >= $::north_edge ? "north" : "centre"}
}

array set gcell_count {centre 0 north 0}
array set track_count {centre 0 north 0}
array set band_nets {centre {} north {}}
foreach gcell $first_gcells {
  set band [band_of $gcell]
  incr gcell_count($band)
  incr track_count($band) [dict get $gcell tracks]
  foreach name [dict get $gcell nets] {
    dict incr band_nets($band) $name
  }
}

# units
proc unit_of {inst} {
  set name [$inst getName]
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[string match spare_* $name]} {
    return spare
  }
  return top
}

# units of the registers, clock gates, macros and ports reached through gates, one way
proc reached_units {net direction} {
  set seen_nets [dict create [$net getName] 1]
  set seen_insts [dict create]
  set units [dict create]
  set pending [list $net]
  for {set index 0} {$index < [llength $pending]} {incr index} {
    set net [lindex $pending $index]
    foreach bterm [$net getBTerms] {
      set io [$bterm getIoType]
      if {($direction eq "back" && $io eq "INPUT") || ($direction eq "forward" && $io eq "OUTPUT")} {
        dict set units "port [$bterm getName]" 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] != ($direction eq "back")} continue
      set inst [$iterm getInst]
      if {[dict exists $seen_insts [$inst getName]]} continue
      dict set seen_insts [$inst getName] 1
      set master [$inst getMaster]
      if {[$master isSequential] || [$master getType] eq "BLOCK"} {
        dict set units [unit_of $inst] 1
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} continue
        if {$direction eq "back" && ![$other isInputSignal]} continue
        if {$direction eq "forward" && ![$other isOutputSignal]} continue
        if {[dict exists $seen_nets [$next getName]]} continue
        dict set seen_nets [$next getName] 1
        lappend pending $next
      }
    }
  }
  return [dict keys $units]
}

proc join_names {names} {
  if {[llength $names] < 2} {
    return [lindex $names 0]
  }
  return "[join [lrange $names 0 end-1] {, }] and [lindex $names end]"
}

# driver and group of every listed net, taken before repair changes the netlist
# A net goes to the unit in its driver's name. Most drivers are unnamed gates of the flat
# netlist, so such a net goes to the units of the registers that it feeds, unless it is a
# clock net or fed from one port alone.
set listed [lsort -unique [concat [dict keys $band_nets(centre)] [dict keys $band_nets(north)]]]
foreach name $listed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "overflow nets: $name of $first_report is not in the design"
  }
  set driver ""
  set driver_iterm ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_iterm $iterm
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {$driver eq "" && [$bterm getIoType] eq "INPUT"} {
      set driver "port [$bterm getName]"
    }
  }
  dict set driver_of $name [string map {\\ {}} $driver]

  # group: order, sort key, title
  if {[$net getSigType] eq "CLOCK" && $driver_iterm ne ""} {
    set clocks {}
    foreach clock [get_property [get_pins [$driver_iterm getName /]] clocks] {
      lappend clocks [get_full_name $clock]
    }
    set title "[join_names [lsort $clocks]] tree, clock nets"
    set group [list 2 $title $title]
  } elseif {$driver_iterm ne "" && [unit_of [$driver_iterm getInst]] ni {top spare}} {
    set unit [unit_of [$driver_iterm getInst]]
    set group [list 0 $unit $unit]
  } elseif {[llength [set sources [reached_units $net back]]] == 1 && [string match "port *" [lindex $sources 0]]} {
    set port [lindex $sources 0 1]
    set group [list 3 $port "$port tree"]
  } else {
    set units [lsort [lsearch -all -inline -not [reached_units $net forward] "port *"]]
    if {[llength $units] == 0} {
      set group [list 0 ports "output ports"]
    } elseif {[llength $units] == 1} {
      set group [list 0 $units $units]
    } else {
      set group [list 1 $units "shared by [join_names $units]"]
    }
  }
  dict set group_of $name $group
}

# repair and incremental route, as in the route stage
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin -setup_margin $hold_setup_guard
detailed_placement
global_route -end_incremental -congestion_report_file $repaired_report

set repaired_gcells [read_congestion $repaired_report]
array set repaired_gcell_count {centre 0 north 0}
array set repaired_track_count {centre 0 north 0}
set still_listed [dict create]
foreach gcell $repaired_gcells {
  set band [band_of $gcell]
  incr repaired_gcell_count($band)
  incr repaired_track_count($band) [dict get $gcell tracks]
  foreach name [dict get $gcell nets] {
    dict set still_listed $name 1
  }
}

# list
set first_tracks [expr {$track_count(centre) + $track_count(north)}]
set repaired_tracks [expr {$repaired_track_count(centre) + $repaired_track_count(north)}]
set lines {}
lappend lines "Generated by make overflow-nets with scripts/overflow_nets.tcl. Do not edit."
lappend lines ""
lappend lines "Nets at the overflowed gcells of the route stage's first global route, rerun on $build/5_cts.odb\
  with the route stage's settings."
lappend lines "First global route: [llength $first_gcells] gcells, $first_tracks tracks of overflow.\
  After repair and incremental route: [llength $repaired_gcells] gcells, $repaired_tracks tracks."
lappend lines "The north band holds the gcells from the lower edge of the fetch-buffer macros\
  (y [format %.2f $north_edge] um) up, the centre band those below."
foreach band {centre north} {
  set still 0
  foreach name [dict keys $band_nets($band)] {
    if {[dict exists $still_listed $name]} {
      incr still
    }
  }
  lappend lines "$band band: $gcell_count($band) gcells, $track_count($band) tracks,\
    [dict size $band_nets($band)] nets. After repair: $repaired_gcell_count($band) gcells,\
    $repaired_track_count($band) tracks, $still of these nets listed."
}
lappend lines "A net is given the unit in its driver's name where it has one, the clock of a clock net,\
  the port of a net fed from that port alone, and otherwise the units of the registers, clock gates\
  and macros that it reaches through gates."
lappend lines "Columns: net, driver (brackets unescaped), the number of overflowed gcells that list\
  the net where more than one, r where the report after repair lists it too, x where repair removed it."

# groups by order, size and sort key, nets by gcells and name
foreach band {centre north} {
  set groups [dict create]
  dict for {name count} $band_nets($band) {
    dict lappend groups [dict get $group_of $name] [list $name $count]
  }
  set keys {}
  dict for {group members} $groups {
    lappend keys [list $group [llength $members] [lindex $group 1]]
  }
  set keys [lsort -index 2 $keys]
  set keys [lsort -integer -decreasing -index 1 $keys]
  set keys [lsort -integer -index {0 0} $keys]
  foreach key $keys {
    lassign $key group size
    set members [lsort -integer -decreasing -index 1 [lsort -index 0 [dict get $groups $group]]]
    lappend lines "" "$band, [lindex $group 2]: $size [expr {$size == 1 ? {net} : {nets}}]"
    foreach member $members {
      lassign $member name count
      set marks ""
      if {[dict exists $still_listed $name]} {
        set marks r
      } elseif {[$block findNet $name] eq "NULL"} {
        set marks x
      }
      set line [format "  %-25s %-50s %1s %s" [string map {\\ {}} $name] [dict get $driver_of $name] \
        [expr {$count > 1 ? $count : ""}] $marks]
      lappend lines [string trimright $line]
    }
  }
}

set list_file $out/overflow_nets.txt
set stream [open $list_file w]
puts $stream [join $lines \n]
close $stream
puts "overflow nets: [llength $listed] nets at [llength $first_gcells] gcells ($first_tracks tracks)\
  of the first global route, [llength $repaired_gcells] gcells ($repaired_tracks tracks) after repair,\
  written to $list_file"
