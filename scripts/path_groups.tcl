# failing setup ends of a stage at SS, grouped by the units and registers at both ends
source $::env(FLOW_DIR)/setup.tcl
set stage $::env(GROUPS_STAGE)
set design $::env(BUILD_DIR)/$stage.def
set report $::env(GROUPS_REPORT)
set limit 20000

if {![file readable $design]} {
  error "path groups: cannot read $design"
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach name $macro_names {
  read_lef $platform/lef/$name.lef
}
foreach file $liberty_files {
  read_liberty $file
}
read_def $design
source $platform/setRC.tcl

# placed stages have ideal clocks, later ones their tree, and the final stage its extracted
# parasitics
if {[string match 4_* $stage]} {
  read_sdc $sdc_file
} else {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}
set spef $::env(BUILD_DIR)/${stage}_slow.spef
if {[file readable $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# a register or port name with its bit indices and cell suffix taken off
proc group_name {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    regsub {\[[0-9]+\]$} $name {} name
    return "port $name"
  }
  set inst [get_full_name [get_cells -of_objects $pin]]
  regsub {\$_[A-Z0-9_]+_?$} $inst {} inst
  regsub -all {\\?\[[0-9]+\\?\]} $inst {[]} inst
  return $inst
}

set paths [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max 0]
if {[llength $paths] >= $limit} {
  error "path groups: $limit or more failing ends, the report would be cut"
}
set groups [dict create]
foreach path $paths {
  set key "[group_name [get_property $path startpoint]] -> [group_name [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [expr {$count + 1}] [expr {min($worst, $slack)}]]
  } else {
    dict set groups $key [list 1 $slack]
  }
}

set file [open $report w]
puts $file [format "%s: %d failing setup ends at SS in %d groups" $stage [llength $paths] [dict size $groups]]
puts $file [format "%8s %6s  %s" worst ends "start -> end"]
foreach key [lsort -command {apply {{a b} {
  expr {[lindex [dict get $::groups $a] 1] < [lindex [dict get $::groups $b] 1] ? -1 : 1}
}}} [dict keys $groups]] {
  lassign [dict get $groups $key] count worst
  puts $file [format "%+8.1f %6d  %s" $worst $count $key]
}
close $file
puts "path groups: [llength $paths] failing ends in [dict size $groups] groups, written to $report"
