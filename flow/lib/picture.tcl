source $::env(FLOW_DIR)/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach name $macro_names {
  read_lef $platform/lef/$name.lef
}
read_def $build/6_final.def

# cells and signal wires without the supply grid, which would cover them
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/$design.png
