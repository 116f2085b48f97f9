set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

# one corner a session
# with both corners loaded the fast abstract would take the slow clock to output
set extraction [dict get {ss slow ff fast} $corner]
set corner_liberty [dict get [list ss $liberty_files ff $fast_liberty_files] $corner]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach name $macro_names {
  read_lef $platform/lef/$name.lef
}
foreach file $corner_liberty {
  read_liberty $file
}
read_db $build/6_final.odb
read_sdc $views/${design}_model.sdc
read_spef $build/6_final_$extraction.spef

# timing model
set library ${design}_$corner
write_timing_model -library_name $library $views/$library.lib

# outline area and leakage
# the model gives the area of its cells, and a block takes its whole outline at the top
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [expr {[$die dx] * double([$die dy]) / ($dbu * $dbu)}]
with_output_to_variable power [list report_power -digits 6]
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $power -> leakage]} {
  error "no total leakage in the power report"
}
set file [open $views/$library.lib]
set text [read $file]
close $file
set header "/* Liberty abstract of $design at [string toupper $corner] in func, written by make views */"
if {![regsub {^/\*[^\n]*\*/\n} $text "$header\n" text]} {
  error "the timing model has no first comment line"
}
set cell_attributes [format "area : %.3f;\n    cell_leakage_power : %.1f;" $area [expr {$leakage * 1e12}]]
if {![regsub {area : [0-9.]+;} $text $cell_attributes text]} {
  error "the timing model gives no area"
}
set file [open $views/$library.lib w]
puts -nonewline $file $text
close $file
puts [format "views: %s written, area %.1f um2, leakage %.3f mW" $library $area [expr {$leakage * 1e3}]]
