=====================================================
Release 3.1: power and area recovery at 1.15 GHz
=====================================================

Release 3.1 is release 3.0's block at the same 0.869 ns grade, in the same
outline, pins, macro places and spare grid, with the memories and the
enable-loaded registers clock-gated, hold cells allowed, and cells sized
down and taken back to RVT after routing. The release layout is the flow of
commit d29fc2c, built with eight threads. Its whole sign-off run
(``signoff run signoff/grimsby_ifu.toml --record``, 2,106 s on eleven
CPUs) ended in ``SIGNOFF PASS grimsby_ifu: 29 passed`` (not applicable:
frozen, antenna, levels, faults, record) and wrote ``runs/signoff.csv``.

The project's checks (``make checks``), both wrap runs and ``make
hold-buffers`` passed on the same layout. The release run from a clean
checkout is in section Release sign-off.

A first 3.1 layout, built from commit f278ec6 at a placement density of
0.62 without the recovery stage, was signed off at commit acce90c with
75.43 mW and 13,714.7 um2 (column "3.1 first" below). It is superseded by
the release layout, which adds the recovery stage, the hold cells, the
placement density of 0.56 and the memory clock taps, and is not a release.

Power table of 3.0
==================

``runs/power_table_3.0.txt`` sums sign-off's per-instance power of 3.0's
release layout (commit 8333995) by unit and register group, with the share
of registers behind a clock gate. It was made by ``scripts/power_table.py``,
which fails on an unparsed line of the instance list (seen on a list with
one field cut). Logic is counted with the nearest register or memory that it
feeds. The macros took 69.3 of 110.3 mW, of which 49.5 mW was the internal
power of the 16 memory clock pins, charged on every edge whatever the chip
enable does, and 18 mW the 1.5 mW a macro that sign-off adds. Of the 41.0
mW outside the macros, 10.2 mW went to 7,364 registers that load under an
enable on a free clock::

    u_fetch_ctrl.g_wave[*].redirect_pc[*]       1440 enable     0%    1.997      1.387
    u_fetch_ctrl.g_wave[*].pc[*]                1440 enable     0%    1.992      1.383
    u_fetch_ctrl.g_wave[*].top[*]               1376 enable     0%    1.907      1.386
    u_literal_store0.in_use[*]                   512 enable     0%    0.712      1.391

An ungated flop drew about 1.39 uW and a gated queue entry flop about 0.29
uW.

Changes
=======

Each change was placed and routed on its own before it was merged. The
first three are those of the first 3.1 layout.

Memory clock gates (review row J1). Each fetch-buffer memory's clock and
each literal-store memory's read and write clocks stand behind a gate of
their own (Grimsby-IFU Specification, section Memory clocks). A
fetch-buffer gate opens on any ready wave of its port or a fill, a superset
of the late pick that drives the memory's enable. The literal-store gates
open on the read and write enables themselves, which come from registers
through a few gates. RTL assertions check that each gate is open whenever
its memory's enable is asserted, and ``make clock-gate-bad`` (in CI) shows
one firing on a fetch-buffer gate without its fill term. The same commit
gates each wave's 32 literal in-use bits. On the workload the fetch-buffer
gates are open in 96.6% of the cycles, the literal-store gates of the
memories holding lanes 0 and 1 in 35.0%, and those of lanes 2 and 3
never, since the workload uses no third literal. Alone, with 3.0's flow,
the change gave 87.0 mW (macros 48.1 mW, outside them 38.9 mW). The macro
part rests on the abstract views, which charge an idle edge as much as an
access, so it is an estimate.

Register clock gates. 149 gates on the enable-loaded groups of fetch
control, the CSR, the refusal counters and decode (Grimsby-IFU
Specification, section Clock gates; run records, Release 3.1: register
clock gates). Alone,
they gave 97.65 mW and 14,000.7 um2 in a four-thread trial.

