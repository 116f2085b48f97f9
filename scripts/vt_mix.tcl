source [file join [file dirname [info script]] read_layout.tcl]

set rvt_minimum 30.0

if {![info exists ::env(VT_DESIGN)]} {
  puts "vt mix: VT_DESIGN is not given"
  exit 1
}
set design $::env(VT_DESIGN)
set stage [expr {[info exists ::env(VT_STAGE)] ? $::env(VT_STAGE) : [file rootname [file tail $design]]}]
if {[info exists ::env(VT_REPORT)]} {
  set report_path $::env(VT_REPORT)
} elseif {[info exists ::env(BUILD_DIR)]} {
  set report_path $::env(BUILD_DIR)/reports/vt_mix_$stage.rpt
} else {
  set report_path build/vt_mix_$stage.rpt
}
set settings [dict create]
catch {set settings [flow_settings]}
set lefs [layout_lefs $settings]

# Cells of every Vt are read, so that a stray one is counted rather than
# stopping the DEF reader.
foreach lef $lefs {
  foreach other [glob -nocomplain [file join [file dirname $lef] asap7sc7p5t_28_*_1x_*.lef]] {
    if {$other ni $lefs} {
      lappend lefs $other
    }
  }
}
if {[catch {read_layout $design $lefs} block]} {
  puts "vt mix: $block"
  exit 1
}

# count by threshold voltage
set counts [dict create]
foreach kind {logic physical} {
  foreach vt {R L SL other} {
    dict set counts $kind $vt 0
  }
}
set macros 0
set strangers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set kind [expr {[regexp {^(TAPCELL|FILLER|DECAP)} $name] ? "physical" : "logic"}]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    set vt other
    lappend strangers $name
  }
  dict set counts $kind $vt [expr {[dict get $counts $kind $vt] + 1}]
}

set logic 0
foreach vt {R L SL other} {
  incr logic [dict get $counts logic $vt]
}
if {$logic == 0} {
  puts "vt mix: no logic cells in $design"
  exit 1
}
set rvt_share [expr {100.0 * [dict get $counts logic R] / $logic}]
set slvt [expr {[dict get $counts logic SL] + [dict get $counts physical SL]}]
set other [expr {[dict get $counts logic other] + [dict get $counts physical other]}]

set lines [list "stage $stage" "design $design" "" [format "%-6s %9s %9s" vt logic physical]]
foreach vt {R L SL other} {
  lappend lines [format "%-6s %9d %9d" $vt [dict get $counts logic $vt] [dict get $counts physical $vt]]
}
lappend lines "" "macros $macros" [format "rvt share of logic %.1f%% (minimum %.0f%%)" $rvt_share $rvt_minimum]
set verdict PASS
if {$slvt > 0} {
  set verdict FAIL
  lappend lines "slvt instances $slvt"
}
if {$other > 0} {
  set verdict FAIL
  lappend lines "cells of no known vt $other, such as [lrange [lsort -unique $strangers] 0 4]"
}
if {$rvt_share < $rvt_minimum} {
  set verdict FAIL
}
lappend lines $verdict

file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
puts "vt mix: report in $report_path"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
