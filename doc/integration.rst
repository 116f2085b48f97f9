=======================
Grimsby-IFU Integration
=======================

``grimsby_ifu`` is handed to chip integration as a hard block. It is the
bundle fetch and slot-steering unit of one shader core, closed flat on ASAP7
with RVT and LVT cells only at 1.05 GHz (``core_clk`` period 0.952 ns) at the
SS corner, and from release 3.0 at 1.15 GHz (0.869 ns), which section Release
3.0 describes. The routed block holds 88,180 standard cells and 12 SRAM macros.
Its ports and their protocols are specified in Ports and Registers, and its
function in Grimsby-IFU Specification.

The block is signed off. ``make signoff`` in a fresh clone of release 1.0
(commit d1a1662) ended in ``SIGNOFF PASS`` with 30 checks passed (Run
records, Release sign-off). Every figure below comes
from the whole sign-off runs on the layout that the flow builds from commit
c8b51b6 and every later commit up to the release, which is the same layout
byte for byte, unless its table or sentence names one of the project's own
reports, and those reports were run on the same layout. Power and IR drop
come from the run with ``--record`` at commit 5c54d23, and the release run
gave the same figures. ``make views`` writes the hand-off views from the routed database,
among them the LEF and Liberty abstracts and the pin order. Release 1.1 adds
two refusal counters to this layout by a functional ECO, and section
Release 1.1 gives what changes for the integrator.


Outline and layers
==================

The die is a rectangle of 192.564 um by 160.92 um (30,987 um2) with its
origin at the lower-left corner, in orientation R0. The core sits 1.08 um
inside every edge (190.404 um by 158.76 um). Signals route on M1 to M7. M8 and
M9 carry the block's supply grid only, and its supply pins are on M9. The top
may route over the outline on the reserved M7 tracks only (see Reserved M7
tracks), and its own supply grid lands on the M9 pins (see Supply).

The 12 macros stand inside the outline against the core's edges, four
``fakeram7_128x64`` in each north corner and two ``fakeregfile_128x64`` at
each end of the middle band. Their placement is given in Grimsby-IFU
Specification, section Floorplan.


Pins
====

Every signal pin is a rectangle on M4 (west and east edges) or M5 (north and
south edges) that reaches 0.084 um into the outline from the die edge and is
0.024 um wide. Pins stand on the routing tracks of their layer (0.048 um
pitch) and at least four tracks (0.192 um) apart. The table below was read
from the routed layout's DEF.

.. list-table::
   :header-rows: 1
   :widths: 10 42 8 8 32

   * - edge
     - interfaces
     - pins
     - layer
     - span along the edge
   * - north
     - ``ic_req_`` (56), ``ic_fill_`` (313)
     - 369
     - M5
     - x 48.732 to 143.964 um
   * - south
     - ``lit0_``
     - 78
     - M5
     - x 5.340 to 20.124 um
   * - south
     - ``q_*``, six queues of 66
     - 396
     - M5
     - x 48.156 to 144.348 um
   * - south
     - ``lit1_``
     - 78
     - M5
     - x 170.460 to 186.396 um
   * - east
     - ``redir_``
     - 54
     - M4
     - y 102.108 to 113.052 um
   * - west
     - ``s_axi_``
     - 106
     - M4
     - y 11.100 to 31.260 um
   * - west
     - clocks, resets, ``scan_en``, ``scan_in``, ``scan_out``
     - 37
     - M4
     - y 102.108 to 113.244 um

The pin placer chose the order of the pins within each edge's span, so the
bits of one bus are not in index order and the six queues' pins interleave.
The top must take every pin's position from the pin order view in
``views/``, which ``make views`` writes from the routed database with each
pin's edge, layer, position and order along its edge.

========================  ========  =====  ==================
pin                       edge      layer  centre
========================  ========  =====  ==================
``axi_clk``               west      M4     y 102.108 um
``axi_rst_n``             west      M4     y 102.300 um
``core_rst_n``            west      M4     y 102.492 um
``core_clk``              west      M4     y 105.948 um
========================  ========  =====  ==================


Reserved M7 tracks
==================

M7 runs vertically on a 0.064 um pitch, with its tracks at x = 0.016 um +
0.064 um * n from the die's west edge (3,009 tracks over the outline). One
track in three belongs to the core's writeback buses. These are the tracks of
phase 0, at x = 0.016 um + 0.192 um * k for k from 0 to 1,002 (1,003
tracks). Each is blocked over the full height of the die by an obstruction
of the M7 wire width (0.032 um), and the block has no wire, pin or via
enclosure on any of them. ``make check-routed`` confirms this on the
routed layout (1,003 of 3,009 tracks blocked, 48,224 M7 shapes checked).

The top may route on these tracks at the minimum M7 width of 0.032 um, from
the north edge to the south edge. A wider wire would break the spacing to
the block's own wires on the neighbouring tracks, 0.064 um away. The top's
wires on these tracks must have no via inside the outline, because a V6 would
land on the block's M6 wiring and a V7 on its M8 straps. The block keeps the
other two tracks of every three, and its M5 to M8 via stacks stand on them.


Supply
======