Flow (run records, Release 3.1: flow modes, memory clock gates and port
register clocks). The flow's functional session holds
``scan_en`` at 0 as sign-off does, and a shift mode from placement on
times ``scan_en`` and repairs hold on the shift paths. ``scan_en`` is
buffered by place, 32 pins a buffer: 662 buffers in 7 levels, against 1,252
in 11 levels in 3.0. The flow's routed setup figure now agrees with
sign-off's, and the pending row for its -16.2 ps is gone. In the first 3.1
layout the memory gates hung on the register tree three levels above the
nearest leaf, beside their memories, each driving a buffer at the memory's
pins; the memory clock taps below replace that. The registers that
capture the slow inputs may hang on a buffer of their own above their leaf
(at most 20 ps early).

Hold cells (review row J2). The kit's HB1 to HB4 hold cells are allowed to
hold repair alone after ``make hold-cell-trial`` swapped every hold buffer
of the first 3.1 route (3,258) and of 3.0's route (2,616) for them in place
and rerouted their nets with no router or antenna violation (commit
7864b83; run records, Release 3.1: sizing and Vt recovery, hold cells).

Recovery stage. ``make recover`` runs after routing and before the finish
and timing ECO stages (commit 9300a32). It takes out repair buffers,
downsizes cells and takes them back to RVT wherever setup keeps 10 ps at
SS and hold keeps its margin, in both modes, then routes the changed nets
again. On the first 3.1 layout's placement it moved 2,230 cells to RVT,
made 4,448 smaller and took out 894 buffers, for 13,467.0 um2 and 74.79 mW
(same record). It leaves the 636 drivers of output ports as repair sized
them (commit d29fc2c): a smaller or RVT driver still meets the port load of
the specification, but the Liberty abstract then drives a larger load at
the top much more slowly, and the rise transition of ``q_exp_valid`` at
the table's largest load had moved by 317 ps against the first 3.1
abstract. With the drivers kept it moves by 89 ps.

Placement density 0.56 (commit 216c802). At 0.62 the placer filled fetch
control and the steering crossbar to the target while the die's edges
stayed sparse, and global routing overflowed over both. At 0.56 the first
global route, four threads, exceeded the adjusted capacity by 83 tracks
against 147, the route stage's setup rose by 9.2 ps and its hold by 4.9 ps
(run records, Release 3.1: global-route overflow).

Memory clock taps (commit c1db703). With the 149 register gates the tree's
levels differed by up to 50 ps between branches, and memory gates hung a
fixed three levels above the nearest leaf came out at 249.5 to 299.1 ps at
SS, behind the registers' mean of 288.6 ps, with 306 hold buffers on the
macro inputs. The tree stage now times each memory's clock pin and clocks
its gate through a tap buffer from the inner tree net that brings the pin
nearest its target. Alone, on the first 3.1 placement, the memories came to
234.5 to 250.5 ps with no hold buffer on their inputs and 2,582 in all
(run records, Release 3.1: memory clock arrival at SS).

Attempts taken back
-------------------

* A recovery floor of 12 ps instead of 10 (commit a977094): the flow read
  +12.0 ps, sign-off +7.8 ps against +9.7 ps with the 10 ps floor, since
  sign-off's extraction differs from the flow's net by net. Reverted in
  commit f7aa0d5.
* Two placement attempts against the overflow, padding the gates behind
  the line-top registers (overflow 149 and 91 tracks) and padding all of
  fetch control (route stage setup +0.1 ps) (run records, Release 3.1:
  global-route overflow).
* Three ways of hanging the memory gates: straight on tree nets within 40
  um (not routed, fetch buffers at 310 to 360 ps), within 120 um (3,197
  hold buffers) and tap buffers unlegalized (2,735) (run records, Release
  3.1: memory clock arrival at SS).

Before and after
================

