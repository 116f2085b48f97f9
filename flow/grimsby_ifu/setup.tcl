set design grimsby_ifu
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_names {fakeram7_128x64 fakeregfile_128x64}

# slow corner, RVT and LVT only
set corner SS
set liberty_files {}
foreach vt {RVT LVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend liberty_files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
  }
  lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach name $macro_names {
  lappend liberty_files $platform/lib/NLDM/$name.lib
}

# fast corner, read beside the slow one from the clock tree on
# SIMPLE RVT has a second, later FF release, and the one of the slow corner's date is taken
set fast_liberty_files {}
foreach vt {RVT LVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend fast_liberty_files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib.gz]] 0]
  }
  lappend fast_liberty_files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
foreach name $macro_names {
  lappend fast_liberty_files $platform/lib/NLDM/$name.lib
}

# cells kept out of every repair
set dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQx4_*
  DFFASRHQNx1_*
  DHLx*
  DLLx*
  SDF*
  ICG*
}
# The size bar also takes the kit's hold cells. A routed trial reached every pin of theirs, so
# hold repair alone may use them again.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

set sdc_file constraints/grimsby_ifu_func.sdc
set shift_sdc_file constraints/grimsby_ifu_shift.sdc

# floorplan
set utilization 0.56
set aspect_ratio 1.2
set core_margin 1.08
# outline frozen with the RTL, from the 56% start at 1.2:1
set die_width 192.564
set die_height 160.92
set macro_halo 1.08
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# spare cells
# cells of one group and their counts. The kit has no 2:1 multiplexer, so AO22 stands in
# for MUX2, with a spare inverter making the second select. SDFH and ICG are on the
# dont_use list only to keep repair from choosing them, which placed spares are not.
set spare_cells {
  TIELOx1_ASAP7_75t_R 1
  INVx1_ASAP7_75t_R 3
  BUFx2_ASAP7_75t_R 2
  NAND2x1_ASAP7_75t_R 3
  NOR2x1_ASAP7_75t_R 3
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 2
  SDFHx1_ASAP7_75t_R 2
  ICGx1_ASAP7_75t_R 1
}
set spare_rows 4
set spare_pitch_x 21.6
set spare_pitch_y 20.52
set spare_reach 20.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_spacing_tracks 4
set pin_width 0.024
set pin_depth 0.084

# queues west to east, each queue's output registers along its pins
set queue_order {valu0 valu1 sfu tex salu exp}
set queue_region_margin 1.0
set queue_region_height 4.32
set queue_seed_width 20.0
set queue_seed_height 30.0

# one in three M7 tracks belongs to the core's writeback buses
set m7_pitch 0.064
set m7_offset 0.016
set m7_reserved_phase 0

# placement
# At 0.62 the placer packed fetch control and the crossbar while the die's edges stayed sparse,
# and their selects overflowed global routing. 3.1's cells take about 51% of the free area.
set place_density 0.56
# the steering crossbar ahead of the write-port registers overflowed global routing
set padded_registers {u_steer.wr_data*}
set padded_levels 3
set padded_sites 1
# scan enable tree, grouped by place
set scan_enable_port scan_en
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 32

set num_threads $::env(NUM_THREADS)

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_pad_buffer BUFx4_ASAP7_75t_L
set clock_memory_buffer BUFx12f_ASAP7_75t_L
set memory_buffer_gap 2.0
# memory clock arrival at SS, midway between early and late, as the tree stage estimates it.
# The plan's 238 to 240 ps are routed and extracted figures, and the tree stage's placement
# estimate reads the memory clocks 12 to 22 ps later than that, 17 ps on average, so it aims
# 17 ps later.
set memory_clock_target 256.0
set memory_clock_tolerance 2.0
# tree nets within reach of a memory's gate, the first few tried, and the tap wire's delay per
# um until the trials have measured it
set memory_tap_reach 120.0
set memory_tap_trials 4
set memory_tap_slope 0.25
set clock_tap_buffer BUFx12f_ASAP7_75t_L
# The memory gates take the LVT twin of the wrapper's cell, which shortens the path from the
# tap to the memory, so that the second tree level is early enough for every memory.
set memory_gate_cell ICGx1_ASAP7_75t_L
set clock_wire_layer M5
set setup_margin 0
# hold is repaired to 10 ps past the 8 ps uncertainty, because the repair times estimated wires
# with both corners in one session and takes the port budgets from another reference register.
# Sign-off has found the worst hold end, a scan_in path, 6 to 9 ps below the flow's figure.
set hold_margin 10
# A hold buffer goes only where every path through it keeps this much setup slack. An input
# that feeds both a register next to it and a deep path would otherwise get its buffers at
# the port, ahead of the fan-out, where they slow the deep branch as well.
set hold_setup_guard 40
# registers that capture these inputs may hang on a clock buffer of their own from the net
# above their leaf, at most 20 ps earlier at SS, where setup keeps the margin, the pin stays
# within the window around the registers' mean arrival (8 ps inside sign-off's 43.45 ps) and
# the leaf's pins gain at least 3 ps at FF on average
set early_ports {redir_pc* ic_fill_* ic_req_ready q_*_ready}
set early_clock_buffer BUFx12f_ASAP7_75t_L
set early_limit 20.0
set early_setup_margin 10.0
set early_window 35.0
set early_least_gain 3.0

# routing
set route_adjustment 0.25
set route_threads $num_threads
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# recovery after routing
# A cell is made smaller or moved to RVT only where every path through it keeps this much
# setup slack at SS, and hold slack stays at the hold margin where it had that much.
set recover_setup_slack 10
set recover_hold_slack $hold_margin
# a changed cell drives at most this share of the slew limit, so that the new wires of a
# smaller cell do not take its loads over the limit
set recover_slew_share 0.95
# A smaller cell or a removed buffer leaves nets to be routed again, which cost up to 26 ps of
# setup and 1.5 ps of hold on paths of the 3.0 layout. Such a change needs this much more
# slack, and the stage takes back what the new route still leaves under the floors.
set recover_reroute_margin 10
set recover_reroute_hold_margin 3
# rounds of buffer removal; a third round takes out about ten buffers more
set recover_removal_rounds 3
