source $::env(FLOW_DIR)/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach name $macro_names {
  read_lef $platform/lef/$name.lef
}
# the clock tree and later stages time the slow and fast corners together
if {[info exists ::env(CORNERS)]} {
  define_corners {*}$::env(CORNERS)
  foreach file $liberty_files {
    read_liberty -corner slow $file
  }
  foreach file $fast_liberty_files {
    read_liberty -corner fast $file
  }
} else {
  foreach file $liberty_files {
    read_liberty $file
  }
}

proc load_stage {name} {
  global build sdc_file signal_layers clock_layers
  read_db $build/$name.odb
  set_mode func
  read_sdc $sdc_file
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# shift mode beside the functional one, a scene for each functional corner
# scan_en is free in this mode, so that repair buffers its tree and pads hold into the scan
# enables while the functional mode holds it at 0
proc load_shift_mode {} {
  global shift_sdc_file liberty_files fast_liberty_files
  set corners [lmap scene [get_scenes -modes func] {get_full_name $scene}]
  if {$corners eq "default"} {
    define_scene slow -mode func -liberty $liberty_files
    set corners slow
  }
  set_mode shift
  set ::scan_en_free 1
  read_sdc $shift_sdc_file
  unset ::scan_en_free
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  foreach corner $corners {
    if {$corner eq "fast"} {
      define_scene shift_$corner -mode shift -liberty $fast_liberty_files
    } else {
      define_scene shift_$corner -mode shift -liberty $liberty_files
    }
  }
  set_mode func
}

source $::env(FLOW_ROOT)/lib/spare_map.tcl

# every stage after the floorplan keeps the spares where the floorplan put them, so a
# stage that moves, resizes or removes one stops here
proc save_stage {name} {
  global build
  if {$name ne "2_floorplan"} {
    spare_map_compare [ord::get_db_block] $build/2_floorplan_spares.txt
  }
  write_db $build/$name.odb
  write_def $build/$name.def
}

proc prepare_timing {} {
  global platform dont_use
  source $platform/setRC.tcl
  set_dont_use $dont_use
}

# hold repair with the hold cells freed for its own call
proc repair_hold {args} {
  global hold_cells
  unset_dont_use $hold_cells
  repair_timing -hold {*}$args
  set_dont_use $hold_cells
}

# detailed route between the signal layers, giving the count of violations left
proc route_detailed {drc_report} {
  global signal_layers
  detailed_route -output_drc $drc_report -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
  set drc_count 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    foreach line [split [read $file] \n] {
      if {[regexp -nocase {^\s*violation type} $line]} {
        incr drc_count
      }
    }
    close $file
  }
  return $drc_count
}
