==========================================
Release 3.1: memory clock arrival at SS
==========================================

The plan clocks each memory one tree level above its own clock buffer, so
that the memories keep the 238 to 240 ps arrival at SS on which the hold of
their inputs rests. Release 3.0 measured that figure with the clock report
(``make clock-report``) on the routed layout with its extracted SPEF, one
corner a session, as each pin's arrival midway between its early and late
arrival. The figures below are measured the same way.

Cause
=====

The tree stage hung each memory clock gate a fixed three levels above the
nearest register leaf. The 149 register clock gates of 3.1 put gated
branches on the tree, so that its levels differ by up to 50 ps between
branches and the register mean rose to 288.6 ps at SS. On the 3.1 layout the
memories came out at 249.5 to 299.1 ps at SS, and 306 hold buffers sat on
the macro inputs (265 chains of up to three), against 64 in 3.0::

    u_fetch_buffer0.g_macro[0].u_sram.u_macro/clk    core_clk  early   229.3  late   269.6  mean   249.5
    u_fetch_buffer1.g_macro[1].u_sram.u_macro/clk    core_clk  early   272.0  late   326.2  mean   299.1
    macros               16 pins  min   249.5  mean   286.9  max   299.1  skew   49.6 ps

Fix
===

The tree stage now times each memory's clock pin and chooses where its gate
hangs (commit c1db703). Each gate is clocked through a tap buffer of its own,
which sits beside the driver or the nearest load of an inner tree net and
drives the long wire to the gate. The nets are ranked by predicted arrival,
the first four are tried, and the gate stays on the one timed nearest the
target. The tap buffer's size then trims the rest, and the new cells are
legalized before the last pass. The memory gates take the LVT twin of their
cell. The target is 256 ps in the stage's own placement estimate, which read
the memory clocks 12 to 22 ps (17 ps on average) later than the routed
extraction in the third trial below, and 13 to 20 ps later in the run of
the table.

Before and after
================

Both columns are built with four threads from the same synthesized netlist
and the same placement (``4_place.def`` md5 81c88d5b). "Before" is the flow
of commit a02cde8, and it reproduces the figures of the 3.1 release layout
exactly (3,258 hold buffers in the same classes, memories at 249.5 to
299.1 ps). "After" is the flow of commit c1db703, whose scripts differ from
those of the run in two comments only. Arrivals come from ``make
clock-report``, hold buffers from ``make hold-buffers``, cell area from the
final DEF without taps and fill, leakage from OpenROAD's ``report_power``
on the routed layout with the slow Liberty and SPEF (macros included), and
slack from ``signoff run signoff/grimsby_ifu.toml --only
timing,clocks,placement,macros`` (after) and the release record (before).
That sign-off run passed all ten of its checks, with a clock-pin slew of
33.0 ps at TT against the limit of 60 ps::

    PASS  slack        36 of 36 items passed, 317 s
    PASS  clocks       16 of 16 items passed, 1445 s
    figures: ... cell_area_um2=13679 period_ns=0.869 setup_slack_ns=0.030875 hold_slack_ns=0.009263 ...
    SIGNOFF PARTIAL grimsby_ifu (not signed off): 10 passed; not run: lock, design, bench, ...

=======================================  ==================  ==================
figure                                   before              after
=======================================  ==================  ==================
memory clocks at SS (ps)                 249.5 to 299.1      234.5 to 250.5
memory clocks at SS, mean (ps)           286.9               240.1
memory clocks at FF (ps)                 147.6 to 181.7      141.9 to 150.3
register mean at SS / FF (ps)            288.6 / 173.5       293.4 / 176.8
port registers from the mean, SS (ps)    21.4                19.9
hold buffers, macro inputs               306                 0
hold buffers, port-register inputs       1,639               1,634
hold buffers, other register inputs      1,088               883
hold buffers, output ports               1                   51
hold buffers, other logic                224                 14
hold buffers, all                        3,258               2,582
clock buffers                            1,702               1,719
cell area (um2)                          13,714.7            13,678.7
LVT cells, routed                        8,695               15,133
RVT share, routed                        89.5%               81.6%
leakage at SS, report_power (mW)         1.838               1.884
setup at SS, func, sign-off (ps)         +29.0               +30.9
hold at FF, both modes, sign-off (ps)    +6.3                +9.3
port window, sign-off clocks (ps)        22.7                18.0
fetch-buffer input setup at SS (ps)      +34.2 to +51.8      +34.1 to +49.6
hold at FF on the memory inputs (ps)     +12.1 to +36.2      +23.3 to +57.2
setup at SS into the gate enables (ps)   +99.9 to +368.5     +97.2 to +345.7
=======================================  ==================  ==================

