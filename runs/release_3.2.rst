===============================================
Release 3.2: line-request order at 1.15 GHz
===============================================

Release 3.2 is release 3.1's block with the line-request arbiter of fetch
control mended, laid out anew by 3.1's flow at the same 0.869 ns grade, in
3.0's outline, pins, macro places and spare grid. The release layout is the
flow of commit bd7020e, built with eight threads. Its whole sign-off run
(``signoff run signoff/grimsby_ifu.toml --record``, 2,148 s on twelve CPUs
shared with the release run) ended in ``SIGNOFF PASS grimsby_ifu: 29
passed`` (not applicable: frozen, antenna, levels, faults, record) and wrote
``runs/signoff.csv``. The project's checks (``make checks``), both wrap
runs, ``make hold-buffers`` and ``make crossing-report`` passed on the same
layout. The release run from a clean checkout is in section Release
sign-off.

Cause
=====

With two waves that want a line about every third cycle, and the cache
taking a request in one cycle of every eight, one wave took every request
and the other stopped after its first line. The bench case: waves 1 and 17
after a core reset on straight-line code of one four-word bundle a line,
``ic_req_ready`` high in cycles ``8k`` and each fill one cycle after its
request. Over 2,400 cycles wave 1 took 298 requests and wave 17 one; with
``ic_req_ready`` high in cycles ``8k+1`` the two swapped.

The grant register was loaded in every cycle with the lowest wanting wave
other than the current grant, above the round-robin mask when there was
one. The request issued from the grant only while the skid entry was
empty, and the mask moved only at an issue. While ``ic_req`` was held and
the skid entry full, the grant alternated between the two waiting waves in
every cycle, and the first issue after the skid entry drained went to the
wave that held the grant in that cycle. With an even period between the
cycles in which the cache takes a request, that was the same wave every
time.

Fix
===

The grant stays on its wave while that wave still wants a line and the
skid entry is full. The next grant is searched after the grant itself when
it issues, and after the last issued wave when it does not issue, so the
order is round-robin starting after the wave whose request was chosen last
(Grimsby-IFU Specification, section Line requests). Both searches run
beside the issue decision, which selects between them, so the want bits
reach the grant register through one more 3:1 select than before. The
change is in ``ifu_fetch_ctrl`` alone. The specification and Ports and
Registers now state the order, the skid entry and the fill check against a
request at the end of the check cycle.

A new layout was chosen over an ECO on the 3.1 database. The change adds a
second 32-bit priority search, the search mask after the grant and a select
on each grant bit, an estimated 150 to 200 gates, which the spare groups
could give only through long routes across fetch control, on inputs of the
grant register that had +17.9 ps in the flow's timer on the 3.1 layout. A new run
of the unchanged flow takes about a quarter of an hour on this machine and
keeps ``make`` rebuilding the released layout.

Test
====

The ``fills`` run gains the case above for both phases (``request_share``
in the testbench), with each wave required to get at least a third of the
requests. On the RTL of 3.1 it fails at both phases::

    line requests with ic_req_ready in cycles 0 of every 8: wave 1 298, wave 17 1
    ERROR cycle 8030: wave 17 got 1 of 299 line requests in 2400 cycles with ic_req_ready in cycles 0 of every 8
    line requests with ic_req_ready in cycles 1 of every 8: wave 1 1, wave 17 298
    ERROR cycle 11454: wave 1 got 1 of 299 line requests in 2400 cycles with ic_req_ready in cycles 1 of every 8
    BENCH FAIL: fills (2 errors)

and on the mended RTL it passes::

    line requests with ic_req_ready in cycles 0 of every 8: wave 1 150, wave 17 149
    line requests with ic_req_ready in cycles 1 of every 8: wave 1 150, wave 17 149
    BENCH PASS

Function
========

