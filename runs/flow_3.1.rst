====================================================================
Release 3.1: flow modes, memory clock gates and port register clocks
====================================================================

Four changes to the layout flow of release 3.1 were placed and routed one
after the other, each from the layout of the one before: ``scan_en`` held
at 0 in the flow's functional mode and timed in a shift mode, the memory
clock gates of the RTL hung on the register tree, the registers that
capture the slow port inputs clocked early, and the hold buffer report by
class. "Flow" figures are the flow's own reports after extraction (setup at
SS, hold at FF), sign-off figures come from ``signoff run ... --only
timing``, and hold buffer figures from ``make hold-buffers``. Every run used
``NUM_THREADS=4``. Release 3.0 rebuilt with four threads gave its layout of
eight threads exactly (setup -16.2 ps, hold +9.3 ps, 2,616 hold buffers),
so it is the starting point.

Functional and shift modes
==========================

The flow's functional session left ``scan_en`` free and timed it at half a
``core_clk`` period, so that it got a buffer tree and the shift paths got
hold repair. Its routed setup figure was -16.2 ps on ``scan_en`` into the
test enables of queue entry gates, which sign-off never times, and setup
repair built a 1,252-buffer tree in 11 levels for it.

The functional SDC now holds ``scan_en`` at 0, as sign-off does. Every
session from placement on also loads the shift SDC as a second mode, one
scene a corner, with ``scan_en`` free. Repair works over both modes, so hold
into the scan enables is repaired while the functional setup guard still
holds, and the gated registers stay clocked (the timer passes no edge
through a clock gate whose test enable is held at 1). The serial-input hold
checks of the scan flops are timed in the functional mode too. The placer's
repair leaves ``scan_en`` alone, and after global placement the enable pins
are grouped by place, 32 to a BUFx4, up to one buffer at the port::

    placement: scan_en tree of 626 buffers in 3 levels, fanout at most 32
    scan_en tree: 19251 sinks, 632 buffers and inverters, 7 levels, largest fanout 32

With BUFx2 the shift mode's repair found 606 nets too near the transition
limit and set-up repair merged the buffers up to a fanout of 43. The tree's
buffers are now kept from later repairs. With ``scan_en`` constant in the
functional mode the tree builder no longer delays the tree for the scan
paths, so the tree and with it the whole layout changed: 1,163 clock
buffers against 1,382, and RVT at 92.3% against 81.3%. The flow gate reads
the shift mode's hold as a row of its own, and the pending row for the
flow's setup figure is gone.

Memory clock gates
==================

The RTL puts a clock gate ahead of every memory clock pin (one for each
fetch-buffer macro, separate read and write gates for each literal-store
macro). The tree stage finds the gates by query, a clock gate whose output
net reaches a memory clock pin, takes them off the root before the tree and
afterwards hangs each gate three levels above the nearest register leaf,
one above where the memory's buffer hung in 3.0. The gate drives a BUFx12f
beside the memory's pins, and the buffer drives the pin.

The first try left each gate where placement had put it. Port 1's
fetch-buffer gates stood in the middle of the die, next to their enable
logic, and placement's repair had buffered their gated nets, so those
memories were clocked 100 ps after the registers::

    u_fetch_buffer1.g_macro[0].u_sram.u_macro/clk    core_clk  early   359.1  late   415.2  mean   387.1
    all registers     19044 pins  min   252.9  mean   287.1  max   387.1  skew  134.2 ps

Hold at CTS missed by 80 ps on their write data and the routed layout took
5,063 hold buffers. The stage now removes the buffers on a gated net and
moves each gate beside its memory. The memories then lie 2 to 33 ps ahead
of the registers' mean at SS, 22 ps on average, against 23 ps for 3.0's
238.5 ps mean. The absolute arrival is later because the new tree's mean is
287.0 ps against 261.9 ps. The stage reports give each memory's hold at FF
and the setup into its gate's enable::

    u_fetch_buffer1.g_macro\[3\].u_sram.u_macro inputs, hold at fast: 19.6 ps
    u_literal_store0.u_macro1.u_macro/rclk gate u_literal_store0.u_read_gate1.u_icg, setup at slow into its enable: 67.0 ps

Port registers clocked early
============================

Before the tree's repair, 670 clock pins (registers, or the clock gates
ahead of them) feed the registers that capture ``redir_pc``, ``ic_fill_*``,
``ic_req_ready`` and ``q_*_ready``. Moving such a pin to the net above its
leaf makes it 35 to 45 ps earlier at SS (22 to 23 ps at FF) on this tree,
since the leaf buffers drive 30 to 40 registers each. That is over the 20
ps that a port register may move, which keeps it inside sign-off's window
of 43.45 ps around the mean.
So the pins of a leaf hang on a BUFx12f of their own, driven from the net
above the leaf. Three trials:

#. One BUFx4 a leaf: -15.4 to +9.6 ps at SS.
#. Groups of two or four pins a buffer: the many new buffers loaded the
   nets above, and the pins came out 7 to 32 ps later on average.
