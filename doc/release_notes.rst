=========================
Grimsby-IFU Release Notes
=========================

A release of ``grimsby_ifu`` is a commit from which ``make signoff``, in a
fresh clone with an empty ``build/``, rebuilds the block and signs it off.
Release 3.2 mends the order of line requests in a new layout of the 1.15
GHz grade. Release 3.1 is that grade's power and area recovery, a new
base-layer implementation of revision 2 for 3.0's slot, and release 3.0 is
that grade's first implementation. Release 2.0 is the 1.05 GHz base-layer implementation, release
2.1 its first metal-only change, and releases 1.1 and 1.0 stay signed off on
their own commits.

Release 3.2
===========

Release 3.2 keeps release 3.1's grade, registers, outline, pins, macro
places, spare grid and flow, so its LEF abstract, pin order and spare map
equal 3.0's byte for byte. Fetch control chooses line requests in
round-robin order starting after the wave whose request was chosen last,
and a wave keeps its turn while the skid entry is full (Grimsby-IFU
Specification, section Line requests). In 3.1 two request-bound waves, with
the cache taking a request in one cycle of every eight, gave one wave every
request and the other none after its first. The testbench's ``fills`` run
checks that case at both phases. The layout is new, with a workload power
of 74.86 mW and a cell area of 13,338.5 um2. The README gives its targets
and results and its open items, the run records (Release 3.2: line-request
order at 1.15 GHz) the runs, and the integration notes (section Release
3.2) what an integrator sees. Release 3.1 stays what commit 722b02e builds,
with its views under ``views/3.1/``.

Release 3.1
===========

Release 3.1 keeps release 3.0's grade (``core_clk`` 0.869 ns, ``axi_clk``
1.738 ns at SS), function, outline, pins, macro places and spare grid, so
its LEF abstract, pin order and spare map equal 3.0's byte for byte. Its
memory clocks and enable-loaded register groups are clock-gated
(Grimsby-IFU Specification, sections Memory clocks, Clock gates and Release
3.1 power changes), the flow times ``scan_en`` as sign-off does, and a
stage after routing sizes cells down and takes them back to RVT. The
workload power is 74.75 mW against 110.35 mW and the cell area 13,419.2 um2
against 14,275.6 um2. Section Targets and results of 3.1 gives its targets
and results, and the run records (Release 3.1: power and area recovery at
1.15 GHz) its open items and runs, and the integration notes (section Release 3.1) what an
integrator sees. Release 3.0 stays what commit 8333995 builds, with its
views under ``views/3.0/``.

Targets and results of 3.1
--------------------------

