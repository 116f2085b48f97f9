=========================================
Release 3.1: global-route overflow
=========================================

The route stage of the release 3.1 layout (commit f278ec6) starts detailed
routing from an overflowed global route, and detailed routing then ends
with no violation. The Wire paragraph of the plan's Release 3.1 section
asks for the overflow to be measured again on the smaller netlist and for
the route to start with none if the netlist allows it. Every run below used
``NUM_THREADS=4``. Rebuilt with four threads from the floorplan, the 3.1
layout gave the release's floorplan, grid, placement and tree DEFs. The
route stage on the release's tree database, and ``make overflow-nets`` on
the rebuilt one, gave the release's two congestion reports with the same
digests, so this layout is the starting point. Its first global route
exceeds the adjusted capacity on 139 gcell edges by 147 tracks, the repair's
route on 69 edges by 69 tracks, and every such edge has free tracks below
the adjustment. The router's lines are in the tools' log excerpts
(Log excerpts, section Release 3.1 layout).

Overflow is in tracks over the adjusted capacity, at the first global route
and after the repair on global routes. The layer split comes from the first
route's congestion table, since the incremental route reports no layers.
Setup at SS, hold at FF and the design area (cells, taps and macros) are
the route stage's figures after that repair.

Cause
=====

In 3.0 most of the overflow lay over the steering crossbar. In 3.1 most of
it lies over fetch control. ``make overflow-nets`` lists the nets of the
first route's overflowed gcells in ``runs/overflow_nets_3.1.txt``:

===========================  ================  ================
band                         3.0, c770877      3.1 release
===========================  ================  ================
north, over fetch control    17 tracks         107 tracks (95 gcells)
centre, over the crossbar    53 tracks         40 tracks (34 gcells)
after repair, north          8 tracks          50 tracks
after repair, centre         25 tracks         19 tracks
===========================  ================  ================

All but one of the 129 gcells are horizontal congestion, on M6 (63 tracks),
M4 (55) and M2 (28). The route guides through the overflowed gcells were
sorted by net. In the north band 71% of the horizontal guides belong to
fetch control's own nets, 18% to the fill data and 9% to clock nets. In the
centre band 86% belong to the crossbar. A fill data net runs from the north
centre (x 96 um, y 155 um) to the write data pins of both fetch-buffer
groups (x 30.8 and 174.8 um), so it crosses the north band at its memory's
pin row, and 127 of them pass the overflowed gcells. The pin table and the
macro places fix these wires.

Drawn by unit, the north band's overflowed gcells sit inside fetch control
between x 62 and 100 um and y 115 and 145 um. That box holds 572 of the
1,376 per-wave line-top registers (``g_wave[*].top``) and the gates that
read them. Three 32-way selects read every wave's 43-bit top (the head's
top into ``moved_top``, the fill check's top and the granted top into the
request line), and the request line goes back into every wave's top. The
north band's nets are driven by 148 top bits, 53 pending bits, 35 present
bits and 16 bits of ``fill_in_select``, and 97 are clock nets (3 in 3.0),
such as the leaf of wave 17's top gate.

In 3.0 each top bit loaded through an enable multiplexer
(``$_DFFE_PP_``). In 3.1 the wave's top gate holds the register instead,
so the multiplexers are gone while the selects keep every wire. The placer
still fills fetch control to its 0.62 target. Counted in 5 um bins, fetch
control's bins average 0.62 and up to 0.82 in the box, while the die
averages 0.51, so the same wires now cross less area.

Attempts
========

Each attempt ran placement, the tree and the route stage up to detailed
routing on release 3.1's netlist and floorplan, from commit a02cde8 with
the attempt's setting, attempts 2 and 3 also with the scan reorder change
below.

#. The gates within two levels behind the top registers (2,163 gates)
   padded by one site a side, as the crossbar's gates are. That adds about
   60 um2 of room to a unit of about 5,000 um2 of cells, and the placer
   filled the rest of the unit to 0.62, so the selects kept their wires in
   much the same area. The overflow rose to 149 and 91 tracks (north 63 and
   centre 28 after repair). Taken back.
#. The placement density lowered from 0.62 to 0.56. The 3.1 cells take
   50.9% of the free area at placement, and the 0.62 target let fetch
   control and the crossbar pack while the die's edges stayed sparse. At
   0.56 the first route gave 83 tracks and the repair 47 (north 40, centre
   7). Setup at the route stage rose by 9.2 ps and hold by 4.9 ps, and the
   area fell by 10 um2. It clears the centre band but leaves 40 tracks over
   fetch control. Kept for its gain in wire and timing (commit 216c802),
   with the overflow left open.
#. The gates within three levels ahead of every fetch-control register
   padded by one site a side with the crossbar's (16,684 gates in all),
   which gives the unit back about the room of its old multiplexers. The
   north band fell from 107 to 46 tracks at the first route, but the larger
   unit pressed the crossbar and the centre band rose from 40 to 57. After
   repair 52 tracks remained (north 22, centre 30), and setup at the route
   stage fell to +0.1 ps. Taken back on timing.

=================================  =========  ===============  ======  =====  ======  ==========
run                                first      by layer         after   setup  hold    area (um2)
                                   route      (M2, M4, M6)     repair  (ps)   (ps)
=================================  =========  ===============  ======  =====  ======  ==========
3.1 layout, four threads           147        28, 55, 63       69      +12.9  +5.3    17,829
1: gates behind the tops padded    149        20, 56, 71       91      +13.3  +10.0   17,946
2: placement density 0.56          83         19, 32, 32       47      +22.1  +10.2   17,819
3: fetch control padded            103        22, 27, 53       52      +0.1   +10.1   17,877
=================================  =========  ===============  ======  =====  ======  ==========

M7 took one track in the 3.1 layout and in attempts 1 and 3, and M3 one in
attempt 1. The 3.1 layout's routed setup is +21.1 ps in the flow and +29.0
ps in sign-off, from +12.9 ps at this point of the route stage.

Scan reorder on a clock inverter
================================

The first run of attempt 2 stopped in the tree stage::

    Error: cts.tcl, 9 scan reorder: chain 14 has 0 shift loads after 1179 flops

Placement's repair had put a CKINVDCx20 on the serial path behind
``u_fetch_ctrl.fill_in_select[12]``, and the reorder followed only BUF, INV
and HB cells, while the project's scan chain match also follows CKINV
cells. The reorder now follows them too (commit 10ade37). The four-thread
rebuild above was made with that change.

Final layout
============

The final 3.1 layout (eight threads, with the placement density of 0.56,
the hold cells, the recovery stage and the memory clock taps; run records,
Release 3.1) overflows by 92 tracks at the first global route and by 46
after repair (87 and 45 gcell edges, all with free tracks), and detailed
routing ends with no violation.

Open
====

None of the three attempts starts detailed routing without overflow, so the
overflow stays open, at 92 and 46 tracks in the final layout. Detailed
routing, extraction and sign-off were run only for attempt 2, in the final
layout. Attempt 2 cleared the crossbar and attempt 3 halved the overflow
over fetch control, so the two together are the next candidate, with the
fetch-control padding narrowed to keep the route stage's setup. That was
not run.