#. One BUFx12f a leaf: -2.9 to +16.1 ps at SS and 200 fewer hold buffers,
   but the queue data outputs took 333 hold buffers at their ports.

The kept rule moves a leaf's pins only where hold misses before repair,
setup keeps 30 ps (the 20 ps limit and a 10 ps margin), the launched paths
keep the FF gain plus the hold margin, and no register behind the pin
drives an output port. A leaf goes back if a pin comes more than 20 ps
early, lies more than 35 ps from the mean at either corner, or the leaf
gains under 3 ps at FF on average::

    port clocks: 670 clock pins feed the listed inputs' registers, 173 moved early
    port clocks: 6.8 to 16.1 ps earlier at SS, 3.4 to 9.1 ps at FF
    port clocks: 22 left, next stage hold
    port clocks: 253 left, hold met
    port clocks: 222 left, too early, outside the window or too little gain

The moved pins are 120 of ``fill_in_data``, 21 of the redirect intake PCs,
16 of the fill address, tag and error registers, and 16 ready-capturing
registers of the tex, valu0, salu and exp queues, on 26 buffers.
Port-register hold buffers fell from 1,641 to 1,085 and their longest
chains from 6 to 4 on ``ic_fill_data`` and from 4 to 3 on ``redir_pc``.
The queue data outputs still took 191 hold buffers at their ports.

Hold buffers by class
=====================

``make hold-buffers`` gives each buffer one class, the first that fits:
macro inputs, port-register inputs (in the fan-out of an input port other
than a clock or ``scan_en``), other register inputs, output ports and other
logic. ``make hold-buffers-bad`` takes the first hold buffer's output off
its net, and the report fails on it::

    PASS hold-buffers-bad (137 s): FAIL hold buffers: hold14228 drives nothing

========================  ============  ============  ============  ============
class (chains)            3.0           scan_en       memory gates  port clocks
========================  ============  ============  ============  ============
macro inputs              64 (63)       88 (88)       56 (52)       71 (67)
port-register inputs      1,442 (564)   1,297 (586)   1,641 (698)   1,085 (521)
other register inputs     1,089 (942)   790 (660)     1,213 (706)   1,300 (731)
output ports              2 (2)         32 (32)       0 (0)         191 (191)
other logic               19 (19)       22 (17)       15 (12)       12 (8)
all                       2,616         2,229         2,925         2,659
port-register chains of   128           65            128           32
4 or more
========================  ============  ============  ============  ============

By the pins that a chain reaches, 3.0 has 64 on macro pins, 2,165 on
register pins and 385 on other logic, the figures of its record. Most of the
other register buffers added with the memory gates sit in chains of four
into port 0's literal write data, whose launching registers sit behind the
S3 gate, which the new tree clocks about 35 ps before their capture at FF.

Before and after
================

================================  ==========  ==========  ==========  ==========
figure                            3.0         scan_en     memory      port
                                                          gates       clocks
================================  ==========  ==========  ==========  ==========
setup at SS (flow)                -16.2       +12.2       +9.3        +13.1
hold at FF (flow)                 +9.3        +9.7        +8.5        +8.5
hold at FF, shift mode (flow)     not timed   +9.7        +8.5        +8.5
setup at SS, func (sign-off)      +18.5       +25.4       +21.3       +26.1
hold at FF (sign-off)             +5.8        +9.8        +8.0        +8.0
port registers from the mean      20.3        32.5        17.1        24.2
(sign-off ``clocks``)
hold buffers                      2,616       2,229       2,925       2,659
clock buffers                     1,382       1,163       1,130       1,156
clock gates                       178         178         226         226
cell area (um2)                   14,275.6    14,161.0    14,159.7    14,152.8
utilization, routed               60.8%       60.5%       60.5%       60.4%
RVT share, routed                 81.3%       92.3%       90.8%       93.1%
memory clocks at SS               231 to 251  219 to 260  254 to 285  254 to 284
register mean at SS               261.9       257.8       287.0       286.7
overflow, first / after repair    69 / 54     49 / 22     118 / 73    138 / 85
router violations                 0           0           0           0
================================  ==========  ==========  ==========  ==========

Sign-off's timing group (slack, clocks, electrical, sdc, constrained,
exceptions, corners, parasitics) passed on each of the three layouts, with
shift setup above +4.6 ns. The 16 chains shift in ``make scan-sim`` on all
three. The timing ECO stage ran on a damaged copy of the first layout
with both modes loaded (setup +1.8 ps, hold +0.5 ps after repair).

Not run: the whole sign-off (power, IR, DRC, LVS, the bench and
equivalence on these netlists), the ECO stage's equivalence, and the views.
The global-route overflow grew with the memory-gate RTL (118 tracks at the
first global route against 49) and detailed routing still closed it. The
memory-gate RTL and its in-use gates come with the tree that they give, so
the first two columns and the last two differ by more than the flow.
