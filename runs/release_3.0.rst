======================================
Release 3.0: the 1.15 GHz speed grade
======================================

Release 3.0 lays out revision 2 anew at ``core_clk`` 0.869 ns and
``axi_clk`` 1.738 ns, in the outline, pins, macro places and spare grid of
release 2.0 (Grimsby-IFU Specification, section Release 3.0 timing
changes). Every other limit is unchanged. The RTL and bench are those of
the lock: release 2.1's two patches applied unchanged, with the RTL then
changed for timing at the causes below.

Slack is in ps at SS for setup and at FF for hold. "Flow" figures are the
flow's own reports (placement parasitics before routing, extracted ones
after it), "groups" figures come from ``make path-groups`` (OpenROAD on the
stage's DEF), and the rest are sign-off's. Trials ran with six or seven
threads and the release layout with eight, the flow's default; the padded
layout's seven- and eight-thread builds gave the same figures.

First synthesis and placement
=============================

The revision 2 RTL as merged (commit e17c643), before any change, was
synthesized and placed at 0.869 ns with scan, clock gates, 5% OCV and the
specification's uncertainty.

================================  ====================  ====================
figure                            2.0 at 0.952 ns       3.0 RTL unchanged,
                                                        0.869 ns
================================  ====================  ====================
synthesized cells                 75,233                76,248
synthesized area                  not recorded          15,303.4 um2
synthesis estimate of the miss    not recorded          166 ps
utilization at the floorplan      56.3% (55.7% less     56.6% (56.0% less
                                  spares)               spares)
placement WNS / TNS (flow)        -4.4 / not recorded   -43.0 / -7,469.5
failing ends (groups)             not recorded          572 in 35 groups
RVT share at placement            not recorded          67.7%
================================  ====================  ====================

The failing groups at placement, worst first (``make path-groups``)::

     worst   ends  start -> end
     -40.4    143  u_decode1.r3_wave[] -> u_literal_store1.in_use[]
     -40.1     26  u_decode1.r3_wave[] -> u_issue_arb1.g_credit[].credit[]
     -39.5      8  u_decode1.r3_wave[] -> u_decode1.s_slot_data[]
     -34.6      6  u_fetch_ctrl.g_wave[].distance[] -> u_fetch_ctrl.g_wave[].ready_q
     -32.2     32  u_fetch_ctrl.moved_line[] -> u_fetch_ctrl.g_wave[].redirect_keep
     -31.9    124  u_decode0.r3_wave[] -> u_literal_store0.in_use[]
     -30.4     10  u_fetch_ctrl.intake_read -> u_fetch_ctrl.g_wave[].ready_q
     -29.8      8  u_fetch_ctrl.g_wave[].ready_q -> u_fetch_buffer0.g_macro[].u_sram.u_macro
     -26.9      1  port q_salu_ready -> u_queue_salu.body_count[]
     -20.1      1  port q_exp_ready -> u_queue_exp.body_count[]
     -15.8      9  u_issue_arb1.g_credit[].credit[] -> u_fetch_buffer1.g_macro[].u_sram.u_macro
     -13.4      1  u_fetch_ctrl.fill_in_tag[] -> u_fetch_ctrl.fill_write
     -11.5     27  port scan_en -> u_literal_store1.skid_data[][]

The unchanged RTL was also taken through the whole flow to see what the
tree and route stages' repair leave: setup -5.7 (flow), -1.8 in sign-off's
``slack`` (9 endpoints, all from ``u_decode0.r3_wave`` into
``u_literal_store0.in_use``), hold +10.0 (flow), 2,578 hold buffers, and a
first global route with 35 tracks of overflow on 35 gcell edges.

Fixes at their causes
=====================

Each fix was placed on its own from e17c643 and then merged. Figures are
the placement's, from the commit message of each change.

``ifu_literal_store`` (H1, commit ffe4c09). The free-lane count and the
group choice read the S3 wave's 32 in-use bits through a 16-way select on
``r3_wave``, about 280 ps of a 27-level path that also reached the slot
register, the held pointer and, through ``alloc_ok`` and the advance, the
issue credits and the fetch ready flags. A registered copy of the in-use
word of the wave that S3 holds, loaded at every edge from the S2 wave and
from itself with that edge's release and allocation applied, starts the
count from a flop.

``ifu_unit_queue`` (H2, commit 554bbd7). Synthesis had folded the take
choice into the body count's adder as a carry-in (9 levels from
``q_salu_ready``) and given the occupancy a load enable built from
``q_ready``. Every register that a pop changes now takes ``q_ready`` only
as the select of its last 2:1 multiplexer, both arms from flops.