The table is the one that the README gave for release 3.1. Release 3.1 is
commit 722b02e: ``make signoff`` in a fresh clone of it with an empty
``build/`` rebuilt the layout and its views and ended in ``SIGNOFF PASS
grimsby_ifu: 29 passed``, with every project check and both wrap runs
passing, in 118 minutes. Figures are from the whole sign-off run of that
layout (final DEF md5 0ba860e4) unless the row names another source, and
slack is from sign-off's own timer.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - source
   * - workload power
     - at most 104.8 mW (goal)
     - 74.75 mW (3.0: 110.35 mW), estimate
     - sign-off ``power``, ``goals``
   * - power outside the macros
     - at least 5% below 3.0's 41.03 mW
     - 26.66 mW, 35.0% below; macros 48.09 mW against 69.32 (estimate)
     - sign-off ``power`` split (``runs/power_table_3.1.txt``)
   * - leakage at SS
     - not above 3.0's 1.888 mW
     - 1.786 mW (1.559 mW at FF)
     - Liberty abstracts, ``views/3.1/``
   * - cell area
     - at most 14,000 um2 (goal)
     - 13,419.2 um2 (3.0: 14,275.6)
     - sign-off ``placement``, ``goals``
   * - core_clk
     - 0.869 ns (1.15 GHz) at SS, 0.63 V, 100 C
     - setup slack +8.5 ps (func), +4.65 ns (shift)
     - sign-off ``slack``
   * - axi_clk
     - 1.738 ns, divided from core_clk, edge-aligned
     - timed with core_clk
     - sign-off ``slack``
   * - hold
     - 8 ps uncertainty, both modes
     - hold slack +6.2 ps at FF in both modes
     - sign-off ``slack``
   * - flow's own timing
     - agrees with sign-off
     - routed setup +10.0 ps at SS, hold +8.4 ps at FF in both modes
     - flow gate (``make gate-route``)
   * - sizing and Vt recovery
     - setup kept at 10 ps at SS, hold unchanged
     - +10.0 ps in the flow's timer, +8.5 ps in sign-off's (open)
     - ``make recover``, sign-off ``slack``
   * - uncertainty, derates, port budgets
     - 30/55/8 ps, 5% OCV, 380/475/430/520/760 ps
     - held by the SDC
     - sign-off ``sdc``, ``constrained``, ``exceptions``
   * - clock skew, port registers
     - sign-off's 5% or 30 ps
     - core_clk port registers within 19.5 ps of their mean at SS (limit 43.5 ps)
     - sign-off ``clocks``
   * - memory clocks
     - 238 to 240 ps at SS, as 3.0
     - 243.8 to 257.0 ps, 22.9 ps ahead of the registers' mean (open)
     - ``make clock-report``
   * - hold buffers
     - fewer, port registers at most about 20 ps early
     - 2,155 (3.0: 2,616), 4 port-register chains of four (3.0: 128 of four or more)
     - ``make hold-buffers``
   * - latency, selection to queue write
     - at most 7 cycles
     - 6
     - bench ``latency``, sign-off ``goals``
   * - burst throughput
     - 8 slots a clock
     - 8,000 slots per 1,000 cycles
     - bench ``workload``, sign-off ``goals``
   * - sustained throughput
     - 6 slots a clock
     - 6,000.0 on the mixed workload; 5,999.7 on the shuffled mix (not a target)
     - bench ``workload``, sign-off ``goals``
   * - drop-in for 3.0
     - outline, pins, macro places and spare grid of 3.0
     - LEF, pin order and spare map equal 3.0's byte for byte; 68 spare groups, none used
     - sign-off ``rebuilt``, ``make check-pins``, ``make check-spares``
   * - Vt
     - no SLVT, RVT at least 30%
     - no SLVT instance or GDS cell; RVT 87.2% placed, 89.0% after the tree, 95.1% routed
     - ``make vt-all``
   * - outline
     - 192.564 x 160.92 um, goal 30,900 to 31,000 um2
     - 30,987 um2, as 3.0
     - sign-off ``goals``
   * - starting utilization
     - floorplan check 56 +/- 2%
     - 54.9% with spares (3.0: 56.9%)
     - ``make check-floorplan``
   * - static IR drop
     - 3% on VDD and VSS, 1.5 mW a macro
     - 1.25% (estimate)
     - sign-off ``ir``
   * - DRC, LVS
     - no error beyond a stock block's
     - 0 router violations, no DRC rule beyond the stock ones, LVS clean
     - sign-off ``drc``, ``lvs``, ``routing``
   * - global-route overflow
     - none before detailed routing, if the netlist allows
     - 92 tracks at the first route, 46 after repair (open)
     - route stage log
   * - coverage, mutants
     - 90%; 26 of 30 and 14 of 20
     - 99.5% of lines, 99.7% of branches; 30 of 30 and 18 of 20
     - sign-off ``coverage``, ``mutants``
   * - equivalence
     - final netlist equal to RTL
     - proved
     - sign-off ``equiv``, ``rtl``; ``make equiv``
   * - scan
     - 16 chains, axi_clk flops apart, spare flops scanned
     - 15 core chains of 1,268 or 1,269 flops, one axi_clk chain of 111, all shift
     - ``make scan-sim``
   * - CI time
     - aim of 30 minutes
     - 30 min 58 s for commit 184ce47, 22 steps passed, 58 s over the aim (open) (run records, CI time)
     - ``.ci/run``

Release 3.0
===========

Release 3.0 is commit 8333995, signed off by ``make signoff`` in a fresh
clone (run records, Release sign-off). It runs revision 2 at ``core_clk`` 0.869 ns (1.15 GHz) and
``axi_clk`` 1.738 ns at SS, in the outline, pins, macro places and spare
grid of release 2.0, so its LEF abstract, pin order and spare map equal
2.0's byte for byte. Release 2.1's two patches are merged into ``rtl/`` and
``tb/``, and the RTL is changed for timing with every cycle of Ports and
Registers kept (Grimsby-IFU Specification, section Release 3.0 timing
changes). The 2.1 metal-only route (its patches, start hash, configuration,
stage and view comparison) has left make and CI, and releases 2.0 and 2.1
stay what commit 5a81522 builds, with their views under ``views/2.0/`` and
``views/2.1/`` and their records in ``runs/``. Section Targets and results
of 3.0 gives the targets and results, run records, Release 3.0: the 1.15 GHz speed grade, the runs,
and the integration notes, section Release 3.0, what an integrator sees.

Targets and results of 3.0
--------------------------