The block's supply pins are its M9 straps. M8 joins them to the lower grid,
and M8 has no pin.

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 8 24 24 16

   * - layer
     - direction
     - width
     - pitch
     - VDD centres
     - VSS centres
     - extent
   * - M9
     - vertical
     - 1.6
     - 10.8
     - x = 8.48 + 10.8 k, k from 0 to 16 (17 straps)
     - x = 3.08 + 10.8 k, k from 0 to 17 (18 straps)
     - y 1.071 to 159.849
   * - M8
     - horizontal
     - 1.0
     - 5.4
     - y = 5.143 + 5.4 k, k from 0 to 28 (29 straps)
     - y = 2.443 + 5.4 k, k from 0 to 29 (30 straps)
     - x 2.164 to 190.636

Widths, pitches and positions are in um, read from the routed layout's DEF,
and the pitch is that of one net. The top's grid must join every one of the
35 M9 straps. Below M8 the grid has M5 and M6 straps and M1 and M2 rails, as
described in Grimsby-IFU Specification, section Floorplan.

Static IR drop
--------------

The sign-off computed the static drop at the typical corner (0.7 V) at the
workload's power of 101.6 mW, about 145 mA on each net, with the
specification's 1.5 mW allowed for each macro. It held every M9 strap at the
ideal supply over its whole length.

=====  ================  =====================  ================
net    block's drop      share of the 3% limit  left for the top
=====  ================  =====================  ================
VDD    1.65% (11.5 mV)   55%                    1.35% (9.5 mV)
VSS    1.50% (10.5 mV)   50%                    1.50% (10.5 mV)
=====  ================  =====================  ================

The specification's limit of 3% holds for the chip, and the drops of the
levels add. The top's grid must therefore deliver the block's current to the
worst point of every M9 strap within the drop left in the table. The worst
point inside the block is the supply pin of the east literal store's upper
macro (``u_literal_store1.u_macro1.u_macro``). Both drops rest on macro power
that is an estimate.


Clocks
======

Both clocks enter on the west edge. ``axi_clk`` is ``core_clk`` divided by two
in the core's clock controller, outside the block, and must reach its pin
with every rising edge on a rising edge of ``core_clk`` at the ``core_clk``
pin. The block times the paths between the two clocks as synchronous, with no
synchronizer, so any skew between the two pins comes out of their slack.

============  ===========  ============  =================  ================
clock         func period  shift period  setup uncertainty  hold uncertainty
============  ===========  ============  =================  ================
``core_clk``  0.952 ns     10 ns         30 ps              8 ps
``axi_clk``   1.904 ns     10 ns         55 ps              8 ps
============  ===========  ============  =================  ================

Insertion delay
---------------

Each clock pin drives its own tree, and the two share no cell. The
``axi_clk`` root was padded with five buffers towards ``core_clk``'s mean
insertion at the fast corner. After routing the mean arrival at the
``axi_clk`` registers is 2.6 ps later than at the ``core_clk`` registers at
FF and 13.3 ps later at SS. The port budgets count from the mean clock
arrival at the block's registers, so a top register that talks to a port is
balanced when its clock arrives that much after the block's pin. The macros
are clocked from the register tree and talk only to registers inside the
block.

.. list-table::
   :header-rows: 1
   :widths: 34 18 10 19 19

   * - pins
     - source
     - count
     - SS mean (range)
     - FF mean (range)
   * - ``core_clk`` registers
     - sign-off
     - 18,590
     - 275.1 (263.3 to 287.5)
     - 167.2 (157.4 to 177.5)
   * - ``core_clk`` port registers
     - clock report
     - 1,170
     - 275.5 (265.0 to 287.4)
     - 167.4 (158.9 to 176.9)
   * - ``core_clk`` macro clock pins
     - clock report
     - 16
     - 280.8 (274.3 to 283.3)
     - 172.3 (169.4 to 175.0)
   * - ``axi_clk`` registers
     - sign-off
     - 113
     - 288.4 (287.0 to 288.9)
     - 169.8 (169.0 to 170.3)
   * - ``axi_clk`` port registers
     - clock report
     - 110
     - 288.2 (286.7 to 288.7)
     - 169.5 (168.6 to 170.0)

Times are in ps from the clock pin. The clock report (``make clock-report``)
takes each pin's arrival midway between its early and late arrival, and
counts as port registers those on a path from or to a port.

The spread of ``core_clk`` arrivals over all registers is 24.2 ps at SS and
20.2 ps at FF, and ``axi_clk``'s is 1.9 ps. The port registers of
``core_clk`` lie within 12.4 ps of the mean at SS and 10.3 ps at FF, against
the sign-off's limit of 47.6 ps. The worst clock-pin slew is 29.3 ps at the
typical corner.

Skew between the clock pins
---------------------------

The sign-off timed both clock pins as rising together. ``make
crossing-report`` measures the register paths between the two clocks on the
routed layout, one corner a session, and gives the margin for any skew that
the top leaves between the pins. The slack includes the 8 ps of hold
uncertainty and the 5% derates.

===========================  =========  ===========  ==========
direction                    endpoints  setup at SS  hold at FF
===========================  =========  ===========  ==========
``core_clk`` to ``axi_clk``  46         +290.1 ps    +29.7 ps
``axi_clk`` to ``core_clk``  448        +103.2 ps    +40.3 ps
===========================  =========  ===========  ==========