``ifu_steer`` (commit 8dd6715). One copy of the accept for each group of
registers that it enables, each from a priority register of its own.

``ifu_fetch_ctrl`` and ``ifu_issue_arb`` (commits d990b6a, c6ce056,
b8f6577). Every wave's request waited on the OR over all 32 waves and the
32-way request mux, the redirect's window test on a 40-bit incrementer, the
fill check on a decode of the tag's wave, and the arbiter's pick on a 4-bit
OR of each credit.

=====================================  ==============  ==============  ========
change                                 worst before    worst after     area
                                                                       (um2)
=====================================  ==============  ==============  ========
literal in-use copy: r3_wave groups    -40.4           met             -50.3
queue ready: worst ``q_*_ready``       -26.9           +38.3           -49.3
accept copies: accept paths            (met)           +28.1           +34.8
fetch control and arbiter: its groups  -34.6           -8.5            -37.3
all six merged: flow WNS, TNS          -43.0, -7,469   -14.5, -68.0    +67.7
=====================================  ==============  ==============  ========

The merged RTL places with 10 failing ends in one group, the issue
arbiter's credit flag into port 1's fetch-buffer addresses (-14.5, groups).
The synthesized area grew by 67.7 um2 (15,371.1 um2, 77,129 cells, 19,009
registers), within the 500 um2 that the floorplan check's 56 +/- 2% leaves
(review table H4), and the starting utilization is 56.3% (56.9% with the
spares). The RTL is frozen at b8f6577.

Two attempts in fetch control were taken back: a flatter priority pick in
the arbiter (38 um2, no clear gain) and a copy of the window logic for each
request case (fixed the ready paths for 187 um2).

Hold by clock arrival
=====================

The memories' inputs need 50 to 55 ps of hold at every corner. The tree
stage hangs each memory on a buffer of its own, driven from the level above
its nearest register leaf, which put the memories within a few ps of the
registers' mean (280 ps against 287 ps at SS). Driven from two levels above
the leaf instead (commit 3c59dce), the memories are clocked ahead of the
registers that drive their inputs, so more of that hold comes from clock
arrival, and the read side gains the same time.

===============================  ==============  ==============
merged RTL, same placement       one level       two levels
===============================  ==============  ==============
hold buffers after the tree      1,598           1,240
hold buffers routed              2,447           2,280
setup, routed (flow)             +8.9            +18.1
hold, routed (flow)              +8.7            +8.5
===============================  ==============  ==============

The plan also puts the registers that capture the queue ready inputs on
tree leaves chosen for their hold. That was not done: after the change to
the queues the ready inputs had 38 ps or more of setup slack at placement,
and on the release layout a single hold buffer sits on a ready input's path
within the repair's 40 ps guard (below). These registers stay on the leaves
that the tree builder gives them, and this part of review row H3 stays open.

Global-route overflow
=====================

Release 2.0's 65 tracks of overflow were traced to their nets in the 2.0
record (runs/overflow_nets_2.0.txt): 254 of the 290 nets of the centre band
belong to the steering crossbar between the two decode stages, and 336 of
the 418 of the north band to fetch control's per-wave state. The unchanged
3.0 RTL overflowed in the same two bands (35 tracks), and the merged RTL by
121 tracks on 116 edges at the first global route, 87 after repair, 66 of
the 76 edges in the centre band (x 85 to 120 um, y 50 to 76 um). Every
overflowed edge is horizontal and over the adjusted capacity only (the
router reports free tracks on all of them). Four attempts:

#. The placer judges congestion by its own global routes, which used the
   full track capacity while the route stage holds back 25%. With the
   route stage's adjustment set before placement the placer inflated cells
   and came out worse: 58 tracks after the first global route against 35,
   and setup at the route stage -22.5 against -5.7 (unchanged RTL). Taken
   back.
#. A partial placement blockage capping the density at 50% over the 10th
   to 90th percentile spread of the steering and fetch-control registers.
   The legalizer read it as a full blockage (the detailed placement moved
   cells by up to 111 um), and with the blockages removed before repair the
   spread logic packed the rest: 315 tracks of overflow and -25.9 at the
   route stage (unchanged RTL). Taken back.
#. Less capacity held back on the upper horizontal layers (0.15 on M4 and
   M6, 0.25 elsewhere), which carry no pin access. The first global route
   fell from 35 to 11 tracks, but repair brought it back to 15, as before,
   and setup at the route stage read -19.1 against -5.7 (unchanged RTL).
   Taken back.