The table is the one that the README gave for release 3.0. Release 3.0 is
commit 8333995: ``make signoff`` in a fresh clone of it with an empty
``build/`` rebuilt the layout and its views and ended in ``SIGNOFF PASS
grimsby_ifu: 29 passed``, with every project check and both wrap runs
passing, in 45 minutes. Figures are from that run's layout (final DEF md5
f9f5589a) unless the row names another source, and slack is from
sign-off's own timer.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - source
   * - core_clk
     - 0.869 ns (1.15 GHz) at SS, 0.63 V, 100 C
     - setup slack +18.5 ps (func), +4.69 ns (shift)
     - sign-off ``slack``
   * - axi_clk
     - 1.738 ns, divided from core_clk, edge-aligned
     - timed with core_clk, minimum period 567 ps at SS
     - sign-off ``slack``, Liberty abstract
   * - hold
     - 8 ps uncertainty, both modes
     - hold slack +5.8 ps at FF in both modes
     - sign-off ``slack``
   * - uncertainty, derates, port budgets
     - 30/55/8 ps, 5% OCV, 380/475/430/520/760 ps
     - held by the SDC
     - sign-off ``sdc``, ``constrained``, ``exceptions``
   * - clock skew, port registers
     - sign-off's 5% or 30 ps
     - core_clk port registers within 20.3 ps of their mean at SS (limit 43.5 ps)
     - sign-off ``clocks``
   * - latency, selection to queue write
     - at most 7 cycles
     - 6
     - bench ``latency``, sign-off ``goals``
   * - burst throughput
     - 8 slots a clock
     - 8,000 slots per 1,000 cycles
     - bench ``workload``, sign-off ``goals``
   * - sustained throughput
     - 6 slots a clock
     - 6,000.0 on the mixed workload; 5,999.7 on the shuffled mix (not a target)
     - bench ``workload``, sign-off ``goals``
   * - drop-in for 2.0
     - outline, pins, macro places and spare grid of 2.0
     - LEF, pin order and spare map equal 2.0's byte for byte; 68 spare groups, none used
     - sign-off ``rebuilt``, ``make check-pins``, ``make check-spares``
   * - Vt
     - no SLVT, RVT at least 30%
     - no SLVT instance or GDS cell; RVT 81.0% placed, 82.7% after the tree, 81.3% routed
     - ``make vt-all``
   * - outline
     - 192.564 x 160.92 um, goal 30,900 to 31,000 um2
     - 30,987 um2, as 2.0
     - sign-off ``goals``
   * - starting utilization
     - floorplan check 56 +/- 2%
     - 56.3% without spares, 56.9% with them
     - ``make check-floorplan``
   * - static IR drop
     - 3% on VDD and VSS, 1.5 mW a macro
     - 1.78% on VDD, 1.63% on VSS (estimate)
     - sign-off ``ir``
   * - DRC, LVS
     - no error beyond a stock block's
     - 0 router violations, no DRC rule beyond the stock ones, LVS clean
     - sign-off ``drc``, ``lvs``, ``routing``
   * - coverage, mutants
     - 90%; 26 of 30 and 14 of 20
     - 99.5% of lines, 99.7% of branches; 29 of 30 and 19 of 20
     - sign-off ``coverage``, ``mutants``
   * - equivalence
     - final netlist equal to RTL
     - proved
     - sign-off ``equiv``, ``rtl``; ``make equiv``
   * - scan
     - 16 chains, axi_clk flops apart, spare flops scanned
     - 15 core chains of 1,268 or 1,269 flops, one axi_clk chain of 111, all shift
     - ``make scan-sim``
   * - power
     - not a target
     - 110.3 mW on the workload at 0.869 ns (101.8 mW for 2.0 at 0.952 ns); leakage 1.888 mW at SS (estimates)
     - sign-off ``power``, Liberty abstract
   * - CI time
     - aim of 30 minutes
     - 22 min 29 s for commit 0968a82, 21 steps passed (run records, CI time)
     - ``.ci/run``

Release 2.1
===========

Release 2.1 is revision 2 of the registers: a write to DROPPED, whatever its
data and strobes, clears the count, and INFO reads 0x02062011 (Ports and
Registers, section Registers). It is made in the metal layers alone on the
routed database of release 2.0, with 76 of its 1,360 spare cells, so the
base layers, the pins, the clock tree and the upper power grid are 2.0's
and the masks M1 to M7 and V1 to V6 change (run records, Release 2.1:
DROPPED clear as a metal-only change). The RTL and bench changes are
patches in ``eco/``, and ``rtl/`` and ``tb/`` stay revision 1. The
integration notes, section Release 2.1, give what an integrator sees. Commit
5a81522 builds it and its sign-off.

Targets and results of 2.1
--------------------------

