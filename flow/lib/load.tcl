source $::env(FLOW_DIR)/setup.tcl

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

proc load_stage {name} {
  global build sdc_file signal_layers clock_layers
  read_db $build/$name.odb
  read_sdc $sdc_file
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}

proc prepare_timing {} {
  global platform dont_use
  source $platform/setRC.tcl
  set_dont_use $dont_use
}
