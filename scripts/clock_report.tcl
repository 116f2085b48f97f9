foreach variable {FLOW_DIR CLOCK_CORNER CLOCK_DESIGN CLOCK_SPEF CLOCK_REPORT} {
  if {![info exists ::env($variable)]} {
    puts "FAIL inputs: $variable is not given"
    exit 1
  }
}
set timing_corner $::env(CLOCK_CORNER)
source [file join [file dirname [info script]] read_corner.tcl]
set port_share 0.05
set port_floor 30.0
set failures 0
set lines {}

proc section {name body} {
  global failures lines
  if {[catch {uplevel 1 $body} message]} {
    lappend lines "FAIL $name: $message"
    puts "FAIL $name: $message"
    incr failures
  }
}

proc out {text} {
  global lines
  lappend lines $text
  puts $text
}

proc stats {values} {
  set count [llength $values]
  if {$count == 0} {
    error "no clock pins"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  list $count $low $mean $high [expr {$high - $low}]
}

proc group_line {label values} {
  lassign [stats $values] count low mean high skew
  format "  %-16s %6d pins  min %7.1f  mean %7.1f  max %7.1f  skew %6.1f ps" $label $count $low $mean $high $skew
}

# design and parasitics of one corner
section inputs {
  source $::env(FLOW_DIR)/setup.tcl
  read_corner $timing_corner $::env(CLOCK_DESIGN) $::env(CLOCK_SPEF)

  # The SDC takes the port budgets from the built tree's mean arrival.
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  out "clock report, corner $timing_corner, [file tail $::env(CLOCK_DESIGN)] with [file tail $::env(CLOCK_SPEF)]"
  out "arrival of each clock pin midway between its early and late arrival, in ps"
}
if {$failures > 0} {
  exit 1
}

# Early and late arrival of the rising clock at a pin, at the one corner read.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# registers and port registers
set flop_clock [dict create]
section registers {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
      set inst [$pin instance]
      if {[get_property $inst is_macro]} {
        continue
      }
      dict set flop_clock [get_full_name $inst] [list $name $pin]
    }
  }
  if {[dict size $flop_clock] == 0} {
    error "no registers on any clock"
  }
}

set port_flops [dict create]
section "port registers" {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    # scan_en reaches every scan flop at SE, which is no data path
    if {$name in $clock_ports || $name eq "scan_en"} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set inst [get_full_name [$pin instance]]
      if {[get_property $pin lib_pin_name] eq "D" && [dict exists $flop_clock $inst]} {
        dict set port_flops $inst 1
      }
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set inst [get_full_name [$pin instance]]
      if {[dict exists $flop_clock $inst]} {
        dict set port_flops $inst 1
      }
    }
  }
  if {[dict size $port_flops] == 0} {
    error "no register on a port path"
  }
}

# arrival by clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  section "clock $name" {
    set all {}
    set ports {}
    set port_names {}
    dict for {inst entry} $flop_clock {
      lassign $entry flop_clock_name pin
      if {$flop_clock_name ne $name} {
        continue
      }
      set time [arrival $pin]
      lappend all $time
      if {[dict exists $port_flops $inst]} {
        lappend ports $time
        lappend port_names $inst
      }
    }
    out ""
    out [format "%s, period %.1f ps" $name $period]
    out [group_line "all registers" $all]
    out [group_line "port registers" $ports]

    # port registers against the mean of all registers
    set mean [lindex [stats $all] 2]
    set worst 0.0
    set farthest ""
    foreach time $ports inst $port_names {
      if {abs($time - $mean) >= $worst} {
        set worst [expr {abs($time - $mean)}]
        set farthest $inst
      }
    }
    set share_limit [expr {$port_share * $period}]
    out [format "  port registers at most %.1f ps from the mean of all registers: %s %.1f ps (5%% of the period), %s %.1f ps" \
      $worst [expr {$worst <= $share_limit ? "within" : "outside"}] $share_limit \
      [expr {$worst <= $port_floor ? "within" : "outside"}] $port_floor]
    out "  farthest port register $farthest"
  }
}

# macros
section macros {
  set count 0
  set times {}
  out ""
  out "macro clock pins"
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1 || ![sta::is_clock $pin]} {
        continue
      }
      with_output_to_variable text [list report_arrival -digits 3 $pin]
      if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
      }
      out [format "  %-48s %-9s early %7.1f  late %7.1f  mean %7.1f" [get_full_name $pin] $clock $early $late [expr {($early + $late) / 2.0}]]
      lappend times [expr {($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "no macro clock pin"
  }
  out [group_line "macros" $times]
}

file mkdir [file dirname $::env(CLOCK_REPORT)]
set file [open $::env(CLOCK_REPORT) w]
puts $file [join $lines \n]
close $file
if {$failures > 0} {
  puts "clock report: $failures sections missing, report in $::env(CLOCK_REPORT)"
  exit 1
}
puts "clock report: corner $timing_corner written to $::env(CLOCK_REPORT)"
exit 0