#. The 3,909 gates within three levels ahead of the steering write-port
   registers padded by one site on each side before the first placement
   (commit c770877): 121 to 70 tracks at the first global route, 87 to 33
   after repair, setup +18.1 to +9.2 and hold +8.5 to +8.3 (flow), no
   router violation. Kept.

With the padding, ``make overflow-nets`` reproduced the route stage's two
global routes (70 and 33 tracks) and lists their nets in
runs/overflow_nets_3.0.txt: 397 of the 490 nets of the centre band still
belong to the steering crossbar, and 143 of the 194 of the north band to
fetch control. The release layout below, whose netlist differs by one
literal store term, has 69 tracks at the first global route and 54 after
repair (its padding takes 3,809 gates), and detailed routing closes them
with no violation. Detailed routing therefore still starts with overflow, which stays open (README, Open).

An unknown in the four-state simulation
=======================================

``make wrap`` on the padded layout's RTL failed: the four-state simulator
reported the in-use copy's assertion at 317,985 ps in port 0's store and at
382,365 ps in port 1's, in the stalls run, while the bench itself printed
BENCH PASS and the sign-off bench in Verilator passed all twelve runs. The
copy's release term shifted the release bit by the head request's pointer,
and the request FIFO's entries have no reset, so before the first literal
request the shift amount was unknown and made the copy's set bits unknown,
and the equality in the assertion unknown. In two-state simulation, and in
the netlist, the term is 0 there. Commit 80f9691 selects the release lane
by the release itself, the same function with known inputs, and every bench
run in the four-state simulator then passes with no assertion failure. This
one-term change moved synthesis (77,129 to 76,632 cells, 15,371.1 to
15,368.1 um2) and with it the whole placement, so the release layout's
figures below differ from the padded trial's.

Release layout
==============

The release layout is the one that make builds from commit 80f9691 and the
documentation commits after it (final DEF md5 f9f5589a). Flow figures:

================================  ==========  ==========  ==========  ==========
figure                            placement   tree        route       final
================================  ==========  ==========  ==========  ==========
setup WNS at SS (flow)            0.0         -62.8       -24.2       -16.2
setup TNS at SS (flow)            0.0         -21,567.4   -129.8      -41.6
hold WNS at FF (flow)             not run     +10.0       +10.2       +9.3
hold buffers                      0           1,383       2,616       2,616
clock buffers                     0           1,382       1,382       1,382
RVT share                         81.0%       82.7%       81.3%       81.3%
RVT / LVT instances               69,340 /    73,216 /    73,046 /    73,046 /
                                  16,293      15,342      16,842      16,842
SLVT instances                    0           0           0           0
================================  ==========  ==========  ==========  ==========

Every setup end that the flow still reports failing after routing starts at
``scan_en`` and ends at the test enable of a queue entry's clock gate (5
ends in the flow's report, worst -16.2 ps; ``make path-groups`` on the final
layout lists 40 such ends in six groups, worst -28.3 ps into
``u_queue_valu1``'s entries). The flow's functional session times
``scan_en`` at half a ``core_clk`` period so that it gets a buffer tree and
the shift paths get hold repair. Sign-off holds ``scan_en`` at 0 in func,
where these paths do not exist, and times it at 10 ns in shift. The flow
gate's row for it stands in signoff/pending. Every functional path meets in
the flow.

The starting utilization is 56.3% without the spares and 56.9% with them
(floorplan check: 56 +/- 2%), against 55.7% and 56.3% for 2.0. The LEF
abstract, the pin order and the spare map equal 2.0's byte for byte
(``make views``, sign-off ``rebuilt``), the 68 spare groups are all unused
(``make check-spares``), and the 16 chains hold 19,141 scan flops, 1,268 or
1,269 a ``core_clk`` chain and 111 on the ``axi_clk`` chain, all shifting
(``make scan-sim``).

