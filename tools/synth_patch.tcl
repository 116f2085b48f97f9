set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)

set_thread_count $::env(NUM_THREADS)

# the block's libraries and barred cells, so that the patch maps as the block did
set corner SS
foreach vt {RVT LVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
  }
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $libraries

set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQx4_*
  DFFASRHQNx1_*
  DHLx*
  DLLx*
  SDF*
}
set_dont_use -quiet *_ASAP7_75t_SL
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(PATCH_TOP) {*}$::env(PATCH_FILES)
read_sdc $::env(PATCH_SDC)

synthesize
report_results
report_cell_usage -flat > $out/cells.rpt
write_netlist $out/netlist.v
