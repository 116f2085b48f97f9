=================================
Release 3.1: register clock gates
=================================

Release 3.0's power table (runs/power_table_3.0.txt) puts 10.2 mW of the
41.0 mW outside the macros in 7,364 registers that load under an enable and
hold through a multiplexer on a free clock. Commit ee3fc42 puts every such
group of eight or more outside the literal store, the fetch buffers and the
steering registers behind a clock gate (Grimsby-IFU Specification, section
Clock gates), and commit 6cc581e makes the DROPPED gate exact.

Duty and estimate
=================

A probe in the workload run, not kept, counted the cycles in which each
gate's enable is 1. The estimate takes 1.1 uW for each flop in each cycle
that its gate is closed (0.55 uW on ``axi_clk``).

================================  =====  ========  ==============  =========
group                             flops  duty      3.0 table (mW)  estimate
                                                                   (mW)
================================  =====  ========  ==============  =========
wave state and PC (32 gates)      2,688  7.71%     3.71            2.73
wave ``top`` (32)                 1,376  0.14%     1.91            1.51
wave redirect PC and kind (32)    1,504  0.77%     2.09            1.64
fill input and write stages (10)  608    4.44%     0.86            0.64
intake, window test, request (5)  336    4 to 52%  0.47            0.28
CSR registers (33)                656    0 to 81%  0.89            0.54
refusal counts and copies (3)     128    0 to 23%  0.18            0.12
held literal pointers (2)         40     35%       0.06            0.03
all 149 gates                     7,336            10.17           7.49
================================  =====  ========  ==============  =========

The slot counters load in 73 to 81% of the cycles and save little. The
redirect intake entries load whenever ``redir_ready`` is 1 with the write
pointer on them, about half the cycles each. Loading them only on a
handshake would halve that, but the enable would then take ``redir_valid``,
whose 520 ps budget leaves about 160 ps for a gate enable.

Synthesis
=========

=============================  ==============  ==============  ==============
figure                         3.0             ee3fc42         6cc581e
=============================  ==============  ==============  ==============
cells                          76,632          70,220          69,210
area                           15,368.1 um2    14,847.2 um2    14,732.4 um2
registers                      19,009          19,009          19,009
clock gates                    110             259             259
utilization at the floorplan   56.3%           54.6%           54.2%
=============================  ==============  ==============  ==============

The saving comes from the hold multiplexers that exact enables remove
(about 4,200 AO32 cells and their select buffers), less 39 um2 of gates.
The DROPPED change itself is a few gates, and the rest of the 115 um2
between the two columns is synthesis finding another mapping.

Layout trials
=============

Each RTL was taken through the flow with four threads and checked with
sign-off's ``slack``, ``power`` and ``placement`` checks. No other 3.1
change is in them.

=================================  ==============  ==============  ==============
figure                             3.0 release     trial 1         trial 2
                                                   (ee3fc42)       (6cc581e)
=================================  ==============  ==============  ==============
power (sign-off)                   110.35 mW       98.20 mW        97.65 mW
outside the macros                 41.03 mW        28.87 mW        28.35 mW
clock power                        9.32 mW         6.50 mW         6.13 mW
sequential power                   21.55 mW        12.22 mW        12.18 mW
leakage (sign-off)                 1.584 mW        1.591 mW        1.591 mW
cell area (sign-off)               14,275.6 um2    14,152.6 um2    14,000.7 um2
setup, func, SS (sign-off)         +18.5 ps        -0.3 ps         +14.7 ps
hold, func, FF (sign-off)          +5.8 ps         +9.2 ps         +8.4 ps
clock buffers                      1,380           1,547           1,411
hold buffers                       2,616           3,311           3,371
core_clk mean insertion, SS        261.9 ps        312.3 ps        287.0 ps
clock wire at the tree stage       39,799 um       58,966 um       58,659 um
overflow, first route / repaired   69 / 54         94 / 35         85 / 33
router violations                  0               0               0
=================================  ==============  ==============  ==============