Hold buffers (``make hold-buffers``): 2,616 in all, of which 64 feed macro
pins (540 on the unchanged RTL with the memories one level above the leaf),
2,165 registers, 385 other logic and 2 ports. 23 sit on a path with less
than the repair's 40 ps guard of setup slack, all on input paths::

       +27.6  hold25818  q_salu_ready -> u_queue_salu.u_head_gate.u_icg/ENA
       +30.0  hold23377  ic_fill_valid -> u_fetch_ctrl.fill_in_data[183]$_DFFE_PP_/D
       +30.0  hold23378  ic_fill_valid -> u_fetch_ctrl.fill_in_data[183]$_DFFE_PP_/D
       +30.0  hold23379  ic_fill_valid -> u_fetch_ctrl.fill_in_data[183]$_DFFE_PP_/D
       +30.0  hold25837  ic_fill_valid -> u_fetch_ctrl.fill_in_data[183]$_DFFE_PP_/D
       +33.4  hold23060  redir_pc[42] -> u_fetch_ctrl.intake_pc_0[42]$_DFFE_PP_/D
       +33.4  hold23061  redir_pc[42] -> u_fetch_ctrl.intake_pc_0[42]$_DFFE_PP_/D
       +33.4  hold28731  redir_pc[42] -> u_fetch_ctrl.intake_pc_0[42]$_DFFE_PP_/D
       +33.4  hold28015  redir_pc[42] -> u_fetch_ctrl.intake_pc_0[42]$_DFFE_PP_/D
       +36.9  hold23116  redir_pc[24] -> u_fetch_ctrl.intake_pc_0[24]$_DFFE_PP_/D
       +36.9  hold23117  redir_pc[24] -> u_fetch_ctrl.intake_pc_0[24]$_DFFE_PP_/D
       +36.9  hold27994  redir_pc[24] -> u_fetch_ctrl.intake_pc_0[24]$_DFFE_PP_/D
       +37.3  hold22729  ic_req_ready -> u_fetch_ctrl.ic_req_addr[41]$_DFFE_PP_/D
       +37.3  hold22972  ic_req_ready -> u_fetch_ctrl.ic_req_addr[41]$_DFFE_PP_/D
       +37.3  hold22973  ic_req_ready -> u_fetch_ctrl.ic_req_addr[41]$_DFFE_PP_/D
       +39.1  hold23032  redir_pc[8] -> u_fetch_ctrl.intake_pc_1[8]$_DFFE_PP_/D
       +39.1  hold23033  redir_pc[8] -> u_fetch_ctrl.intake_pc_1[8]$_DFFE_PP_/D
       +39.1  hold28061  redir_pc[8] -> u_fetch_ctrl.intake_pc_1[8]$_DFFE_PP_/D
       +39.1  hold28727  redir_pc[8] -> u_fetch_ctrl.intake_pc_1[8]$_DFFE_PP_/D
       +39.2  hold23030  redir_pc[1] -> u_fetch_ctrl.intake_pc_0[1]$_DFFE_PP_/D
       +39.2  hold23031  redir_pc[1] -> u_fetch_ctrl.intake_pc_0[1]$_DFFE_PP_/D
       +39.2  hold28055  redir_pc[1] -> u_fetch_ctrl.intake_pc_0[1]$_DFFE_PP_/D
       +39.2  hold28702  redir_pc[1] -> u_fetch_ctrl.intake_pc_0[1]$_DFFE_PP_/D

The one on a ready input sits on ``q_salu_ready``'s branch to the head
register's clock-gate enable, the branch that needs the hold delay, and the
other ready inputs have no hold buffer on a path within the guard.

The layout picture is runs/layout_3.0.png. The memories are clocked 238 to 240 ps at SS against 261.9 ps for the
registers' mean, and the port registers stand within 14.5 ps of the mean at
SS and 9.3 ps at FF (``make clock-report``).

Sign-off
========

The whole sign-off of the release layout, run with ``--record`` in a
checkout of the same commits, ended in ``SIGNOFF PASS grimsby_ifu: 28
passed`` (lock not applicable outside the working tree, where
``signoff lock`` passes) in 2,538 s::

    PASS  slack        36 of 36 items passed, 1515 s
    PASS  clocks       16 of 16 items passed, 2537 s
    PASS  ir           2 of 2 items passed, 1676 s
    PASS  mutants      2 of 2 items passed, 1754 s
    PASS  rebuilt      5 of 5 items passed, 2 s
    figures: ... power_mw=110.35 period_ns=0.869 setup_slack_ns=0.018481 hold_slack_ns=0.005794 ...
    SIGNOFF PASS grimsby_ifu: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

==============================  ==============  ==============
figure                          2.0 (0.952 ns)  3.0 (0.869 ns)
==============================  ==============  ==============
setup, func, SS                 +31.0           +18.5
setup, func, FF                 +232.3          +177.7
hold, func, SS                  +31.9           +30.4
hold, func, FF                  +8.4            +5.8
setup, shift, SS                +4,697.7        +4,686.9
hold, shift, FF                 +8.4            +5.8
static IR drop, VDD / VSS       1.66% / 1.52%   1.78% / 1.63%
power on the workload           101.8 mW        110.3 mW
leakage (Liberty abstract, SS)  1.879 mW        1.888 mW
leakage (Liberty abstract, FF)  1.564 mW        1.565 mW
RVT share, routed               82.3%           81.3%
cell area (sign-off)            14,139 um2      14,276 um2
routed wire                     730,720 um      744,075 um
synthesized cells               75,233          76,620
mutants, all / control          29 of 30,       29 of 30,
                                20 of 20        19 of 20
