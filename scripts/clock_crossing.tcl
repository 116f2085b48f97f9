foreach variable {FLOW_DIR CROSSING_CORNER CROSSING_DESIGN CROSSING_SPEF CROSSING_REPORT} {
  if {![info exists ::env($variable)]} {
    puts "FAIL inputs: $variable is not given"
    exit 1
  }
}
set timing_corner $::env(CROSSING_CORNER)
source [file join [file dirname [info script]] read_corner.tcl]
set lines {}

proc out {text} {
  global lines
  lappend lines $text
  puts $text
}

# design and parasitics of one corner
if {[catch {
  source $::env(FLOW_DIR)/setup.tcl
  read_corner $timing_corner $::env(CROSSING_DESIGN) $::env(CROSSING_SPEF)

  # functional mode as sign-off times it, with scan_en held low
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
} message]} {
  puts "FAIL inputs: $message"
  exit 1
}

out "clock crossing report, corner $timing_corner, [file tail $::env(CROSSING_DESIGN)] with [file tail $::env(CROSSING_SPEF)]"
out "worst slack of the register paths launched by one clock and captured by the other, in ps"

# worst slack and endpoint count of each direction and check
# port paths are left out, since a port's budget counts from its own clock whatever register it reaches
set failures 0
foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
  set starts [all_registers -clock $launch -edge_triggered -clock_pins]
  set stops [all_registers -clock $capture -edge_triggered -data_pins]
  foreach {delay check} {max setup min hold} {
    set ends [find_timing_paths -from $starts -to $stops -path_delay $delay \
      -group_path_count 1000000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      out "FAIL $launch to $capture $check: no path"
      incr failures
      continue
    }
    set worst inf
    set worst_end ""
    foreach end $ends {
      set slack [get_property $end slack]
      if {![string is double -strict $slack] || $slack > 1e6} {
        out "FAIL $launch to $capture $check: no slack at [get_full_name [get_property $end endpoint]]"
        incr failures
        continue
      }
      if {$slack < $worst} {
        set worst $slack
        set worst_end $end
      }
    }
    if {$worst_end eq ""} continue
    out [format "  %-8s to %-8s %-5s %7.1f ps over %5d endpoints, worst %s to %s" $launch $capture $check $worst \
      [llength $ends] [get_full_name [get_property $worst_end startpoint]] [get_full_name [get_property $worst_end endpoint]]]
  }
}

file mkdir [file dirname $::env(CROSSING_REPORT)]
set file [open $::env(CROSSING_REPORT) w]
puts $file [join $lines \n]
close $file
if {$failures > 0} {
  puts "clock crossing report: $failures directions without a measure, report in $::env(CROSSING_REPORT)"
  exit 1
}
puts "clock crossing report: corner $timing_corner written to $::env(CROSSING_REPORT)"
exit 0
