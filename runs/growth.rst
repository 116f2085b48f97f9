==========================
Growth after placement
==========================

The layout of commit 0a7ab6d, the one of the final sign-off, holds 84,747
standard cells after placement and 92,888 after routing, taps, fill and
macros not counted. The 84,316 of the trial placement record belong to the
placement of commit bb49c00. Between placement and routing the clock tree,
setup and hold repair and the router's repair added 10,202 cells and removed
2,061, so the design grew by 8,141.

``make growth-report`` sorts every added cell of ``$(BUILD_DIR)`` by kind and
checks that placed, added and removed cells give the routed count. A hold
buffer is classed by the path ends that it serves, found by tracing its
output forward through buffers and logic to register, clock gate and memory
inputs and to output ports, and its input backward to the registers and
ports that start those paths. A serial input (SI of an SDFH) fed from a
register is a shift hop. An end whose starts include a register of the other
clock is a crossing. An end fed from ports only, or an output port, is a
port path. The rest are functional paths inside one clock. A missing layout,
a cell of no known kind or a hold buffer without ends fails the report, and
``make growth-report-bad`` shows it failing on a clock buffer given an
unknown name.

Cells added after placement
===========================

Counts from ``make growth-report`` on the 0a7ab6d layout (before) and on
the layout with the scan reorder described below (after).

=========================================================  ========  =======
cells                                                      before    after
=========================================================  ========  =======
at placement                                               84,747    84,747
clock tree buffers                                         1,015     1,015
memory clock buffers                                       12        12
axi_clk root pads                                          2         2
hold buffers, shift mode, Q to SI                          3,158     317
hold buffers, shift mode, scan ports                       31        34
hold buffers, functional inside core_clk                   1,844     2,015
hold buffers of that row into memory pins                  849       896
hold buffers, functional inside axi_clk                    30        29
hold buffers, functional between the clocks                0         2
hold buffers, functional at ports                          193       216
hold buffers, ends of both shift and functional paths      15        0
setup, slew and capacitance buffers and inverters          2,865     2,335
logic rebuilt by setup repair                              1,037     507
tie cells                                                  0         0
removed buffers and inverters                              -1,300    -1,097
removed logic                                              -761      -408
after routing                                              92,888    89,726
=========================================================  ========  =======

Hold is repaired at the fast corner to 10 ps past the 8 ps hold
uncertainty, in the clock tree stage on placement parasitics and again on
global routes. The repair times both corners in one session on estimated
wires, and its port budgets count from a memory clock pin where sign-off
takes a register. The worst hold end of both sign-off runs below is the
same scan_in path, and sign-off found it 6.3 ps (before) and 5.1 ps (after)
below the flow's extracted figure of 10.6 ps and 7.2 ps. The margin
therefore stays at 10 ps.

Cause
=====

Shift hops held 60% of the hold buffers. Every one of them sat on a hop
between two clock leaves. Traced in the routed 0a7ab6d layout::

  shift hops                 18,689
  on one leaf                10,252   padded 0
  across two leaves           8,437   padded 3,045, with 3,173 buffers

Flops on one leaf are clocked within a few picoseconds, and the derates on a
shared clock path cancel, so a Q to SI hop there meets hold with its own
clock-to-output delay. Across leaves the capture clock can come later, and
the 5% derates apply to every tree level below the point where the two clock
paths part. The chains are stitched at placement by location alone, before
any tree exists, so about half of their hops crossed leaves.

Fix
===

``flow/scan_reorder.tcl`` runs in the clock tree stage, once the tree and
the memory and axi_clk root buffers are in and before any repair. Each chain
keeps its flops and both ends, so the scan ports' paths and the chain
report stay valid. From the first flop the chain takes the nearest flop of
the same leaf while one is left, so that each leaf is entered once, and the
last flop's leaf is kept for the end. To leave a leaf it takes the nearest
flop of any other leaf, counting 5 um more for each tree level below the
parting point. Buffers that drove only serial inputs are removed. The step
reads the tree from the database and needs no timing, so it holds for any
netlist. Its lines in the clock tree log::

  scan reorder: 15033 serial inputs rewired, 12 buffers removed
  scan reorder: leaf changes along the chains 8437 before, 1758 after
  scan reorder: parted tree levels summed over the hops 27231 before, 4065 after
  scan reorder: flop to flop distance along the chains 25077 um before, 42181 um after