==============================  ==============  ==============

Power and both leakage figures rest on the macros' typical-only views and
are estimates. The workload power rose by 8.5%, about the 9% of the clock,
and leakage by 0.5%, with the LVT share one point higher.

Worst paths, from sign-off's ``timing/MODE/CORNER`` reports (five worst of
each group; slack in ps)::

    setup, func, SS
      +18.5  u_fetch_buffer1.bundle[8] -> u_fetch_ctrl.g_wave[16].ready_q
      +23.7  u_fetch_ctrl.g_wave[31].ready_q -> u_fetch_buffer1.g_macro[0].u_sram.u_macro
      +24.3  u_issue_arb0.r1_onehot[1] -> u_fetch_buffer0.g_macro[2].u_sram.u_macro
    hold, func and shift, FF
      +5.8   scan_in[15] -> u_csr.aw_addr[2]
      +9.9   s_axi_araddr[10] -> u_csr.ar_addr[10]
      +10.0  s_axi_awaddr[7] -> u_csr.aw_addr[7]
    setup, shift, SS
      +4,686.9  u_fetch_ctrl.g_wave[9].top[30] -> scan_out[13]

The worst setup path runs from port 1's R2 bundle register through S2's
length and next PC into the wave's ready flag, which must settle in the
cycle that writes the next PC. The next are the S0 selection into the
fetch-buffer addresses, whose hold is now met mostly by clock arrival. The
worst hold paths are the AXI inputs and the scan input into the AXI write
address register, as in 2.0.

Two mutants survive, both in logic that release 3.0 added: bit 9 of the
in-use copy's release term forced on while another wave's literal is
released (``ifu_literal_store.v`` line 231), and ``head_pc[4]`` stuck at 0 in
the select of the held bit that a redirect's window test reads
(``ifu_fetch_ctrl.v`` line 218). The first wants a bundle that waits in S3
while another wave's literal in lane 9 is released, the second a taken
redirect into the window whose held bits differ between slots that differ
only in bit 2. The revision 2 bench is locked, so these tests wait for its
next revision, and both stand as open items.

Skew between the clock pins
===========================

The 3.0 layout was rebuilt later from a fresh clone of 8333995 (final DEF
md5 f9f5589a, equal to the release run's), and ``make crossing-report``
ran on it at both corners::

    clock crossing report, corner slow, 6_final.def with 6_final_slow.spef
      core_clk to axi_clk  setup   340.5 ps over    46 endpoints, worst u_csr.ack/QN to u_csr.s_axi_rdata[24]/D
      core_clk to axi_clk  hold     73.1 ps over    46 endpoints, worst u_csr.ack_data[30]/QN to u_csr.s_axi_rdata[30]/D
      axi_clk  to core_clk setup    41.8 ps over   528 endpoints, worst u_csr.req_write/QN to u_csr.ack_data[3]/D
      axi_clk  to core_clk hold    102.6 ps over   528 endpoints, worst u_csr.req/QN to u_csr.ack/D
    clock crossing report, corner fast, 6_final.def with 6_final_fast.spef
      core_clk to axi_clk  setup   578.6 ps over    46 endpoints, worst u_reset_sync_core.stage2_n/QN to u_csr.core_reset_seen/D
      core_clk to axi_clk  hold     28.0 ps over    46 endpoints, worst u_csr.reset_hold/QN to u_csr.core_reset_seen/D
      axi_clk  to core_clk setup   404.3 ps over   528 endpoints, worst u_csr.req_write/QN to u_csr.ack_data[3]/D
      axi_clk  to core_clk hold     38.2 ps over   528 endpoints, worst u_csr.req/QN to u_csr.ack/D

(Register names are shortened by their cell suffixes.) The ``axi_clk`` pin
may rise at most 28.0 ps after the ``core_clk`` pin, bound by hold of the
core reset into the AXI side, and at most 38.2 ps before it, bound by hold
of the AXI request into ``core_clk``. The integration notes, section Release
3.0, give this window.

What was not run
================

``make signoff`` in a fresh clone of commit 8333995 rebuilt the same layout
byte for byte and signed it off (run records, Release sign-off), and CI's run
is in runs/ci_time.rst. No flat chip timing with the block was run, and the
ready-capturing registers' leaves and the two surviving mutants stay open as
above.
