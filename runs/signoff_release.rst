================
Release sign-off
================

Release 1.0 carries the RTL frozen at commit ec7a9db, the frozen outline,
the scan chains ordered along the clock leaves and the checks added for
the queue and arbiter changes. Its layout is built by the same flow inputs
from commit c8b51b6 on. A build of c8b51b6 in a fresh clone gave a DEF and
hand-off views equal byte for byte to those of the working build.

Recording run
=============

The figures of the layout with the frozen outline had moved away from
runs/signoff.csv: a whole run of the layout of c8b51b6 ended in ``SIGNOFF
FAIL`` with every check passed but ``record``::

  FAIL  record       15 of 18 items passed, 0 s
          fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_split_slots_per_kcycle
          fail cell_area_um2: 14007, recorded as 14310 (within 286)
          fail wire_length_um: 7.1236e+05, recorded as 6.7503e+05 (within 1.35e+04)

The cell area fell with the netlist of the queue and fetch-control changes
and the 2,500 hold buffers that the chain order saved. The wire grew by
37 mm, 16 mm of it in the longer chains (the flop-to-flop distance along
them, from the clock tree stage's log). ``make all views`` and ``signoff run
signoff/grimsby_ifu.toml --record`` in a fresh clone of commit 5c54d23 with
an empty ``build/`` then wrote the file anew (commit a93e890). It took 48
minutes and ended in::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  bench        16 of 16 items passed, 248 s
  PASS  coverage     3 of 3 items passed, 322 s
  PASS  mutants      2 of 2 items passed, 1100 s
  PASS  slack        36 of 36 items passed, 902 s
  PASS  ir           2 of 2 items passed, 1517 s
  PASS  drc          3 of 3 items passed, 1054 s
  PASS  lvs          7 of 7 items passed, 545 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  figures: bench_split_slots_per_kcycle=6000 bench_slots_per_kcycle=6000
  bench_shuffled_slots_per_kcycle=5999.2 bench_burst_slots_per_kcycle=8000
  bench_latency_cycles=6 synth_cells=75287 die_area_um2=30987
  core_area_um2=30229 cell_area_um2=14007 wire_length_um=7.1236e+05
  power_mw=101.58 period_ns=0.952 setup_slack_ns=0.034464
  hold_slack_ns=0.009021 timed_endpoints=78528 exceptions=4
  excepted_endpoints=8 max_delays_ns=10.952
  SIGNOFF PASS grimsby_ifu: 29 passed; not applicable: frozen, antenna, levels, faults, record

=========================  ===================  ===================
figure                     final run (0a7ab6d)  recording run (5c54d23)
=========================  ===================  ===================
verdict                    PASS, 28 passed      PASS, 29 passed
setup slack, SS            +35.7 ps             +34.5 ps
hold slack, FF             +4.4 ps              +9.0 ps
static IR drop, VDD        1.65%                1.65%
sustained slots per kcyc   6,000 (split mix)    6,000.0 (mixed workload)
coverage, lines/branches   100% / 100%          99.5% / 99.7%
mutants, all / control     28 of 30 / 20 of 20  29 of 30 / 20 of 20
cells after routing        92,888               88,180
cell area                  14,310 um2           14,007 um2
wire length                675.0 mm             712.4 mm
power                      100.0 mW             101.6 mW
=========================  ===================  ===================

The lock check compared the project with the locked limits, and the goals
include the frozen outline (30,987 um2 within 30,900 to 31,000 um2). The
only surviving mutant removes the reset of one wave's fill-error bits,
which no port can observe (Verification, Mutants). Paths through the
macros and the power and IR figures rest on typical-only macro views and
are estimates.

Release run
===========

Release 1.0 is commit d1a1662. ``make signoff`` in a fresh clone of it, with
``build/`` an empty folder, built the layout, wrote the hand-off views, ran
the whole sign-off and then ``make checks``. It took 65 minutes, 52 of them
in the sign-off, and ended with exit status 0. The sign-off's lines::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  bench        16 of 16 items passed, 268 s
  PASS  coverage     3 of 3 items passed, 339 s
  PASS  mutants      2 of 2 items passed, 1070 s
  PASS  slack        36 of 36 items passed, 978 s
  PASS  drc          3 of 3 items passed, 982 s
  PASS  lvs          7 of 7 items passed, 568 s
  PASS  ir           2 of 2 items passed, 1483 s
  PASS  sdc          21 of 21 items passed, 3116 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  figures: bench_split_slots_per_kcycle=6000 bench_slots_per_kcycle=6000
  bench_shuffled_slots_per_kcycle=5999.2 bench_burst_slots_per_kcycle=8000
  bench_latency_cycles=6 synth_cells=75287 die_area_um2=30987
  core_area_um2=30229 cell_area_um2=14007 wire_length_um=7.1236e+05
  power_mw=101.58 period_ns=0.952 setup_slack_ns=0.034464
  hold_slack_ns=0.009021 timed_endpoints=78528 exceptions=4
  excepted_endpoints=8 max_delays_ns=10.952
  SIGNOFF PASS grimsby_ifu: 30 passed; not applicable: frozen, antenna, levels, faults

Every other check (design, size, structure, placement, grid, crossings,
equiv, rtl, macros, parasitics, electrical, gatesim, corners, routing,
power, exceptions, constrained, clocks) passed as well. ``rebuilt`` found
the committed LEF, Liberty abstracts and pin order equal to those just
built, ``record`` found every figure within 2% of runs/signoff.csv, and the
goals include the frozen outline. The figures equal those of the recording
run, and the clone's final DEF and views were equal byte for byte to those
of the working build. ``make checks`` then passed every item: equivalence
of the final netlist with the RTL, the scan chains against the stitch
report and a shift through all sixteen, the reset X check on the RTL and
the netlist, the clock report at both corners, the Vt mix of every stage
and no SLVT cell in the GDS, the routed-layer and M7 reservation check, and
the views against the RTL's ports. ``antenna`` has no rules in the kit,
``levels`` no hardened block and ``faults`` no entry, and the configuration
freezes nothing.

Release 1.1
===========

Release 1.1 is commit d728eeb: the refusal counters of revision 1 added to
the 1.0 layout by the ECO stage (run records, Release 1.1: refusal counters
ECO). Its figures had been recorded in runs/signoff.csv from the working
build (commit aded5f3). ``make signoff`` in a fresh clone of d728eeb with
an empty ``build/`` (a link to an empty folder) ran from 21:37 to 22:59,
82 minutes, and ended with exit status 0::

  SIGNOFF PASS grimsby_ifu: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  frozen       5 of 5 items passed, 365 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS grimsby_ifu_eco: 31 passed; not applicable: antenna, levels, faults
  4472 tables compared, 141 changed by more than 1.0 ps, largest change 11.61 ps
  4472 tables compared, 90 changed by more than 1.0 ps, largest change 17.00 ps

The run rebuilt the 1.0 layout first. Its DEF hashed to the signed-off one
(the ECO stage checks it before it starts), and the ECO's final DEF equalled
the working build's byte for byte. ``make checks`` on the 1.0 build and
``make eco-checks``, ``make eco-wrap`` and ``make eco-compare-views`` on the
ECO build all passed: both netlists proved equal to their RTL, the scan
chain reports matched and every chain shifted, the reset X checks passed on
both RTLs and netlists, no SLVT cell in either GDS, and the committed views
of each release hold every RTL port. Every figure of the ECO configuration
equalled the recording run's: setup +37.1 ps at SS, hold +9.0 ps at FF, IR
drop 1.65% on VDD and 1.50% on VSS, power 101.7 mW, 611 cells added, none
removed, resized or moved, 864 nets rerouted, mutants 29 of 30 and 20 of 20,
coverage 99.5% of lines and 99.7% of branches.

Release 2.0
===========

Release 2.0 is commit e9517b2: revision 1 laid out anew with every pin
from the pin table, the queues in span order and 1,360 spare cells (run
records, Release 2.0: planned pins and spare cells). Its figures had been
recorded in runs/signoff.csv from the working build of the same layout
(commit 03f28a8). ``make signoff`` in a fresh clone of e9517b2 with an empty
``build/`` (a link to an empty folder) ran from 03:00 to 03:40, 40 minutes,
and ended with exit status 0::

  PASS  slack        36 of 36 items passed, 493 s
  PASS  rebuilt      5 of 5 items passed, 2 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS grimsby_ifu: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS check-pins (0 s): PASS pins: 1118 pins in 14 spans stand as the pin table places them
  PASS check-spares (10 s): spare map: 6_final.def matches
  PASS scan chains: 18965 scan flops, core chains 1256 to 1257, axi chain 111, 4 synchronizer flops off; 0 problems

The final DEF equalled the working build's byte for byte, and the five
committed views equalled those just built. ``make checks`` and ``make
wrap`` passed: the netlist proved equal to the RTL, the scan chain report
matched and every chain shifted, the reset X checks passed on the RTL and
the netlist, no SLVT cell in the GDS, the routed layers and the floorplan
held, the committed views hold every RTL port, the pins stand as the table
places them and the spares as the map gives them. Every figure equalled
the recording run's: setup +31.0 ps at SS, hold +8.4 ps at FF, IR drop
1.66% on VDD and 1.52% on VSS, power 101.8 mW, mutants 29 of 30 and 20 of
20, coverage 99.5% of lines and 99.7% of branches.

Release 2.1
===========

Release 2.1 is commit 5a81522: revision 2 made in the metal layers alone on
the 2.0 routed database (run records, Release 2.1: DROPPED clear as a
metal-only change). Its figures had been recorded in runs/signoff.csv from
the working build of the same layout. ``make signoff`` in a fresh clone of
5a81522 with an empty ``build/`` (a link to an empty folder) rebuilt 2.0,
ran the metal-only stage and both sign-off configurations, and ended with
exit status 0 after 77 minutes::

  SIGNOFF PASS grimsby_ifu: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  SIGNOFF PASS grimsby_ifu_21: 30 passed; not applicable: lock, antenna, levels, faults
  PASS equiv (22 s): equiv: build/grimsby_ifu_21/6_final.v equals the RTL
  PASS scan-sim (1 s): scan shift: all 16 chains pass

Both final DEFs equalled the working builds' byte for byte (2.0 md5
9fff5d13..., 2.1 md5 5e083719...), and the six committed 2.1 views equalled
those just built. ``make checks``, ``make wrap``, ``make metal-checks`` and
``make metal-wrap`` passed. The lock check is not applicable in a clone
outside the working tree, which has no locked copy beside it; it passes in
the working tree and in CI's function sign-off runs there.