A late ``axi_clk`` pin costs hold into ``axi_clk`` and setup out of it, and an
early one costs the other two. The ``axi_clk`` pin may therefore rise at most
29.7 ps after the ``core_clk`` pin and at most 40.3 ps before it, and the top
must keep the two within that window at every corner. The worst of these
paths lie in the control registers. Into ``axi_clk`` they carry the core
reset to the AXI side (``u_csr.reset_hold`` to ``u_csr.core_reset_seen`` for
hold), and into ``core_clk`` they are the AXI request handshake
(``u_csr.req`` to ``u_csr.ack`` for hold).

These figures are those of the 1.0 layout at 0.952 ns. The windows of the
3.0, 3.1 and 3.2 layouts are given in sections Release 3.0, Release 3.1 and
Release 3.2.


Resets
======

``core_rst_n`` and ``axi_rst_n`` are active low and asynchronous at their
pins. Each passes two plain flops of its own domain, so assertion and release
both reach the logic at a clock edge. The control registers reset
synchronously, and the datapath registers without a reset are qualified by
valid bits that have one. When the raw reset is first sampled low at edge
``k``, the logic is in reset at every edge from ``k+2`` to ``j+1``, where
``j`` is the first edge that samples it high again.

The reset is ORed into every register clock-gate enable, and every valid
bit of the six pipeline stages, the queues, the literal store and the request
and fill registers resets directly. One edge in reset therefore clears the whole
pipeline at once, and its depth adds nothing to the time a reset must be
held. The raw reset must stay low for at least two cycles of its own clock,
with that clock running, so that one edge samples it cleanly wherever its
asynchronous edge falls.

.. list-table::
   :header-rows: 1
   :widths: 16 14 40 30

   * - reset
     - clock
     - held low for at least
     - ports ready again
   * - ``core_rst_n``
     - ``core_clk``
     - 2 cycles (1.904 ns in func)
     - after edge ``j+2``
   * - ``axi_rst_n``
     - ``axi_clk``
     - 2 cycles (3.808 ns in func, 4 ``core_clk`` cycles)
     - after ``axi_clk`` edge ``j+2``

In shift mode both clocks run at 10 ns, so each reset is held for 20 ns. The
testbench holds every reset for eight ``core_clk`` cycles or more, so the
two-cycle minimum rests on the synchronizer's design and no run applies it.

A reset of one domain alone does the following at the ports. The exact edges
are given in Ports and Registers, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - seen at the ports
   * - core alone
     - Every core valid and ready output is 0 from edge ``k+1`` until edge
       ``j+2``, so the last transfer before the reset completes at edge
       ``k+1``. Requests, queue entries, literals and responses in flight are
       lost, and every register returns to its reset value, so weights and
       thresholds must be written again. The AXI readies fall at the first
       ``axi_clk`` edge at or after ``core_clk`` edge ``k+2``, and an access
       caught by the reset answers as Ports and Registers, section Resets,
       gives. The AXI readies return at the first ``axi_clk`` edge at
       or after ``core_clk`` edge ``j+3``. After edge ``j+2``,
       ``ic_fill_ready``, ``redir_ready`` and both ``litP_req_ready`` are 1
       and every valid is 0. Fills for requests made before the reset are
       accepted, dropped and counted in DROPPED.
   * - AXI alone
     - ``s_axi_awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid``
       are 0 from ``axi_clk`` edge ``k+1`` until edge ``j+2``. An access in
       progress is abandoned without a response, although a write that had
       already passed to the core side takes effect. The core ports keep
       running and the registers keep their values.


Scan
====

Full scan uses 16 chains, chain ``n`` from ``scan_in[n]`` to
``scan_out[n]``. Chain 15 holds the ``axi_clk`` flops and chains 0 to 14 the
``core_clk`` flops. Shift mode runs both clocks at 10 ns (100 MHz) with
``scan_en`` at 1. ``scan_en`` is also the test enable of every clock gate, so
every register shifts, and it must be 0 in functional mode. In the routed
layout it drives 19,251 pins through a tree of 632 buffers in 7 levels, with
at most 32 pins on a buffer.

======  ==========  ======  =========
chain   clock       flops   inverting
======  ==========  ======  =========
0       core_clk    1,240   no
1       core_clk    1,239   yes
2       core_clk    1,239   yes
3       core_clk    1,239   yes
4       core_clk    1,239   yes
5       core_clk    1,240   no
6       core_clk    1,239   yes
7       core_clk    1,239   yes
8       core_clk    1,239   yes
9       core_clk    1,239   yes
10      core_clk    1,239   yes
11      core_clk    1,239   yes
12      core_clk    1,239   yes
13      core_clk    1,239   yes
14      core_clk    1,240   no
15      axi_clk     111     yes
======  ==========  ======  =========

The chains hold 18,699 scan flops. An inverting chain delivers at
``scan_out`` the complement of the bits shifted in. The table is the stitch
report of the placed layout. The clock tree stage reorders the flops of each
chain along the clock leaves and keeps every chain's flops and both ends.
``make scan-chains`` matched the report to the routed layout and ``make
scan-sim`` shifted through all 16 chains.

