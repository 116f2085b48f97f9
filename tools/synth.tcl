set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)

set_thread_count $::env(NUM_THREADS)

# slow corner, RVT and LVT
set corner SS
foreach vt {RVT LVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
  }
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# memories last
lappend libraries $platform/lib/NLDM/fakeram7_128x64.lib
lappend libraries $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $libraries

# barred cells
# scan flops come from the swap after the floorplan, so synthesis maps only to flops that
# have an SDFH twin of the same polarity; the smallest gates are barred as in the platform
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

# registers stay as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(DESIGN) -parameter QUEUE_DEPTH=$::env(QUEUE_DEPTH) {*}$::env(RTL_FILES)

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# clock gates as instantiated, also those held open
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *]

synthesize -stages $out/stages
report_results
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
write_netlist $out/netlist.v