Release 3.0
===========

Release 3.0 is commit 8333995: revision 2 at 0.869 ns in the outline, pins
and spare grid of 2.0 (run records, Release 3.0: the 1.15 GHz speed grade).
Its figures had been recorded in runs/signoff.csv from a build of the same
layout in a separate checkout. ``make signoff`` in a fresh clone of 8333995
with an empty ``build/`` rebuilt the layout and its views, ran the sign-off,
the checks and both wrap runs, and ended with exit status 0 after 45 minutes
15 seconds::

  SIGNOFF PASS grimsby_ifu: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  PASS equiv (21 s): equiv: build/grimsby_ifu/6_final.v equals the RTL
  PASS scan-sim (1 s): scan shift: all 16 chains pass
  PASS check-pins (0 s): PASS pins: 1118 pins in 14 spans stand as the pin table places them
  PASS check-spares (10 s): spare map: 6_final.def matches

The final DEF equalled the recorded build's byte for byte (md5 f9f5589a...),
and the five committed 3.0 views equalled those just built; ``rebuilt``
holds the LEF, pin order and spare map to 2.0's. The figures were setup
+18.5 ps at SS, hold +5.8 ps at FF, IR drop 1.78% on VDD and 1.63% on VSS,
power 110.3 mW, mutants 29 of 30 and 19 of 20, coverage 99.5% of lines and
99.7% of branches. The lock check is not applicable in a clone outside the
working tree; it passes in the working tree.