The workload ran the same 27,471 cycles and passed on each final netlist.
Power outside the macros fell by 12.7 mW (30.9%) in trial 2, more than the
estimate, because most of the tree's buffers now sit behind closed gates.
The macro power is unchanged. Fetch control's registers fell from 9.42 to
0.94 mW and the CSR's from 1.25 to 0.43 mW.

Every gate enable meets setup. Placement, with ideal clocks, gave at least
141 ps at every new enable in trial 1. On the routed trials sign-off gave
45.5 and 47.3 ps at the request register's gate, 61 to 81 ps at the window
test and issue gates, and more than 100 ps at every other new gate, with
the gates' clock pins 75 to 120 ps ahead of their registers. No gate was
dropped for timing.

The cell area fell by 275 um2 in trial 2 and by 123 um2 in trial 1,
against 521 and 636 um2 in synthesis:

=============  ==========  ==========  ==========
cells          3.0 (um2)   trial 1     trial 2
=============  ==========  ==========  ==========
logic          6,683.3     6,321.7     6,181.3
clock buffers  235.1       383.7       363.3
clock gates    28.9        68.0        68.0
hold buffers   224.2       275.4       283.7
=============  ==========  ==========  ==========

A wave's PC, redirect PC and ``top`` bits are placed beside the logic of
each bit, so one wave's gate spans 30 to 60 um of fetch control, and its 43
to 84 registers need four to seven buffers below it. Leaf clusters of the
tree hold fewer than eight flops of any one wave, so the gates are not
cloned. A trial that left the 96 per-wave gates out built a tree of 1,308
buffers with 40,107 um of wire and a latency of 282 to 302 ps at the tree
stage, so these gates account for the longer and larger tree. Trial 2 is
0.7 um2 above the 14,000 um2 goal, so the goal still rests on the sizing
stage.

Trial 1 missed setup by 0.3 ps on the fill check, from ``fill_in_addr``
through the window test to ``fill_we_1``, with the launch behind the fill
input gate clocked 53 ps after the capture. A further trial with the fill
input's address, tag, select and error on the free clock missed by 13.4 ps
on the same path, its launch 56 ps after the capture on free leaves, so
that gate was kept. In trial 2 the path has +16.7 ps. The path has four or
five more levels after the window test's compare than in 3.0, and its
slack moves with the tree's skew from trial to trial.

Hold at FF where a multiplexer left an input path (sign-off, trial 2)::

    +26.7  redir_pc -> intake_pc_0         +28.4  redir_pc -> intake_pc_1
    +30.4  redir_kind -> intake_kind_1     +31.4  redir_wave -> intake_wave_0
    +18.9  ic_fill_data -> fill_in_word    +17.4  ic_fill_addr -> fill_in_addr
    +20.4  ic_fill_tag -> fill_in_tag      +24.7  ack_data -> s_axi_rdata
    +27.3  w_data -> weight_byte           +71.1  ic_fill_valid -> word gates
    +82.1  ic_req_ready -> request gate

The worst hold ends stay the ungated AXI capture registers (+8.4 ps from
``s_axi_awaddr``).

Function
========

``make lint`` gives the 93 warnings of 3.0 (time scales, kit models and
``scan_in``). All twelve bench runs, ``make wrap``, ``make dropped-wrap``,
their failing counterparts and ``make xcheck-rtl`` pass on both RTL
versions. Sign-off's ``design``, ``bench`` (Verilator), ``coverage`` (99.5%
of lines and branches) and ``mutants`` (29 of 30, 18 of 20 in control)
pass on commit ee3fc42. One control mutant survives that 3.0 did not draw:
wave 1's epoch bit 0 stuck at 1. The one branch left uncovered there was
DROPPED's hold, which the gate then reached only at saturation, so the
DROPPED gate now opens only below saturation and the branch is gone.

Not run: the whole sign-off, ``make equiv``, the scan shift simulation,
``gatesim``, IR drop, and the function checks on the DROPPED change.