3.0 is the release layout of commit 8333995, "3.1 first" the layout of
commit f278ec6 and 3.1 the release layout of commit d29fc2c, each from its
whole sign-off run. Cell counts, hold buffers and the Vt mix come from the
flow's reports and ``make hold-buffers``, utilization from ``make
check-floorplan``, leakage at SS and FF from the Liberty abstracts, clock
arrivals from ``make clock-report``. Sign-off's power corner is TT.

====================================  ==========  ==========  ==========
figure                                3.0         3.1 first   3.1
====================================  ==========  ==========  ==========
workload power (mW)                   110.35      75.43       74.75
macros, estimate (mW)                 69.32       48.09       48.09
outside the macros (mW)               41.03       27.34       26.66
clock (mW)                            9.32        6.51        6.52
sequential (mW)                       21.55       10.88       10.97
combinational (mW)                    10.16       9.94        9.17
leakage at TT (mW)                    1.584       1.577       1.571
leakage at SS, abstract (mW)          1.888       1.837       1.786
leakage at FF, abstract (mW)          1.565       1.562       1.559
cell area (um2)                       14,275.6    13,714.7    13,419.2
synthesized cells                     76,620      69,924      69,924
clock gates                           178         375         375
clock buffers                         1,382       1,702       1,586
hold buffers                          2,616       3,258       2,155
setup at SS, func (ps)                +18.5       +29.0       +8.5
hold at FF, both modes (ps)           +5.8        +6.3        +6.2
setup at SS, shift (ns)               +4.69       +4.67       +4.65
port registers from the mean (ps)     20.3        22.7        19.5
register mean arrival at SS (ps)      262.9       288.3       274.1
memory clocks at SS (ps)              238 to 240  249.5 to    243.8 to
                                                  299.1       257.0
RVT share, routed                     81.3%       89.5%       95.1%
utilization at the floorplan          56.9%       54.9%       54.9%
utilization, routed                   60.8%       59.0%       58.0%
overflow, first route / repair        69 / 54     147 / 69    92 / 46
static IR drop                        1.78%       1.25%       1.25%
router violations                     0           0           0
====================================  ==========  ==========  ==========

The power outside the macros fell by 35.0%, against the goal of 5%, and the
workload power by 32.3%, against 5%. Most of the sequential power went with
the gated groups, the clock power with the ``scan_en`` tree's effect on the
tree builder and with the gated leaves. Against the first 3.1 layout the
combinational power fell by 0.77 mW, with the recovery stage's smaller
cells. Cell area fell by 856 um2 against 3.0, 187 um2 of it in the recovery
stage of the release layout, and leakage at SS by 0.102 mW. The power table
of the release layout is ``runs/power_table_3.1.txt``. The setup slack fell
to +8.5 ps, since the recovery stage spends slack down to its floor of 10
ps, judged in the flow's timer (section Open).

Hold buffers by class
=====================

``make hold-buffers`` on the release layout::

    6_final: 2155 hold buffers in 1671 chains
    by the pins that its chain reaches: macro 161, register 1750, other logic 189, output port 62 (a chain may reach several)
    class                     buffers   chains   chains by length (length:count)
    macro inputs                  161      160   1:159 2:1
    port-register inputs          964      572   1:291 2:182 3:95 4:4
    other register inputs         885      799   1:720 2:72 3:7
    output ports                   62       62   1:62
    other logic                    83       78   1:73 2:5
    hold buffers: 2155, 49 within 40 ps of setup

3.0 had 64 on macro inputs, 1,442 on port-register inputs (128 chains of
four or more), 1,089 on other register inputs, 2 at output ports and 19 on
other logic, 2,616 in all, and the first 3.1 layout 3,258. The release
layout has 2,155. The memory clock taps bring the memories back ahead of
the registers, so 161 buffers feed macro pins against 306. The port
registers lie within 19.5 ps of the register mean at SS (sign-off
``clocks``), and the port-register chains of four or more are 4
against 128 in 3.0: hold repair now uses the HB cells, which alone took
them from 124 to 1 on the first 3.1 placement (run records, Release 3.1:
sizing and Vt recovery, hold cells). The output ports took 62 buffers
against 1, as in the memory clock taps' own run, where the tap buffers'
loads made the registers' mean at FF later, from which the output
registers' hold is counted. Hold at FF is met in both modes in sign-off
(+6.2 ps).