The four reset synchronizer flops (``u_reset_sync_core`` and
``u_reset_sync_axi``, two each) are the only flops off the chains. The macros
are not reached by scan.


Port budgets
============

The block was closed to these budgets. Each is the delay outside the block,
counted from the mean clock arrival at the block's registers (see Insertion
delay), with a minimum of 0 on every port. Inputs are driven by
``BUFx2_ASAP7_75t_R`` and outputs carry 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 46

   * - interface
     - edge
     - clock
     - input and output delay
   * - ``ic_req_``, ``ic_fill_``
     - north
     - core_clk
     - 380 ps
   * - ``q_*``
     - south
     - core_clk
     - 475 ps
   * - ``lit0_``, ``lit1_``
     - south
     - core_clk
     - 430 ps
   * - ``redir_``
     - east
     - core_clk
     - 520 ps
   * - ``s_axi_``
     - west
     - axi_clk
     - 760 ps
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - west
     - core_clk
     - 476 ps in func, 5,000 ps in shift
   * - ``core_rst_n``, ``axi_rst_n``
     - west
     - own clock
     - 0 ps, bounded by one ``core_clk`` period (952 ps in func) into the
       first synchronizer flop, with no hold check

Shift mode keeps the functional budgets on the other ports. The worst setup
slack in func is +34.5 ps at SS (``q_valu1_ready`` into the occupancy count
of its queue), and the worst hold slack in either mode is +9.0 ps at FF
(``s_axi_wdata[7]`` into its write data register). The chip has not been
timed flat with the block, so the hold margin that the block keeps in the
chip is unchecked.


Power, macros and cells
=======================

The power on the testbench's workload run (27,279 ``core_clk`` cycles at
0.952 ns, resident loops on all 32 waves) is an estimate of 101.6 mW at the
typical corner.

===========================  ========
part                         mW
===========================  ========
macros                       65.0
sequential cells             19.1
combinational cells          9.3
clock tree                   8.2
total                        101.6
of it leakage                1.6
===========================  ========

The activity comes from a simulation without cell delays, so glitch power is
left out. The macros' power is what their Liberty and the 1.5 mW allowance
give.

Both macro types, ``fakeram7_128x64`` (8, fetch buffers) and
``fakeregfile_128x64`` (4, literal stores), have typical-only timing and
power views. The block derates them by 10% at every corner, and every path
through them, the power and the IR drop are estimates. They have no layout,
so the block's GDS holds them as empty cells that the chip's GDS must fill.

No SLVT cell is used. The Vt mix of each stage (``make vt-all``) counts
every cell but taps, fill and macros.

==========  ======  ======  ====  =========
stage       RVT     LVT     SLVT  RVT share
==========  ======  ======  ====  =========
placement   64,575  20,269  0     76.1%
clock tree  71,218  15,658  0     82.0%
routed      71,191  16,989  0     80.7%
final       71,191  16,989  0     80.7%
==========  ======  ======  ====  =========

The routed layout's final report counts 83,907 logic cells, 2,759 hold
buffers, 1,404 clock buffers and inverters and 110 clock gates, beside 3,466
taps. The merged GDS holds no SLVT cell (``make gds-vt``).


Release 1.1
===========

Release 1.1 is the layout of release 1.0 with the refusal counters of
revision 1 added by a functional ECO (run records, Release 1.1: refusal
counters ECO). The sections above describe release 1.0. For release 1.1
they hold with the changes below, and its views are committed under
``views/1.1/``. Commit d728eeb builds them, and its ``make eco-compare-views``
compared the two sets.

Registers
  SNAP_REFUSED0 (0x080) and SNAP_REFUSED1 (0x084) are new, SNAPSHOT copies
  nine counters, and INFO[31:24] reads 1. Ports and Registers, section
  Registers, gives the rules and what software written for revision 0 sees.

Outline, pins and pin order
  Unchanged. The LEF abstract and the pin order of 1.1 equal those of 1.0
  byte for byte, and the sign-off's ``frozen`` check found the ports, the
  outline, the pin shapes, the pin order and the place of every 1.0 cell
  unchanged.

Clocks
  The 130 new registers hang on seven new leaf buffers driven from the
  level above the nearest register leaf, so no 1.0 register's leaf gained
  a load. The new buffers load that level, and the leaves beside them come
  up to 5 ps later at SS. The clock report of the 1.1 layout gives 275.0 ps
  mean arrival at the ``core_clk`` registers at SS (274.7 in 1.0) and
  166.6 ps at FF (166.5), and the port registers within 12.4 ps of the mean
  at SS and 10.4 ps at FF. ``axi_clk`` is unchanged within 0.5 ps.

