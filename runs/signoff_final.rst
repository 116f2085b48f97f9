=================
Final sign-off
=================

The whole sign-off run on the layout built from commit 0a7ab6d (the port
reset gates, the AXI readies on the AXI reset and the denser grid) was made
with ``--record`` and ended in::

  SIGNOFF PASS grimsby_ifu: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

It took 90 minutes, 61 of them in the timing audit of exceptions and
constraints. The record check wrote runs/signoff.csv in this run, so it
compared nothing; later whole runs compare against that file.

Report lines::

  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  goals        3 of 3 items passed
  figures: bench_slots_per_kcycle=6000 bench_burst_slots_per_kcycle=8000
  bench_latency_cycles=6 synth_cells=76350 die_area_um2=30987
  core_area_um2=30229 cell_area_um2=14310 power_mw=100.03 period_ns=0.952
  setup_slack_ns=0.035658 hold_slack_ns=0.004352

Before and after the fixes of the first whole run:

=========================  ===================  ===================
figure                     first run (d93c958)  final run (0a7ab6d)
=========================  ===================  ===================
verdict                    FAIL, 25 passed      PASS, 28 passed
setup slack, SS            +19.5 ps             +35.7 ps
hold slack, FF             +4.3 ps              +4.4 ps
static IR drop             3.67%                1.65%
sustained slots per kcyc   5,999                6,000
coverage, lines/branches   99.5% / 99.7%        100% / 100%
mutants, all / control     26 of 30 / 18 of 20  28 of 30 / 20 of 20
placed cells               93,269               92,888
power                      99.6 mW              100.0 mW
=========================  ===================  ===================

The first run's mutant figures are those of the bench at that time; the
report rounds them to 86.7% and 90%.

The project's own checks (``make checks``) passed on the same layout:
equivalence of the final netlist with the RTL, the scan chains against the
stitch report and a shift through all sixteen, the reset X check on the RTL
and the final netlist, the clock report at both corners, the Vt mix of
every stage with no SLVT cell in the GDS, and the routed-layer and M7
reservation check. Paths through the macros and the power and IR figures
rest on typical-only macro views and are estimates.