The table is the one that the README gave for release 2.1. Release 2.1 is
commit 5a81522: ``make signoff`` in a fresh clone of it with an empty
``build/`` rebuilt 2.0 and 2.1 and ended in ``SIGNOFF PASS grimsby_ifu: 29
passed`` and ``SIGNOFF PASS grimsby_ifu_21: 30 passed``, with every project
check and both wrap runs passing, in 77 minutes. Figures are from the 2.1
sign-off runs of commit 772a9cf's layout unless the row names another
source, and slack is from sign-off's own timer.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - source
   * - core_clk
     - 0.952 ns (1.05 GHz) at SS, 0.63 V, 100 C
     - setup slack +31.0 ps (func), +4.70 ns (shift); the change's own endpoints +92.8 ps
     - sign-off ``slack``, ``make metal-endpoints``
   * - hold
     - 8 ps uncertainty, both modes
     - hold slack +8.6 ps at FF in both modes
     - sign-off ``slack``
   * - uncertainty, derates, port budgets
     - 30/55/8 ps, 5% OCV, 380/475/430/520/760 ps
     - held by the SDC
     - sign-off ``sdc``, ``constrained``, ``exceptions``
   * - clock skew, port registers
     - sign-off's 5% or 30 ps
     - core_clk port registers within 15.5 ps of their mean at SS (limit 47.6 ps)
     - sign-off ``clocks``
   * - metal-only change
     - no cell added, removed, resized or moved; base layers, pins, pin order, outline, clock tree and V7 to V9 as 2.0
     - 0, 0, 0, 0; every frozen item unchanged; 135 nets rerouted (goal at most 139); masks M1 to M7 and V1 to V6
     - sign-off ``frozen``, ``goals``, ``make metal-rerouted``
   * - latency, selection to queue write
     - at most 7 cycles
     - 6
     - bench ``latency``, sign-off ``goals``
   * - burst throughput
     - 8 slots a clock
     - 8,000 slots per 1,000 cycles
     - bench ``workload``, sign-off ``goals``
   * - sustained throughput
     - 6 slots a clock
     - 6,000.0 on the mixed workload; 5,999.7 on the shuffled mix (not a target)
     - bench ``workload``, sign-off ``goals``
   * - pins
     - every pin from the pin table
     - pin order and LEF equal to 2.0's byte for byte
     - ``make check-pins``, sign-off ``frozen``
   * - spare cells
     - about 1.5% of placed instances, every point within 20 um of a group
     - 1,360 in 68 groups; 76 in use by revision 2
     - ``views/2.1/grimsby_ifu_spares_used.txt``
   * - Vt
     - no SLVT, RVT at least 30%
     - no SLVT instance or GDS cell; RVT 82.3% routed
     - ``make metal-checks``
   * - outline
     - frozen at 192.564 x 160.92 um, goal 30,900 to 31,000 um2
     - 30,987 um2, as 2.0
     - sign-off ``goals``, ``frozen``
   * - static IR drop
     - 3% on VDD and VSS, 1.5 mW a macro
     - 1.66% on VDD, 1.52% on VSS
     - sign-off ``ir``
   * - DRC, LVS, antennas
     - no error beyond a stock block's
     - 0 router violations, no DRC rule beyond the stock ones, LVS clean
     - sign-off ``drc``, ``lvs``, ``routing``
   * - coverage, mutants
     - 90%; 26 of 30 and 14 of 20
     - 99.5% of lines, 99.7% of branches; 29 of 30 and 20 of 20 on revision 2
     - sign-off ``coverage``, ``mutants``
   * - equivalence
     - final netlist equal to RTL
     - proved against the revised RTL
     - sign-off ``equiv``, ``rtl``; ``make metal-equiv``
   * - scan
     - 16 chains, axi_clk flops apart, spare flops scanned
     - chains and their lengths as 2.0 (15 core chains of 1,256 or 1,257, one axi_clk chain of 111), all shift
     - ``make metal-checks``
   * - power
     - not a target
     - 101.8 mW on the workload at 0.952 ns, 65.0 mW of it in the macros (estimate)
     - sign-off ``power``
   * - CI time
     - aim of 30 minutes
     - 24 min 9 s for commit 772a9cf (run records, CI time)
     - ``.ci/run``

Release 2.0
===========