Worst paths
===========

From sign-off's timing reports of the release layout:

======  ======  ======  ========  =============================================
mode    check   corner  slack     path
======  ======  ======  ========  =============================================
func    setup   SS      +8.5 ps   ``q_sfu_ready`` to the ``sfu`` queue head's
                                  gate (``u_queue_sfu.u_head_gate.u_icg``)
func    hold    FF      +6.2 ps   ``scan_in[5]`` to the CSR's
                                  ``g_slots[1].count[30]``
func    setup   FF      +175 ps   ``redir_valid`` to ``redir_ready``
func    hold    SS      +37.2 ps  wave 14's ``prs_l1_q`` to its ``pc[2]``
shift   setup   SS      +4.65 ns  ``u_literal_store0.lit_resp_valid`` to
                                  ``scan_out[0]``
shift   hold    FF      +6.2 ps   as in func
======  ======  ======  ========  =============================================

The second path at SS, ``q_sfu_ready`` into the ``sfu`` queue's
``q_valid``, has +11.9 ps. Both start at the queue's ready input, whose
budget the SDC sets, and end in the same queue.

Global-route overflow
=====================

The smaller netlist with the placement density of 0.56 did not clear it.
The release layout's first global route exceeds the adjusted capacity on 87
gcell edges by 92 tracks, and 46 tracks on 45 edges remain after repair
(first 3.1 layout: 147 and 69, 3.0: 69 and 54). Every such edge has free
tracks below the adjustment, and detailed routing ends with no violation.
The router's lines are in the tools' log excerpts (Log excerpts, section
Release 3.1 layout). Three attempts were made, one kept (run records,
Release 3.1: global-route overflow); the overflow stays open.

Function
========

The revision 2 testbench passes unmodified on the RTL and both netlists
(sign-off ``bench`` and ``gatesim``), with coverage of 99.5% of lines and
99.7% of branches. Mutants: 30 of 30 and 18 of 20 in control logic. The two
survivors are in fetch control: wave 1's ``epoch[0]`` stuck at 1, and the
held-bit select of the redirect's window test (``head_pc[4]``), which also
survived in 3.0. The bench is locked, so their tests wait for its next
revision. ``make equiv``, the scan shift simulation of all 16 chains, the
reset X checks and both wrap runs passed.

Layout
======

.. image:: layout_3.1.png

Release sign-off
================

A fresh clone of commit 722b02e with an empty ``build/`` ran ``make
signoff``, with eight threads on eleven CPUs (``taskset -c 0-10``). It
built the layout from synthesis and its views, ran the whole sign-off, the
project's checks and both wrap runs::

    PASS  mutants      2 of 2 items passed, 2921 s
    PASS  clocks       16 of 16 items passed, 4467 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=13419 ... power_mw=74.754 period_ns=0.869 setup_slack_ns=0.00846 hold_slack_ns=0.006162 ...
    SIGNOFF PASS grimsby_ifu: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    make signoff rc 0 seconds 7050

Lock is not applicable outside the working tree, where ``signoff lock``
passes. No project check failed. The final DEF (md5 0ba860e4) equals that of
the recorded run, and the five views that it built equal the committed
``views/3.1/`` byte for byte; the LEF, pin order and spare map equal
``views/3.0/``'s. The flow took 27 minutes, 16 of them in the recovery
stage, and the sign-off 75 minutes, most of it in its ``clocks`` check. A
continuous-integration run of the same commit shared the machine during its
last 21 minutes. Commits after 722b02e change only records, documents and
CI's CPU sets (commit 184ce47). Release 3.1 is commit 722b02e.