Every bench run passes on the RTL and both netlists (sign-off ``bench`` and
``gatesim``, 24 of 24). Coverage is 100% of lines and of branches, with no
line in the uncovered list. On the RTL and bench of 3.1 the same check
listed one branch, the ``b_err_l`` arm of decode's S2 outcome
(``ifu_decode``), which only the new case reaches, since the RTL change
leaves decode as it was. Mutants: 30 of 30 and 18 of 20 in control
logic, with the survivors of 3.1 (wave 1's ``epoch[0]`` stuck at 1, and the
held-bit select of the redirect's window test). The shuffled mix gives
5,999.6 slots per 1,000 cycles (3.1: 5,999.7), and the other rates are
unchanged. ``make equiv``, the scan shift simulation of all 16 chains, the
reset X checks and both wrap runs passed.

Before and after
================

3.1 is the release layout of commit 722b02e and 3.2 the layout of commit
bd7020e's flow, each from its whole sign-off run. Cell counts and the Vt mix
come from the flow's reports, hold buffers from ``make hold-buffers``,
utilization from ``make check-routed``, leakage at SS and FF from the
Liberty abstracts, clock arrivals from ``make clock-report``. Sign-off's
power corner is TT.

====================================  ==========  ==========
figure                                3.1         3.2
====================================  ==========  ==========
workload power (mW)                   74.75       74.86
macros, estimate (mW)                 48.09       48.06
outside the macros (mW)               26.66       26.81
clock (mW)                            6.52        6.73
sequential (mW)                       10.97       10.81
combinational (mW)                    9.17        9.27
leakage at TT (mW)                    1.571       1.572
leakage at SS, abstract (mW)          1.786       1.797
leakage at FF, abstract (mW)          1.559       1.559
cell area (um2)                       13,419.2    13,338.5
synthesized cells                     69,924      68,731
clock gates                           375         375
clock buffers                         1,586       1,676
hold buffers                          2,155       1,954
setup at SS, func (ps)                +8.5        +12.5
hold at FF, both modes (ps)           +6.2        +8.0
setup at SS, shift (ns)               +4.65       +4.68
flow's setup at SS, routed (ps)       +10.0       +10.1
flow's hold at FF, routed (ps)        +8.4        +9.1
port registers from the mean (ps)     19.5        16.8
register mean arrival at SS (ps)      274.1       273.5
memory clocks at SS (ps)              243.8 to    244.6 to
                                      257.0       256.2
RVT share, routed                     95.1%       93.6%
utilization at the floorplan          54.9%       54.6%
utilization, routed                   58.0%       57.7%
overflow, first route / repair        92 / 46     87 / 42
static IR drop                        1.25%       1.25%
router violations                     0           0
====================================  ==========  ==========

Synthesis gave 1,193 fewer cells and 90 um2 less area than for 3.1, spread
over the AND-OR and OR-AND cells that it maps the wide selects to, and the
flow carried the difference through to the routed area. The power outside
the macros is 34.7% below 3.0's 41.03 mW. The recovery stage again spent
setup down to its floor of 10 ps in the flow's timer. The grant register's
inputs have +11.1 ps there (3.1: +17.9 ps), from a wave's state register,
and the worst path in sign-off is the write count of the
east literal store into its macro (+12.5 ps). The power table of the layout
is ``runs/power_table_3.2.txt``.

Hold buffers by class (``make hold-buffers``)::

    6_final: 1954 hold buffers in 1473 chains
    class                     buffers   chains   chains by length (length:count)
    macro inputs                  145      145   1:145
    port-register inputs          920      493   1:181 2:206 3:106
    other register inputs         852      802   1:754 2:46 3:2
    output ports                    0        0
    other logic                    37       33   1:29 2:4

No port-register chain is longer than three buffers (3.1: four chains of
four).

Skew between the clock pins
===========================

``make crossing-report`` on the 3.2 layout::

    clock crossing report, corner slow, 6_final.def with 6_final_slow.spef
      core_clk to axi_clk  setup   241.4 ps over    45 endpoints, worst u_csr.ack_error/QN to u_csr.s_axi_rdata[18]/D
      core_clk to axi_clk  hold     59.1 ps over    45 endpoints, worst u_csr.ack_data[16]/QN to u_csr.s_axi_rdata[16]/D
      axi_clk  to core_clk setup    19.1 ps over   240 endpoints, worst u_csr.req_write/QN to u_csr.ack_data[20]/D
      axi_clk  to core_clk hold     89.6 ps over   240 endpoints, worst u_csr.w_data[28]/QN to u_csr.g_weight[7].weight_byte[4]/D
    clock crossing report, corner fast, 6_final.def with 6_final_fast.spef
      core_clk to axi_clk  setup   529.2 ps over    45 endpoints, worst u_csr.ack_error/QN to u_csr.s_axi_rdata[18]/D
      core_clk to axi_clk  hold     26.5 ps over    45 endpoints, worst u_csr.ack_data[8]/QN to u_csr.s_axi_rdata[8]/D
      axi_clk  to core_clk setup   409.8 ps over   240 endpoints, worst u_csr.req_write/QN to u_csr.ack_data[5]/D
      axi_clk  to core_clk hold     37.2 ps over   240 endpoints, worst u_csr.w_data[28]/QN to u_csr.g_weight[3].weight_byte[4]/D

(Register names are shortened by their cell suffixes.) The ``axi_clk`` pin
may rise at most 19.1 ps after the ``core_clk`` pin, bound by setup of the
AXI request into ``core_clk``, and at most 37.2 ps before it, bound by hold
of the weight write into ``core_clk`` (3.1: 25.4 and 34.8 ps).

Layout
======

.. image:: layout_3.2.png

Release sign-off
================

A fresh clone of commit b83d32b with an empty ``build/`` ran ``make
signoff``, with eight threads on ten CPUs (``taskset -c 5-14``), while the
recorded sign-off run used the other CPUs for its first 36 minutes. It
built the layout from synthesis and its views, ran the whole sign-off, the
project's checks and both wrap runs::

    PASS  mutants      2 of 2 items passed, 1815 s
    PASS  clocks       16 of 16 items passed, 2235 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=13339 ... power_mw=74.864 period_ns=0.869 setup_slack_ns=0.012478 hold_slack_ns=0.008019 ...
    SIGNOFF PASS grimsby_ifu: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    make signoff rc 0 seconds 3509

Lock is not applicable outside the working tree, where ``signoff lock``
passes. No project check failed. The final DEF (md5 dd8044a5) equals that of
the recorded run, and the five views that it built equal the committed
``views/3.2/`` byte for byte. The flow took 16 minutes, 9 of them in the
recovery stage, and the sign-off 37 minutes, most of it in its ``clocks``
check. Commits after b83d32b change only records and documents. Release 3.2
is commit b83d32b.

Open
====

* The memories arrive at 244.6 to 256.2 ps at SS, 5 to 16 ps later than the
  plan's 238 to 240 ps. They lead the registers' mean by 24.0 ps.
* Global routing overflows by 87 and 42 tracks before detailed routing.
* Two mutants survive in fetch control (section Function). The testbench
  file is no longer locked, but this release adds only the line-request
  test, so their tests are still to be written.
* Sign-off's setup (+12.5 ps) lies above the recovery stage's 10 ps floor
  on this layout, but the stage still judges the floor on the flow's
  extraction, which differs from sign-off's net by net.

What was not run
================

Flat chip timing with the block. An ECO of the change on the 3.1 database.
The macros' views are typical-only, so the macro power, IR drop and every
path through a memory are estimates.