Scan
  The new registers are on chains 0 to 14, in runs between two flops of each
  chain, so every chain keeps its first and last flop and its ports. A
  chain's inversion follows its length, since ``SDFHx1`` has only QN.

  ======  ==========  =====  =========  =====  =========
  chain   clock       1.0    inverting  1.1    inverting
  ======  ==========  =====  =========  =====  =========
  0       core_clk    1,240  no         1,248  no
  1       core_clk    1,239  yes        1,247  yes
  2       core_clk    1,239  yes        1,247  yes
  3       core_clk    1,239  yes        1,248  no
  4       core_clk    1,239  yes        1,248  no
  5       core_clk    1,240  no         1,248  no
  6       core_clk    1,239  yes        1,248  no
  7       core_clk    1,239  yes        1,248  no
  8       core_clk    1,239  yes        1,248  no
  9       core_clk    1,239  yes        1,248  no
  10      core_clk    1,239  yes        1,248  no
  11      core_clk    1,239  yes        1,248  no
  12      core_clk    1,239  yes        1,248  no
  13      core_clk    1,239  yes        1,248  no
  14      core_clk    1,240  no         1,248  no
  15      axi_clk     111    yes        111    yes
  ======  ==========  =====  =========  =====  =========

  The chains hold 18,829 scan flops. ``make eco-checks`` of commit d728eeb
  matched the chain report of the ECO stage to the routed layout and shifted through all 16
  chains.

Timing arcs
  The Liberty abstracts of 1.1 differ from 1.0's where the ECO loaded a net
  or a clock level of the 1.0 layout. Of 4,472 tables at SS, 141 moved by
  more than 1 ps at some point of the table, and none by more than 11.6 ps.
  At FF 90 moved, the most the ``s_axi_rdata`` arcs at the far end of their
  tables (17.0 ps, and 1.4 ps at the middle). The largest at SS are listed
  below, at the middle of each table.

  .. list-table::
     :header-rows: 1
     :widths: 40 20 20 20

     * - arcs
       - 1.0
       - 1.1
       - cause
     * - ``axi_clk`` minimum period
       - 553.8 ps
       - 565.4 ps
       - not traced to one path; the ``s_axi_wvalid`` paths into the write
         data registers, whose gates stand beside the patch, are 7 ps later
         in the flow's timing at SS
     * - ``scan_out[15]`` from ``axi_clk``
       - 537.7 ps rise
       - 548.9 ps rise
       - its last flop, ``aw_addr[3]``, also drives a tap into the patch
     * - ``scan_out[3]``, ``scan_out[4]`` from ``core_clk``
       - 505.9, 507.9 ps
       - 517.3, 518.2 ps
       - their last flops' leaves, 5 ps later, and their QN wires
     * - every reset-gated valid and ready output from ``core_clk``
       - for example ``ic_req_valid`` 788.1 ps
       - 794.9 ps
       - the reset synchronizer also drives the patch's reset buffer
     * - ``scan_in[7]`` setup and hold
       - -78.0, 152.8 ps
       - -69.0, 144.6 ps
       - the chain's first flop, whose leaf moved

Release 2.0
===========

Release 2.0 is a new layout of revision 1 (the registers of release 1.1) in
the same outline, with every pin placed from the pin table and spare cells
on a grid for later metal-only changes (run records, Release 2.0: planned
pins and spare cells). The sections above hold for 2.0 with the changes
below. Its views are committed under ``views/2.0/``: the LEF abstract, the
Liberty abstracts at SS and FF, the pin order and the spare map.

Pins
  Every signal pin has a new place, given by the pin table (Ports and
  Registers, section Pin table). Each interface is one span, handshake and
  control pins first and every bus in ascending bit order, west to east on
  the north and south edges and south to north on the east and west edges,
  every fourth track (0.192 um) on M5 north and south and M4 east and west.
  The south edge holds ``lit0_``, then the six queues in the order valu0,
  valu1, sfu, tex, salu, exp, then ``lit1_``. The north edge holds
  ``ic_req_`` and then ``ic_fill_``, centred between the fetch-buffer
  groups. ``make check-pins`` compares the pin order view with the table.
  The pin shapes and layers, the outline and the LEF's obstructions are
  those of 1.0 and 1.1.

Registers
  Those of release 1.1 (revision 1): INFO[31:24] reads 1, and
  SNAP_REFUSED0 and SNAP_REFUSED1 stand at 0x080 and 0x084.

Scan
  The 136 spare flops are on chains 0 to 14, about nine a chain, so the
  chains hold 18,965 scan flops. A chain's inversion follows its length.

  ======  ==========  =====  =========
  chain   clock       2.0    inverting
  ======  ==========  =====  =========
  0       core_clk    1,256  no
  1-14    core_clk    1,257  yes
  15      axi_clk     111    yes
  ======  ==========  =====  =========

Spare cells
  1,360 spare cells stand in 68 groups of 20 (Grimsby-IFU Specification,
  section Spare cells), listed with cell, place and group in
  ``views/2.0/grimsby_ifu_spares.txt``. Their inputs are tied low and their
  outputs are open, so they change no function and take no part in any
  timing arc. The spare flops and clock gates are ``core_clk`` sinks and
  count in the clock tree's load and in the block's leakage.

Clocks
  The clock report of the 2.0 layout gives 281.7 ps mean arrival at the
  ``core_clk`` registers at SS (275.0 in 1.1) and 169.7 ps at FF (166.6),
  and the port registers within 12.2 ps of the mean at SS and 9.3 ps at FF.
  ``axi_clk`` arrives at 290.3 ps at SS and 169.8 ps at FF, its root padded
  to ``core_clk``'s mean at FF.