Release 2.0 is a new base-layer implementation of revision 1 in the same
outline, for the next tape-out. Revision 1 (the refusal counters of 1.1) is
now the source in ``rtl/`` and ``tb/``, synthesized with the rest of the
design, and the 1.1 ECO route has left make and CI. Every pin is placed by
the floorplan from the pin table (Ports and Registers, section Pin table),
in spans with buses in ascending bit order. The six queues stand west to
east under their spans, their output registers held in regions along them
and their other registers seeded in columns above. 1,360 spare cells in 68
groups (inverters, buffers, NAND2, NOR2, AOI22, OAI22, XOR2, AO22 for the
missing MUX2, two scan flops, a clock gate and a tie-low cell, all RVT)
stand FIXED on a grid from the floorplan on. The spare flops are on the
``core_clk`` chains, and every stage compares the spares with the spare map
and stops on a difference. The hold repair keeps its buffers off shared
fan-outs. Run records, Release 2.0: planned pins and spare cells, gives the
runs, the failed attempts and the figures against 1.1, and the pictures are
`runs/floorplan_2.0.png <../runs/floorplan_2.0.png>`_,
`runs/place_2.0.png <../runs/place_2.0.png>`_ and
`runs/layout_2.0.png <../runs/layout_2.0.png>`_.

The 2.0 views (LEF, Liberty at SS and FF, pin order, spare map) are
committed under ``views/2.0/`` (``make views update-views``) and checked by
sign-off's ``rebuilt``. Grimsby-IFU Integration, section Release 2.0, gives
what changes for the integrator. The timing ECO stage (``make eco``) runs in
CI on a damaged copy of the 2.0 routed layout. The metal-only stage comes
with the first metal-only change.

Sign-off of 2.0
---------------