Fifteen of the sixteen pins lie within 234.5 to 243.8 ps. The write clock
of ``u_literal_store0.u_macro0`` (250.5 ps) was 11 ps off the target in the
stage's estimate, where no tried net came nearer. The port 1 fetch-buffer
gates keep 109 to 116 ps of setup at SS on their enables (100 to 124 ps
before), and the literal-store read gates 97 to 116 ps (106 to 143 ps
before).

Two costs remain. The memories are now clocked about 50 ps ahead of the
registers that drive their addresses. The repair after the tree turned about
6,400 more cells to LVT, most likely on the S0 address paths, whose setup
into the memories is as before, so the RVT share fell from 89.5% to 81.6%
and leakage at SS rose by 0.046 mW to 1.884 mW, 0.004 mW inside the goal
of 1.888 mW. The tap buffers load the second-level nets that they hang on,
which come 1 to 4 ps later at FF (8 ps below one of them), and the
registers' mean at FF moved 3.3 ps later. The output
registers' hold is counted from that mean, so 50 single hold buffers came
at the output ports.

Trials
======

All on the same placement, routed.

#. Gates hung straight on the tree nets within 40 um of their memories. The
   nets early enough lie farther away, and in the stage's estimate the
   literal stores came to 259 to 266 ps while the fetch buffers stayed at
   310 to 360 ps. Not routed.
#. Gates hung straight on the nets within 120 um. The memories came out at
   213.6 to 248.2 ps with no hold buffer on their inputs, but the long
   wires on the second-level nets made the registers below them later,
   port 1's fetch-buffer registers by 12.9 ps at FF, and the port-register
   inputs took 2,099 hold buffers (chains of up to seven on
   ``ic_fill_data``), 3,197 in all.
#. Tap buffers as above, but placed unlegalized and chosen without the
   wire's delay: 240.5 to 263.8 ps, 2 hold buffers on macro inputs and
   2,735 in all. Between the choice and the end of the stage the arrivals
   moved by up to 10 ps, mostly through legalization.

Not run
=======

The whole sign-off (power, leakage, IR drop, routing, DRC, LVS, the bench,
equivalence and the netlist simulations), the views, and the project's own
checks other than the clock and hold buffer reports. The power on the
workload and sign-off's own leakage figure are therefore unmeasured on
this layout. A setup guard on the memory inputs that would
spare the LVT swaps, and one shared tap buffer a memory group that would
load the second-level nets less, were not tried.

In the release layout
=====================

Merged with the hold cells, the recovery stage and the placement density of
0.56 (run records, Release 3.1), the same target gives memories at 243.8 to
257.0 ps at SS (mean 251.2 ps) against the registers' mean of 274.1 ps, so
they lead the registers by 22.9 ps on average, as in 3.0 (238 to 240 ps
against 262.9 ps). The stage's estimate read them 0 to 12 ps later than the
routed extraction there (6.2 ps on average), against 12 to 22 ps on the
first 3.1 placement, so the plan's 238 to 240 ps is missed by 6 to 19 ps.
161 hold buffers stand on macro inputs (chains of one, and one of two), and
the whole layout has 2,155. The extra LVT cells of the change alone went
back to RVT in the recovery stage (95.1% RVT routed).
