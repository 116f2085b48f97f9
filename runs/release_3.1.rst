=====================================================
Release 3.1: power and area recovery at 1.15 GHz
=====================================================

Release 3.1 is release 3.0's block at the same 0.869 ns grade, in the same
outline, pins, macro places and spare grid, with the memories and the
enable-loaded registers clock-gated. The merged layout was built from
commit f278ec6 with eight threads and signed off by the whole sign-off run
(``signoff run signoff/grimsby_ifu.toml --record``)::

    PASS  power        4 of 4 items passed, 1510 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... cell_area_um2=13715 ... power_mw=75.428 ... setup_slack_ns=0.028979 hold_slack_ns=0.006302
    SIGNOFF PASS grimsby_ifu: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The project's checks (``make checks``) and both wrap runs passed on the same
layout. The release run from a clean checkout is in section Release
sign-off.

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

Each change was placed and routed on its own before it was merged.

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
Specification, section Clock gates; ``runs/register_gates.rst``). Alone,
they gave 97.65 mW and 14,000.7 um2 in a four-thread trial.

Flow (``runs/flow_3.1.rst``). The flow's functional session holds
``scan_en`` at 0 as sign-off does, and a shift mode from placement on
times ``scan_en`` and repairs hold on the shift paths. ``scan_en`` is
buffered by place, 32 pins a buffer: 662 buffers in 7 levels, against 1,252
in 11 levels in 3.0. The flow's routed setup figure now agrees with
sign-off's, and the pending row for its -16.2 ps is gone. The memory gates
hang on the register tree three levels above the nearest leaf, beside their
memories, each driving a buffer at the memory's pins. The registers that
capture the slow inputs may hang on a buffer of their own above their leaf
(at most 20 ps early).

Sizing and Vt recovery after routing were worked on as a stage of their
own on 3.0's routed layout, where they took 233 um2 and 0.085 mW of SS
leakage off with setup kept at 10 ps, but the stage was not finished in
time for the release run and is not in this release.

Before and after
================

3.0 is the release layout of commit 8333995, 3.1 the merged layout of commit
f278ec6, each from its whole sign-off run. Cell counts, hold buffers and the
Vt mix come from the flow's reports and ``make hold-buffers``,
utilization from ``make check-floorplan``, leakage from the Liberty
abstracts. Sign-off's power corner is TT.

====================================  ==========  ==========
figure                                3.0         3.1
====================================  ==========  ==========
workload power (mW)                   110.35      75.43
macros, estimate (mW)                 69.32       48.09
outside the macros (mW)               41.03       27.34
clock (mW)                            9.32        6.51
sequential (mW)                       21.55       10.88
combinational (mW)                    10.16       9.94
leakage at TT (mW)                    1.584       1.577
leakage at SS, abstract (mW)          1.888       1.837
leakage at FF, abstract (mW)          1.565       1.562
cell area (um2)                       14,275.6    13,714.7
synthesized cells                     76,620      69,924
clock gates                           178         375
clock buffers                         1,382       1,702
hold buffers                          2,616       3,258
setup at SS, func (ps)                +18.5       +29.0
hold at FF, both modes (ps)           +5.8        +6.3
setup at SS, shift (ns)               +4.69       +4.67
port registers from the mean (ps)     20.3        22.7
register mean arrival at SS (ps)      262.9       288.3
RVT share, routed                     81.3%       89.5%
utilization at the floorplan          56.9%       54.9%
utilization, routed                   60.8%       59.0%
static IR drop                        1.78%       1.25%
router violations                     0           0
====================================  ==========  ==========

The power outside the macros fell by 33.4%, against the goal of 5%, and the
workload power by 31.6%. Most of the sequential power went with the gated
groups, the clock power with the ``scan_en`` tree's effect on the tree
builder and with the gated leaves. The power table of the 3.1 layout is
``runs/power_table_3.1.txt``. Cell area fell by 561 um2, mostly through the
multiplexers that the exact gate enables removed and the smaller
``scan_en`` tree. The utilization at the floorplan is 1.1 points above the
check's lower edge, from the smaller netlist alone.