Release 2.0 (commit e9517b2) is the layout of revision 1 with every pin
placed from the pin table and spare cells on a grid, and it is signed off.
``make signoff`` in a fresh clone of it with an empty ``build/`` rebuilt the
layout (its DEF equal byte for byte to the working build's) and ended in
``SIGNOFF PASS grimsby_ifu: 30 passed``, ``record`` and ``rebuilt`` among
them, with ``make checks`` and the wrap run passing, in 40 minutes (Run
records, Release sign-off, section Release 2.0). What is signed off is the
block ``grimsby_ifu`` of revision 1 as that command builds it, in the
``func`` and ``shift`` modes, against the specification's limits. Up to the
start of release 2.1, the later commits change only records and documents.

``signoff/pending`` lists one row of the project's own, for CI's placement
gate: the flow's estimate after placement reads -4.41 ps at SS, which the
clock tree stage closes (Run records, Release 2.0, section Placement gate).

Releases 1.1 (commit d728eeb) and 1.0 (commit d1a1662) stay signed off, and
their commits still build them. Their sections, records and committed views
stay.

Open at release 2.0, and written down where they belong:

* The all-or-none accept holds a refused bundle at its port, so a mix whose
  waves name other queue sets from wave to wave loses a few slots in 10,000
  cycles (5,999.7 per 1,000 on the shuffled mix). The specification claims
  six slots a clock for the mixed workload only (review table R24, R27).
  The refusal counters let software see these refusals on real traffic.
* The macros' timing and power views are typical-only, so every path
  through them and the power and IR figures are estimates.
* The fill-error reset mutant survives, since no port can observe it
  (Verification, Mutants).
* The first cycle in which a newly written queue threshold governs is not
  visible at the ports and is not tested (review table R30).
* The bench counts refusals exactly only from a reset or a drain and for
  probe bundles, and as a range in traffic. The counters' wrap is tested
  outside the sign-off bench (``make wrap``), and a SNAPSHOT write in
  progress at an AXI reset is not tested (Verification, Revision 1 bench;
  review table R33).
* The planned pins and the queue order leave 65 tracks of overflow on 64
  gcell edges after global routing, against 6 in 1.0. They lie over the
  steering logic above the queues and over the fetch control between the
  two fetch-buffer groups. Detailed routing closes them with no violation
  (Run records, Release 2.0).
* Most Liberty arcs moved against 1.1, the queue data outputs' clock to
  output by up to 85 ps at SS (Grimsby-IFU Integration, section Release
  2.0).
* The flow's placement estimate misses setup by 4.41 ps, listed in
  ``signoff/pending``. Aiming the placement repair past zero cost 7.1 ps of
  sign-off hold at FF on the routed layout.
* The tie nets of the spare groups are dont_touch, since repair otherwise
  splits them. No spare cell is.
* The worst setup paths run from the decode stage's wave register into the
  literal store's in-use flags, and the worst hold paths are the AXI write
  data (Run records, Worst paths). No flat chip timing with the block has
  been run.

Targets and results of 2.0
--------------------------

Figures are of release 2.0, from its release sign-off (``make signoff`` in
a fresh clone of commit e9517b2), unless the row names another source.
Slack is from sign-off's own timer.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - source
   * - core_clk
     - 0.952 ns (1.05 GHz) at SS, 0.63 V, 100 C
     - setup slack +31.0 ps (func), +4.70 ns (shift)
     - sign-off ``slack``
   * - hold
     - 8 ps uncertainty, both modes
     - hold slack +8.4 ps at FF in both modes
     - sign-off ``slack``
   * - uncertainty, derates, port budgets
     - 30/55/8 ps, 5% OCV, 380/475/430/520/760 ps
     - held by the SDC
     - sign-off ``sdc``, ``constrained``, ``exceptions``
   * - clock skew, port registers
     - sign-off's 5% or 30 ps
     - core_clk port registers within 12.2 ps of their mean at SS (limit 47.6 ps)
     - sign-off ``clocks``, ``make clock-report``
   * - latency, selection to queue write
     - at most 7 cycles
     - 6
     - bench ``latency``, sign-off ``goals``
   * - burst throughput
     - 8 slots a clock
     - 8,000 slots per 1,000 cycles
     - bench ``workload``, sign-off ``goals``
   * - sustained throughput
     - 6 slots a clock
     - 6,000.0 on the mixed workload; 5,999.7 on the shuffled mix (not a target)
     - bench ``workload``, sign-off ``goals``
   * - pins
     - every pin from the pin table
     - 1,118 pins in 14 spans as the table places them
     - ``make check-pins``
   * - spare cells
     - about 1.5% of placed instances, every point within 20 um of a group
     - 1,360 in 68 groups, 1.6% of 84,920 placed cells; farthest point 15.0 um from a group
     - floorplan log, ``make check-spares``
   * - Vt
     - no SLVT, RVT at least 30%
     - no SLVT instance or GDS cell; RVT 82.3% routed
     - ``make vt-all``
   * - outline
     - frozen at 192.564 x 160.92 um, goal 30,900 to 31,000 um2
     - 30,987 um2; 56.3% utilization at the floorplan with the spares (55.7% without)
     - sign-off ``goals``, ``make check-floorplan``
   * - static IR drop
     - 3% on VDD and VSS, 1.5 mW a macro
     - 1.66% on VDD, 1.52% on VSS
     - sign-off ``ir``
   * - DRC, LVS, antennas
     - no error beyond a stock block's
     - 0 router violations, no DRC rule beyond the stock ones, LVS clean
     - sign-off ``drc``, ``lvs``, ``routing``
   * - coverage, mutants
     - 90%; 26 of 30 and 14 of 20
     - 99.5% of lines, 99.7% of branches; 29 of 30 and 20 of 20
     - sign-off ``coverage``, ``mutants``
   * - equivalence
     - final netlist equal to RTL
     - proved
     - sign-off ``equiv``, ``rtl``; ``make equiv``
   * - scan
     - 16 chains, axi_clk flops apart, spare flops scanned
     - 15 core chains of 1,256 or 1,257 flops with the 136 spare flops, one axi_clk chain of 111, all shift
     - ``make scan-chains scan-sim``
   * - power
     - not a target
     - 101.8 mW on the workload at 0.952 ns, 65.0 mW of it in the macros (estimate)
     - sign-off ``power``
   * - CI time
     - aim of 30 minutes
     - 18 min 10 s for commit e9517b2 (run records, CI time)
     - ``.ci/run``

Release 1.1
===========

Release 1.1 is commit d728eeb. It adds revision 1 of the control registers:
two 32-bit counters of the cycles in which each port's bundle is refused in
S4, their snapshot copies SNAP_REFUSED0 and SNAP_REFUSED1, and the revision
in INFO[31:24] (Ports and Registers, section Registers). The change is a
functional ECO on the routed database of release 1.0. In that commit the
RTL and testbench changes are the patches in ``eco/``, which make applies to
a copy under ``build/grimsby_ifu_eco/src``, and the ECO stage
(``make eco-layout``, ``flow/lib/eco_function.tcl`` and
``flow/grimsby_ifu/eco_function.tcl``) synthesizes the patch, splices it
into the 1.0 database at cut points found by query, places the new cells in
free sites with every 1.0 cell locked, gives the new registers leaf buffers
of their own and puts them on the scan chains, repairs, routes incrementally
and fills. The 1.0 finish, GDS and view rules then run on the result
(``make eco-final eco-views``). The record is Run records, Release 1.1:
refusal counters ECO, and
`runs/eco_cells_1.1.png <../runs/eco_cells_1.1.png>`_ shows where the
ECO's cells stand.

The release sign-off is ``make signoff`` in a fresh clone of commit d728eeb
with an empty ``build/``, 82 minutes on this machine. It rebuilt the 1.0
layout, whose DEF was the signed-off one byte for byte, and the ECO, whose
routed DEF equalled the working build's, and passed both configurations and
every check. What is signed off is the block ``grimsby_ifu`` of revision 1
as that command builds it, in the ``func`` and ``shift`` modes, against the
specification's limits and the ECO's own goals. The 1.1 views are committed
under ``views/1.1/`` (``make eco-update-views``), and Grimsby-IFU
Integration, section Release 1.1, gives what changes for the integrator.

Targets and results of 1.1
--------------------------

Figures are from the release sign-off of 1.1: ``make signoff`` in a fresh
clone of commit d728eeb, unless the row names another source.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - source
   * - core_clk
     - 0.952 ns (1.05 GHz) at SS, 0.63 V, 100 C
     - setup slack +37.1 ps (func), +4.70 ns (shift)
     - sign-off ``slack``
   * - hold
     - 8 ps uncertainty, both modes
     - hold slack +9.0 ps at FF in both modes
     - sign-off ``slack``
   * - uncertainty, derates, port budgets
     - 30/55/8 ps, 5% OCV, 380/475/430/520/760 ps
     - held by the SDC
     - sign-off ``sdc``, ``constrained``, ``exceptions``
   * - clock skew, port registers
     - sign-off's 5% or 30 ps
     - core_clk port registers within 12.2 ps of their mean at SS (limit 47.6 ps)
     - sign-off ``clocks``
   * - latency, selection to queue write
     - at most 7 cycles
     - 6
     - bench ``latency``, sign-off ``goals``
   * - burst throughput
     - 8 slots a clock
     - 8,000 slots per 1,000 cycles
     - bench ``workload``, sign-off ``goals``
   * - sustained throughput
     - 6 slots a clock
     - 6,000.0 on the mixed workload; 5,999.7 on the shuffled mix (not a target)
     - bench ``workload``, sign-off ``goals``
   * - Vt
     - no SLVT, RVT at least 30%
     - no SLVT instance or GDS cell; RVT 80.7% routed
     - ``make eco-checks``
   * - outline, ports, pins, pin order
     - those of 1.0
     - unchanged; LEF and pin order equal 1.0's byte for byte
     - sign-off ``frozen``, ``make eco-compare-views``
   * - placement of the 1.0 cells
     - none moved
     - 0 moved, 0 removed, 0 resized
     - sign-off ``frozen``, ``goals``
   * - cells added
     - at most 2,000 (the ECO's goal)
     - 611
     - sign-off ``frozen``, ``goals``
   * - nets rerouted
     - at most 1,000 (the ECO's goal)
     - 864
     - sign-off ``frozen``, ``goals``
   * - static IR drop
     - 3% on VDD and VSS, 1.5 mW a macro
     - 1.65% on VDD, 1.50% on VSS
     - sign-off ``ir``
   * - DRC, LVS, antennas
     - no error beyond a stock block's
     - 0 router violations, no DRC rule beyond the stock ones, LVS clean
     - sign-off ``drc``, ``lvs``, ``routing``
   * - coverage, mutants
     - 90%; 26 of 30 and 14 of 20
     - 99.5% of lines, 99.7% of branches; 29 of 30 and 20 of 20 on the revised RTL
     - sign-off ``coverage``, ``mutants``
   * - equivalence
     - ECO netlist equal to the revised RTL, 1.0 netlist to 1.0 RTL
     - proved
     - sign-off ``equiv``, ``rtl``; ``make eco-netlist-equiv``, ``make equiv``
   * - scan
     - 16 chains, axi_clk flops apart
     - 15 core chains of 1,247 or 1,248 flops, one axi_clk chain of 111, all shift
     - ``make eco-checks``
   * - CI time
     - aim of 30 minutes
     - 16 min 3 s with the ECO steps (run records, CI time)
     - ``.ci/run``
   * - power
     - not a target
     - 101.7 mW on the workload at 0.952 ns, 65 mW of it in the macros (estimate)
     - sign-off ``power``

Release 1.0
===========

Release 1.0 is commit d1a1662. It holds the RTL frozen at ec7a9db with
``QUEUE_DEPTH`` 17, the flow, constraints and sign-off configuration from
which ``make`` builds the signed-off layout, and the committed views. The
release sign-off is ``make signoff`` in a fresh clone of that commit with an
empty ``build/``: ``SIGNOFF PASS grimsby_ifu: 30 passed`` in 65 minutes,
with ``make checks`` passing (Run records, Release sign-off). What is signed
off is the block ``grimsby_ifu`` as that command builds it, in the ``func``
and ``shift`` modes, against the specification's limits.

``make views`` builds the hand-off views from the routed database under
``build/grimsby_ifu/views/``: the ODB, DEF and merged GDS, the netlist with
and without the physical cells, SPEF at the slow and fast extraction
corners, the func and shift SDC as the timer holds them, the LEF abstract,
the Liberty abstracts at SS and FF in func, the pin order and the Vt mix of
every stage. The LEF, both Liberty abstracts and the pin order are committed
under ``views/`` (by that commit's ``make update-views``), and the
sign-off's ``rebuilt`` check found them equal to those just built.
``make check-views`` reads each committed view and finds every RTL port
with its direction in it. Grimsby-IFU Integration is the integrator's
reference. The ECO stage (``make eco``) is a scripted stage on the routed
database, shown on a damaged copy of this layout (Run records, ECO stage on
a damaged copy).

Open at release 1.0: the head-of-port blocking on mixes with changing queue
sets, the typical-only macro views, the unobservable fill-error mutant, the
untested first cycle of a new queue threshold and the lack of flat chip
timing.

Targets and results of 1.0
--------------------------

Figures are from the release sign-off of 1.0: ``make signoff`` in a fresh
clone of commit d1a1662 with an empty ``build/`` (Run records, Release
sign-off), unless the row names another source. Slack is from sign-off's
own timer.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - source
   * - core_clk
     - 0.952 ns (1.05 GHz) at SS, 0.63 V, 100 C
     - setup slack +34.5 ps (func), +4.70 ns (shift)
     - sign-off ``slack``
   * - hold
     - 8 ps uncertainty, both modes
     - hold slack +9.0 ps at FF in both modes
     - sign-off ``slack``
   * - uncertainty, derates, port budgets
     - 30/55/8 ps, 5% OCV, 380/475/430/520/760 ps
     - held by the SDC
     - sign-off ``sdc``, ``constrained``, ``exceptions``
   * - clock skew, port registers
     - sign-off's 5% or 30 ps
     - core_clk port registers within 12.4 ps of their mean at SS (limit 47.6 ps)
     - sign-off ``clocks``
   * - latency, selection to queue write
     - at most 7 cycles
     - 6
     - bench ``latency``, sign-off ``goals``
   * - burst throughput
     - 8 slots a clock
     - 8,000 slots per 1,000 cycles
     - bench ``workload``, sign-off ``goals``
   * - sustained throughput
     - 6 slots a clock
     - 6,000.0 slots per 1,000 cycles on the mixed workload over 10,000 cycles; 5,999.2 on the shuffled mix (not a target)
     - bench ``workload``, sign-off ``goals``
   * - queue depth
     - 8 to 30, planned 24
     - 17 (run records, Setting QUEUE_DEPTH)
     - synthesis and placement survey
   * - queue ride-out
     - half the depth
     - 8 cycles of stall ridden out
     - bench ``full``, ``workload``
   * - Vt
     - no SLVT, RVT at least 30%
     - no SLVT instance or GDS cell; RVT 80.7% routed
     - ``make vt-all``
   * - outline
     - frozen at 192.564 x 160.92 um, goal 30,900 to 31,000 um2
     - 30,987 um2; 55.6% utilization at the floorplan against the 56% start, 60% routed
     - sign-off ``goals``, ``make check-floorplan``
   * - static IR drop
     - 3% on VDD and VSS, 1.5 mW a macro
     - 1.65% on VDD, 1.50% on VSS
     - sign-off ``ir``
   * - layers
     - signals M1 to M7, one in three M7 tracks reserved
     - met; 1,003 of 3,009 M7 tracks blocked
     - ``make check-routed``, sign-off ``routing``
   * - instances
     - about 85,000 as placed
     - 84,844 cells and 12 macros at placement; 88,180 routed (run records, Growth after placement)
     - ``make growth-report``
   * - DRC, LVS, antennas
     - no error beyond a stock block's
     - 0 router violations, no DRC rule beyond the stock ones, LVS clean
     - sign-off ``drc``, ``lvs``, ``routing``
   * - coverage, mutants
     - 90%; 26 of 30 and 14 of 20
     - 99.5% of lines, 99.7% of branches; 29 of 30 and 20 of 20
     - sign-off ``coverage``, ``mutants``
   * - equivalence
     - final netlist equal to RTL
     - proved
     - sign-off ``equiv``, ``rtl``; ``make equiv``
   * - scan
     - 16 chains, axi_clk flops apart
     - 15 core chains of 1,239 or 1,240 flops, one axi_clk chain of 111, all shift
     - ``make scan-chains scan-sim``
   * - CI time
     - aim of 30 minutes
     - 15 min 13 s (run records, CI time)
     - ``.ci/run``
   * - power
     - not a target
     - 101.6 mW on the workload at 0.952 ns, 65 mW of it in the macros (estimate)
     - sign-off ``power``