Timing arcs
  Every arc of the Liberty abstracts can move in a new layout. Against 1.1,
  2,784 of 4,472 tables at SS moved by more than 1 ps at some point of the
  table, and 2,353 at FF. The largest changes at the middle of the tables
  are the queue data outputs: the clock-to-output arcs of ``q_*_data`` rose
  by up to 85 ps at SS (415 to 500 ps for the slowest bits) and fell by up
  to 57 ps at FF. On ``q_salu_data[35]`` the flow's timing at SS shows the
  cause: the head register's clock leaf arrives 11 ps later with a slower
  edge (40 ps of slew against 18), and its output inverter is RVT where 1.1
  had LVT, 19 ps in all at that load. Setup and hold of the queue ready
  inputs moved by 45 ps at most, and the ``lit1_`` inputs' setup by up to
  77 ps at SS. The block's port budgets hold in sign-off in every mode
  (run records, Release 2.0).

Release 2.1
===========

Release 2.1 is revision 2 of the registers, made in the metal layers alone
on the base layers of release 2.0 (run records, Release 2.1: DROPPED clear
as a metal-only change). Every cell, its place and every base-layer mask
are those of 2.0, so a 2.0 wafer held before metal can be finished as 2.1.
The sections above hold for 2.1 with the changes below. Its views are
committed under ``views/2.1/``: the LEF abstract and the pin order, equal
byte for byte to 2.0's, the Liberty abstracts at SS and FF, the spare map
and the file of used spare pins.

Registers
  A write to DROPPED clears it, and INFO[31:24] reads 2 (0x02062011). The
  rules, and what software written for revisions 0 and 1 sees, are in Ports
  and Registers, section Registers. No other register, port or access
  timing changes.

Masks
  The change adds no cell, so the front-end layers and the cell layouts
  stay. Its wires and vias change shapes on M1 to M7 and V1 to V6, which are
  the masks that revision 2 needs. V7, M8, V8, M9 and V9, the upper power
  grid, are unchanged, and sign-off holds them frozen.

Spare cells
  76 of the 1,360 spares are in use, listed pin by pin with their nets in
  ``views/2.1/grimsby_ifu_spares_used.txt``. No spare flop or clock gate is
  used, so the clock tree, the scan chains, their lengths and inversion are
  those of 2.0.

Timing arcs
  Against 2.0, 49 of 4,472 tables at SS and 25 at FF moved by more than
  1 ps at some point of the table. The valid and ready outputs of the queue
  and literal ports, which are gated by the core reset, are up to 6.6 ps
  later at SS and 3.3 ps at FF, because the change taps a net of the core
  reset's buffer tree. The minimum period of ``axi_clk`` rises from 541 to
  682 ps at SS, set by the new term at the AXI read-data register, and stays
  far below the 1,904 ps period. Other arcs move by 3.5 ps at most.

Release 3.0
===========

Release 3.0 is the 1.15 GHz speed grade: revision 2 (the registers of
release 2.1) laid out anew at ``core_clk`` 0.869 ns and ``axi_clk`` 1.738 ns
at SS, 0.63 V, 100 C, in release 2.0's outline, pin places, macro places and
spare grid (run records, Release 3.0: the 1.15 GHz speed grade). It drops
into the slot that the top reserves for 2.0, and the top's routing to its
pins does not change. The sections above hold for 3.0 with the changes
below. Its views are committed under ``views/3.0/``: the LEF abstract, the
pin order and the spare map, each equal byte for byte to 2.0's, and the
Liberty abstracts at SS and FF.

Clocks
  ``core_clk`` is 0.869 ns and ``axi_clk`` 1.738 ns, still divided by two in
  the core's clock controller, edge-aligned and synchronous. Shift stays at
  10 ns. Uncertainties, derates and the port budgets in picoseconds are
  unchanged, so every port has 83 ps less of its cycle inside the block.
  The clock report of the 3.0 layout gives 261.9 ps mean arrival at the
  ``core_clk`` registers at SS and the port registers within 14.5 ps of the
  mean (limit 43.5 ps). ``axi_clk`` arrives at 265.4 ps at SS. The memories
  are clocked about 23 ps ahead of the registers at SS (238 to 240 ps), so
  that hold into them is met by clock arrival more than by buffers.

Registers and function
  Revision 2, as in 2.1: INFO reads 0x02062011, and a write to DROPPED
  clears it. Every cycle at the ports and registers is that of Ports and
  Registers, so 3.0 is a drop-in replacement for 2.0 and 2.1. A pair of
  refusal snapshots now spans at most 3.73 s before the count wraps.

Scan
  The RTL changes added 176 flops, so the 16 chains hold 19,141 scan flops:
  chains 0 to 14 (``core_clk``) 1,268 or 1,269 flops each, chain 15
  (``axi_clk``) 111. The spare flops stay on chains 0 to 14.

Timing arcs
  Against 2.0, 2,872 of 4,472 tables at SS and 2,893 at FF moved by more
  than 1 ps at some point of the table. At the middle of the tables at SS
  most clock-to-output arcs fell, the queue data outputs by up to 93 ps and
  the literal and queue valid and ready outputs by up to 96 ps, and the
  ``ic_req_addr`` outputs moved between -165 and +16 ps. The queue ready
  inputs' setup fell by 24 to 87 ps, because each now only selects the last
  multiplexer ahead of its registers. The ``ic_fill_tag`` inputs' setup rose
  by up to 157 ps at SS, because the fill input stage also registers a
  one-hot decode of the tag's wave. Hold arcs moved by -70 to +34 ps. The
  minimum period of ``axi_clk`` is 567 ps at SS (541 in 2.0), far below the
  1,738 ps period. The block's port budgets hold in sign-off in every mode
  (run records, Release 3.0).