Hold buffers by class
=====================

``make hold-buffers`` on the 3.1 layout::

    6_final: 3258 hold buffers in 1966 chains
    class                     buffers   chains   chains by length (length:count)
    macro inputs                  306      265   1:227 2:35 3:3
    port-register inputs         1639      658   1:200 2:79 3:255 4:114 5:9 6:1
    other register inputs        1088      881   1:718 2:120 3:42 4:1
    output ports                    1        1   1:1
    other logic                   224      161   1:98 2:63
    hold buffers: 3258, 0 within 40 ps of setup

3.0 had 64 on macro inputs, 1,442 on port-register inputs (128 chains of
four or more), 1,089 on other register inputs, 2 at output ports and 19 on
other logic. Each flow change alone lowered the total (2,229 with the
``scan_en`` change, 2,659 with all flow changes on the memory-gate RTL,
``runs/flow_3.1.rst``), but the merged layout has 642 more than 3.0. The
register gates of fetch control put 149 more gated branches on the tree,
its mean arrival rose from 262.9 to 288.3 ps, and a gate hung a fixed three
levels above the leaf no longer lands ahead of the registers: the memories
are clocked at 249.5 to 299.1 ps at SS against the registers' 288.6 ps mean
(``make clock-report``), so hold into the later ones is met by buffers
again. The port-register rule moved 64 pins 5.7 to 14.1 ps early, and the
port-register chains of four or more are 124 against 128. The kit's HB
hold cells passed a pin-access trial on 3.0's routed layout (all 2,616 hold
buffers swapped in place and their 4,203 nets rerouted, with no router or
antenna violation), but they are not used in this release. These are listed
open.

Worst paths
===========

From sign-off's timing reports of the 3.1 layout:

======  ======  ======  ========  =============================================
mode    check   corner  slack     path
======  ======  ======  ========  =============================================
func    setup   SS      +29.0 ps  ``q_exp_ready`` to the exp queue head's gate
func    hold    FF      +6.3 ps   ``u_fetch_buffer1.bundle[8]`` to wave 28's
                                  ``redirect_pc[36]`` (scan input)
func    setup   FF      +183 ps   ``redir_valid`` to ``redir_ready``
shift   setup   SS      +4.67 ns  ``scan_in[9]`` into the literal store
shift   hold    FF      +6.3 ps   as in func
======  ======  ======  ========  =============================================

Global-route overflow
=====================

The smaller netlist did not clear it. The first global route exceeds the
adjusted capacity on 139 gcell edges by 147 tracks (M6 63, M4 55, M2 28),
and 69 tracks remain after repair (3.0: 69 and 54). All edges have free
tracks, and detailed routing ends with no violation::

    [INFO GRT-9010] 139 gcell edges exceed the adjusted capacity by 147 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (104.9, 58.1) (107.2, 60.4) um: 103% of what detailed routing can fill; 0.1% of the die is above 100%.
    [INFO GRT-9010] 69 gcell edges exceed the adjusted capacity by 69 tracks; all have free tracks.

No new attempt at it was made in this release, so it stays open as in 3.0.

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

A fresh clone of the repository with an empty ``build/`` built the layout
and its views with eight threads at commit f278ec6 (``make all views``).
The clone then moved to commit acce90c, whose changes since f278ec6 are the
recorded figures (``runs/signoff.csv``), the power table of 3.1, a CI step and
the specification's text, none of them an input of the layout, and ran
``make signoff``, which found the layout and views up to date and ran the
whole sign-off, the project's checks and both wrap runs::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS grimsby_ifu: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    make signoff rc 0 seconds 2332

Lock is not applicable outside the working tree, where ``signoff lock``
passes. The final DEF (md5 cafa1742) equals that of the recorded run, and
the five views that it built equal the committed ``views/3.1/`` byte for
byte. Release 3.1 is commit acce90c.

What was not run
================

The sizing and Vt recovery stage and the HB hold cells on the 3.1 layout,
and another overflow attempt. Flat chip timing with the block. The macros' views are
typical-only, so the macro power, IR drop and every path through a memory
are estimates.