Skew between the clock pins
===========================

The integration notes gave the window of the 1.0 layout at 0.952 ns for the
skew that the top may leave between the clock pins (29.7 ps late, 40.3 ps
early), while the 3.1 run record of the register gates read hold at FF of
+24.7 ps on ``ack_data`` to ``s_axi_rdata`` on a trial layout. The release
layout was rebuilt from a fresh clone of 722b02e (final DEF md5 0ba860e4,
equal to the recorded one), and ``make crossing-report`` ran on it at both
corners::

    clock crossing report, corner slow, 6_final.def with 6_final_slow.spef
      core_clk to axi_clk  setup   227.5 ps over    45 endpoints, worst u_csr.ack_error/QN to u_csr.s_axi_rdata[11]/D
      core_clk to axi_clk  hold     96.0 ps over    45 endpoints, worst u_csr.ack_data[15]/QN to u_csr.s_axi_rdata[15]/D
      axi_clk  to core_clk setup    25.4 ps over   240 endpoints, worst u_csr.req_write/QN to u_csr.ack_data[10]/D
      axi_clk  to core_clk hold    100.0 ps over   240 endpoints, worst u_csr.req/QN to u_csr.ack/D
    clock crossing report, corner fast, 6_final.def with 6_final_fast.spef
      core_clk to axi_clk  setup   526.8 ps over    45 endpoints, worst u_csr.ack_error/QN to u_csr.s_axi_rdata[30]/D
      core_clk to axi_clk  hold     44.4 ps over    45 endpoints, worst u_csr.ack_data[15]/QN to u_csr.s_axi_rdata[15]/D
      axi_clk  to core_clk setup   420.2 ps over   240 endpoints, worst u_csr.req_write/QN to u_csr.ack_data[10]/D
      axi_clk  to core_clk hold     34.8 ps over   240 endpoints, worst u_csr.req/QN to u_csr.ack/D

(Register names are shortened by their cell suffixes.) A late ``axi_clk``
pin is bounded by the smaller of hold into ``axi_clk`` and setup out of it,
25.4 ps, and an early one by the smaller of the other two, 34.8 ps. Against
1.0 the late side moved from hold to setup, because the AXI request reaches
``core_clk`` in one period of 0.869 ns. The integration notes, section
Release 3.1, now give this window, and the 1.0 section says that its window
is 1.0's. The 3.0 layout's window is in the 3.0 run record.

Open
====

* Sign-off reads setup at SS at +8.5 ps, under the 10 ps that the recovery
  stage keeps. The stage judges its floor in the flow's timer on the flow's
  extraction, which reads the worst path (``q_sfu_ready`` into the ``sfu``
  queue head's gate) at +10.0 ps. Sign-off's extraction differs from the
  flow's net by net, so a higher floor did not carry over (+12 ps in the
  flow gave +7.8 ps in sign-off). The limit, 0 ps, is met.
* The memories arrive at 243.8 to 257.0 ps at SS, 6 to 19 ps later than the
  plan's 238 to 240 ps. The tree stage's estimate read them 0 to 12 ps late
  against the routed extraction on the release placement, against 12 to 22
  ps on the first 3.1 placement for which its target of 256 ps was set.
  They still lead the registers by 22.9 ps on average, as in 3.0.
* Global routing overflows by 92 and 46 tracks before detailed routing.
* Two mutants survive in fetch control (section Function).
* CI took 30 min 58 s for commit 184ce47, 58 s over its aim, with the
  recovery stage in the layout lane (run records, CI time).

What was not run
================

Flat chip timing with the block. The combined overflow attempt (density
0.56 with fetch control padded more narrowly). The macros' views are
typical-only, so the macro power, IR drop and every path through a memory
are estimates.