Skew between the clock pins
  ``make crossing-report`` on the 3.0 layout (final DEF md5 f9f5589a), with
  the pins aligned, gives:

  ===========================  =========  ===========  ==========
  direction                    endpoints  setup at SS  hold at FF
  ===========================  =========  ===========  ==========
  ``core_clk`` to ``axi_clk``  46         +340.5 ps    +28.0 ps
  ``axi_clk`` to ``core_clk``  528        +41.8 ps     +38.2 ps
  ===========================  =========  ===========  ==========

  The ``axi_clk`` pin may rise at most 28.0 ps after the ``core_clk`` pin,
  bound by hold of the core reset into the AXI side (``u_csr.reset_hold``
  to ``u_csr.core_reset_seen``), and at most 38.2 ps before it, bound by
  hold of ``u_csr.req`` to ``u_csr.ack``, at every corner. Hold at SS and
  setup at FF are larger in both directions (73.1 and 102.6 ps, 578.6 and
  404.3 ps).

Power and leakage
  The Liberty abstracts give 1.888 mW of leakage at SS and 1.565 mW at FF,
  against 1.879 mW and 1.564 mW for 2.0. The RVT share of the routed cells
  is 81.3% (82.3% in 2.0). The workload power at 0.869 ns is in the README
  and the run records. Both rest on the macros' typical-only views and are
  estimates.

Release 3.1
===========

Release 3.1 is release 3.0's block with its memories and enable-loaded
registers clock-gated, sized down and taken back to RVT after routing, at
the same 0.869 ns grade (run records, Release 3.1). Its LEF abstract, pin
order and spare map equal 3.0's byte for byte, so it drops into 3.0's slot,
and its Liberty abstracts at SS and FF are new. Its views are committed
under ``views/3.1/``.

Clocks
  The ``core_clk`` registers' mean arrival at SS is 274.1 ps (3.0: 262.9
  ps) and the port registers lie within 19.5 ps of it (limit 43.5 ps).
  ``axi_clk`` arrives at 255.5 ps at SS. The memory clocks arrive at 243.8
  to 257.0 ps at SS (mean 251.2 ps), through their gates and a tap buffer
  each, against 238 to 240 ps in 3.0. A top that balanced its own tree to
  3.0's insertion sees the block's registers about 11 ps later.

Registers and function
  Revision 2, with every cycle of Ports and Registers. ``ic_req_addr`` and
  ``ic_req_tag`` now hold the last request while ``ic_req_valid`` is 0.

Scan
  The 16 chains are as in 3.0: chains 0 to 14 (``core_clk``) with 1,268 or
  1,269 flops each, and chain 15 (``axi_clk``) with 111. Every new clock
  gate is open in shift.

Timing arcs
  Against 3.0, 1,851 of 4,472 tables at SS moved by more than 10 ps at some
  point of the table (1,595 at the middle of the table), the largest by
  254.8 ps. At the middle of the tables at SS:

  * Clock to output of ``s_axi_bvalid``, ``s_axi_arready``,
    ``s_axi_awready`` and ``s_axi_wready`` rose by 157 to 170 ps. The
    recovery after routing downsized the chain that fans the AXI reset
    synchroniser out to these outputs' registers, which the 1.738 ns
    period leaves room for; the AXI port budgets hold in sign-off.
  * Clock to output of the literal response data rose by up to 125 ps.
  * The setup of ``ic_fill_data`` moved by -121 to +30 ps and of
    ``ic_fill_valid`` by -115 and -94 ps, since the fill registers lost
    their hold multiplexers and their hold buffers were redone.
  * The setup of the redirect inputs fell by 12 to 87 ps and their hold
    rose by 8 to 74 ps.

  The block's port budgets hold in sign-off in every mode. A top that kept
  3.0's margins on these arcs should be timed again with the 3.1 views.

Skew between the clock pins
  ``make crossing-report`` on the 3.1 layout (final DEF md5 0ba860e4), with
  the pins aligned, gives:

  ===========================  =========  ===========  ==========
  direction                    endpoints  setup at SS  hold at FF
  ===========================  =========  ===========  ==========
  ``core_clk`` to ``axi_clk``  45         +227.5 ps    +44.4 ps
  ``axi_clk`` to ``core_clk``  240        +25.4 ps     +34.8 ps
  ===========================  =========  ===========  ==========

  The ``axi_clk`` pin may rise at most 25.4 ps after the ``core_clk`` pin
  and at most 34.8 ps before it, at every corner. The late side is now set
  by setup into ``core_clk`` of the AXI request (``u_csr.req_write`` to
  ``u_csr.ack_data``), which has one ``core_clk`` period of 0.869 ns, and
  the early side by hold of ``u_csr.req`` to ``u_csr.ack``. Hold at SS and
  setup at FF are larger in both directions (96.0 and 100.0 ps, 526.8 and
  420.2 ps).