Three orders were routed from the same placement. Taking the leaves in the
order of their flops' mean place along the old chain sent many hops across
the die, which served as hold delay but added 66 mm of wire. The nearest
flop of any leaf alone kept the wire down but chose leaves far apart in the
tree. The cost per parted level was chosen on the clock tree stage's
database of that run, reordered again and repaired for hold once more. The
new hold buffers numbered 382 with no cost, 177 at 3 um, 139 at 5 um, 143
at 6 um and 131 at 10 um a level, for 1.6 to 4.9 mm more distance along the
chains than with no cost.

=================================  ==========  ==========  ==========  ==========
run                                0a7ab6d     mean place  nearest     by tree
=================================  ==========  ==========  ==========  ==========
hold buffers                       5,271       2,643       3,113       2,613
of them Q to SI                    3,158       361         779         317
cells after routing                92,888      89,405      90,195      89,726
routed wire                        675.0 mm    741.3 mm    697.4 mm    700.8 mm
flow setup at SS, hold at FF       +24.8/+7.7  +28.0/+7.2  +27.0/+9.4  +27.7/+7.2
sign-off setup SS, hold FF         +35.7/+4.4  +40.2/+0.7  not run     +40.9/+2.1
RVT share                          77.9%       77.2%       79.3%       76.7%
=================================  ==========  ==========  ==========  ==========

Slack is in ps. The last column is the fix. Global routing left no edge
short of tracks and the router no violation in any run.

Results
=======

With the reorder the shift hops number 16,931 on one leaf, none padded, and
1,758 across leaves, 307 of them padded with 317 buffers. Hold buffers fell
from 5,271 to 2,613 and the routed design from 92,888 to 89,726 cells, so
routing adds 4,979 cells to the placement in place of 8,141. ``signoff run --only
slack`` on this layout passed all 36 items:

======  ======  ===============  ===============
mode    corner  setup            hold
======  ======  ===============  ===============
func    SS      +40.9 ps         +24.2 ps
func    FF      +229.1 ps        +2.1 ps
shift   SS      +4,722.1 ps      +24.2 ps
shift   FF      +4,845.4 ps      +2.1 ps
======  ======  ===============  ===============

The worst hold end in both modes is ``scan_in[5]`` to the first flop of
chain 5, which the reorder does not touch (+4.4 ps in the 0a7ab6d sign-off).
``make scan-chains`` matched all 16 chains and 18,705 flops to the stitch
report, ``make scan-sim`` shifted through all 16 chains, and the Vt mix of
the routed design is 76.7% RVT with no SLVT cell.

Functional paths inside core_clk now hold most hold buffers. Of them, 896
serve 736 memory input pins, whose views ask 50 ps of hold at every
corner. The other checks of the sign-off, power and IR drop among
them, were not run on this layout, and paths through the memories rest on
typical-only views, so their slack is an estimate.

Layout of commit c8b51b6
========================

The layout built from commit c8b51b6 carries the queue and fetch-control
changes of the sustained-rate fix, the frozen outline and the reorder. Its
``make growth-report``::

  at placement                                               84844
  added, clock tree buffers and inverters                     1387
  added, memory clock buffers                                   12
  added, axi_clk root pads                                       5
  added, hold buffers                                         2759
    shift mode, Q to SI                                        347
    shift mode, scan ports                                      38
    functional, inside core_clk                               2055
      of them into memory pins                                 452
    functional, inside axi_clk                                  57
    functional, between the clocks                               3
    functional, at ports                                       257
    ends of more than one class                                  2
  added, setup, slew and capacitance repair buffers and inverters  1798
  added, logic rebuilt by setup repair                         560
  removed, buffers and inverters                             -2761
  removed, other logic                                        -424
  final                                                      88180

The clock tree stage's reorder rewired 15,182 serial inputs and cut the
leaf changes along the chains from 9,035 to 2,202. Routing adds 3,336 cells
to the placement. The routed design holds 88,180 cells, 71,191 of them RVT
(80.7%) and none SLVT (``make vt-all``). The flow's final report gives setup
+28.4 ps at SS and hold +9.2 ps at FF, and ``make checks`` passes on this
layout, ``scan-chains`` and ``scan-sim`` among them. Hold buffers on
functional paths inside ``core_clk`` are now the largest class, with the
memories' 50 ps hold requirement behind 452 of them.