Power and leakage
  The workload power is 74.75 mW against 110.35 mW, 26.66 mW of it outside
  the macros against 41.03 mW (35.0% less). The macro part (48.09 mW
  against 69.32) rests on the abstract macro views, which charge an idle
  clock edge as much as an access. The Liberty abstracts give 1.786 mW of
  leakage at SS and 1.559 mW at FF, against 1.888 mW and 1.565 mW for 3.0,
  and the RVT share of the routed cells is 95.1% (81.3% in 3.0). All are
  estimates.

Release 3.2
===========

Release 3.2 is release 3.1 with the line-request order mended (Grimsby-IFU
Specification, section Line requests), laid out anew by the same flow at
0.869 ns (run records, Release 3.2). Its LEF abstract, pin order and spare
map equal 3.0's byte for byte, so it drops into the slot of 3.0 and 3.1, and
its Liberty abstracts at SS and FF are new. Its views are committed under
``views/3.2/``.

Registers and function
  Revision 2, with every cycle of Ports and Registers. Line requests are
  chosen in round-robin order starting after the wave whose request was
  chosen last, and a wave keeps its turn while the skid entry is full. In
  3.1, with ``ic_req_ready`` high in one cycle of an even period, one
  request-bound wave could take every request while another waited. The
  order across waves is the only change at the ports.

Clocks
  The ``core_clk`` registers' mean arrival at SS is 273.5 ps and the port
  registers lie within 16.8 ps of it (limit 43.5 ps). ``axi_clk`` arrives
  at 271.1 ps at SS (3.1: 255.5 ps). The memory clocks arrive at 244.6 to
  256.2 ps at SS (mean 249.5 ps).

Skew between the clock pins
  ``make crossing-report`` on the 3.2 layout (final DEF md5 dd8044a5),
  with the pins aligned, gives:

  ===========================  =========  ===========  ==========
  direction                    endpoints  setup at SS  hold at FF
  ===========================  =========  ===========  ==========
  ``core_clk`` to ``axi_clk``  45         +241.4 ps    +26.5 ps
  ``axi_clk`` to ``core_clk``  240        +19.1 ps     +37.2 ps
  ===========================  =========  ===========  ==========

  The ``axi_clk`` pin may rise at most 19.1 ps after the ``core_clk`` pin,
  bound by setup of the AXI request into ``core_clk`` (``u_csr.req_write``
  to ``u_csr.ack_data``), and at most 37.2 ps before it, bound by hold of
  the weight write (``u_csr.w_data`` to ``weight_byte``), at every corner.
  Hold at SS and setup at FF are larger in both directions (59.1 and
  89.6 ps, 529.2 and 409.8 ps). The late side is 6.3 ps narrower than
  3.1's, since ``axi_clk`` now arrives later against ``core_clk``.

Timing arcs
  Against 3.1, 1,892 of 4,472 tables at SS moved by more than 10 ps at some
  point of the table (1,545 at the middle of the table), the largest by
  231.5 ps. At the middle of the tables at SS:

  * Clock to output of ``s_axi_rvalid`` rose by 159 and 167 ps, of
    ``q_tex_valid`` by 70 and 107 ps, of ``q_salu_valid`` by 89 ps and of
    ``ic_fill_ready`` by 42 and 85 ps. The ``ic_req_addr`` outputs moved
    by -80 to +79 ps.
  * The setup of ``s_axi_wvalid`` rose by 83 and 88 ps. The setup of
    ``ic_fill_data``, ``ic_fill_addr`` and ``ic_fill_tag`` moved by -46 to
    +51 ps, and of ``redir_pc`` by -33 to +45 ps.
  * The minimum period of ``axi_clk`` is 673 ps at SS (3.1: 572 ps) and of
    ``core_clk`` 858.9 ps (3.1: 862.6 ps).

  At FF 1,217 tables moved by more than 10 ps, the largest by 98.0 ps. The
  block's port budgets hold in sign-off in every mode. A top timed with
  the 3.1 views should be timed again with the 3.2 views.

Power and leakage
  The workload power is 74.86 mW, 26.81 mW of it outside the macros (3.1:
  74.75 and 26.66 mW). The Liberty abstracts give 1.797 mW of leakage at
  SS and 1.559 mW at FF (3.1: 1.786 and 1.559 mW), and the RVT share of
  the routed cells is 93.6% (3.1: 95.1%). All are estimates.

Open items
==========

* The macros' views are typical-only, so timing through them, the power and
  the IR drop are estimates. The macros have no layout in the block's GDS.
* Release 2.0 has 84,920 cells at placement, 1,360 of them spares, and
  88,679 after the clock tree and hold repair (1.0: 84,844 and 88,180).
* The two-cycle reset minimum is not exercised by any run, and the chip has
  not been timed flat with the block.
* The timing ECO stage (``make eco``) stays outside the default flow. CI runs
  it on a damaged copy of the 2.0 layout (Run records, Release 2.0). The
  functional ECO of release 1.1 was its own stage, built by commit d728eeb.
  The metal-only stage of release 2.1 (``make metal-layout``) maps a change
  onto the spare cells of the 2.0 routed database.
* One mutant survives in the whole sign-off (29 of 30 caught). It removes
  the reset of a wave's fill-error bits, which no port can observe.
