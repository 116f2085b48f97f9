=================================================
Release 3.1: sizing and Vt recovery, hold cells
=================================================

The plan's Release 3.1 section asks for a scripted stage after routing that
downsizes cells and takes LVT cells back to RVT wherever setup keeps at
least 10 ps at SS and hold is unchanged, ahead of the timing ECO stage, and
allows the kit's hold cells once a trial shows that their pins are reached.
Both are in the flow from commits 7864b83 and 9300a32. This record gives
their effect on the 3.1 layout as first signed off (commit f278ec6, placement
density 0.62) and on the final 3.1 layout. Every run here used eight threads
unless it says otherwise. Slack is in ps, setup at SS and hold at FF.

Recovery stage
==============

``make recover`` (``flow/lib/recover.tcl``) reads ``6_route.odb``, extracts
it, and writes ``6_recover.odb``, which the finish and ECO stages read. It
times both modes: the functional mode holds ``scan_en`` at 0 and the shift
mode times it, as in the other stages. No clock tree cell, cell of the
``scan_en`` tree, spare or dont_touch cell is changed. The stage runs three
steps.

1. Repair buffers go where their loads and their driver's other loads keep
   20 ps of setup (the 10 ps floor and 10 ps for the new wires) and hold
   stays at 13 ps where it had that much. The slack after removal is
   estimated from the driver's resistance and the load it takes on. A round
   takes out at most one buffer a net, times the result and puts back each
   buffer whose net breaks a floor.
2. Every other cell, most setup slack first, takes the first of its smaller
   or RVT masters that keeps each path through it and its drivers at 10 ps
   of setup or more, leaves no hold slack at the cell or its drivers below
   the 10 ps hold margin where it was above it, and keeps its nets under 95%
   of the slew limit. A master with other pins needs 10 ps more setup and
   3 ps more hold, for its new wires. RVT masters come first.
3. The changed cells are legalized alone, their nets are routed again
   incrementally and the route is extracted. Threshold swaps on or beside a
   path that the new wires took under 10 ps go back to LVT, which needs no
   new wire, and smaller cells and removed buffers left on such a path get
   their master back in one more incremental route.

Hold cells
==========

The flow's bar on ``xp`` cells also took the kit's hold cells HB1xp67 to
HB4xp67. ``make hold-cell-trial`` swaps every hold buffer of a routed layout
in place for a hold cell of its width or narrower, taken in turn, routes the
nets of those cells again and checks the result. On the route of the 3.1
layout of commit f278ec6 (four threads)::

    hold cell trial: 1257 HB1xp67_ASAP7_75t_R placed
    hold cell trial: 1268 HB2xp67_ASAP7_75t_R placed
    hold cell trial: 371 HB3xp67_ASAP7_75t_R placed
    hold cell trial: 362 HB4xp67_ASAP7_75t_R placed
    hold cell trial: 5035 nets routed again, 0 router violations, 0 antenna violations

All 3,258 hold buffers were swapped and every pin of the four cells was
reached (the same trial on 3.0's route, 2,616 buffers, gave the same
result). Hold repair in the tree, route and ECO stages frees the four RVT
hold cells for its own call and bars them again after it.

On the placement of commit f278ec6
==================================

Both changes on the 3.1 layout as it was first signed off, with its
placement and tree unchanged (commit 191f608). "Route" is the route stage's
extracted result, "recovered" the stage's output. The released column is
the layout of commit f278ec6, rebuilt here with the same DEF digest.

=============================  ============  ==============  =============
figure                         released      route, hold     recovered
                                             cells
=============================  ============  ==============  =============
setup, flow                    +21.1         +9.7            +4.1
hold, flow                     +7.1          +8.8            +8.8
setup / hold, sign-off         +29.0 / +6.3  not run         +10.6 / +8.6
hold buffers                   3,258         2,605           2,605
port-register chains of 4+     124           1               1
cell area (um2)                13,714.7      13,663.9        13,467.0
RVT share                      89.5%         92.5%           95.4%
leakage at SS, abstract (mW)   1.837         not written     1.783
workload power (mW)            75.43         not run         74.79
outside the macros (mW)        27.34         not run         26.70
combinational (mW)             9.94          not run         9.25
=============================  ============  ==============  =============

The stage moved 2,230 cells to RVT at their size, made 4,448 smaller and
took out 894 buffers, and its route ended with no violation. Sign-off's
``slack``, ``clocks``, ``electrical``, ``placement`` and ``parasitics``
checks passed on the recovered layout.

The route with hold cells came out 11 ps worse than the released route on
one path (``g_wave[24].distance[1]`` into ``err_l_q``, +9.7 against +15.5
for the next), an effect of the different route alone. After recovery the
flow's worst path was ``grant[14]`` into ``ic_req_addr[42]`` at +4.1 ps,
from above +15.5 ps, although no cell on it had changed. Timed on both
databases, the launch clock came 2.5 ps later and the path's nets carried
more wire (``grant[14]`` 14.05 to 14.81 fF, ``rebuffer11815`` 16.67 to
17.32 fF, ``rebuffer5062`` 23.06 to 23.37 fF) after the neighbours' new
routes. The stage's last check looks only at changed cells on and beside a
short path, so it did not see this. Sign-off read the layout's worst path
at +10.6 ps.

Recovery floor and sign-off
===========================

On the final placement (density 0.56, run record of the 3.1 overflow) the
stage's floor was tried at 10 and at 12 ps, before the memory clock change:

=============================  ============  ============  ============
figure                         route         floor 10 ps   floor 12 ps
=============================  ============  ============  ============
setup, flow                    +18.6         +10.0         +12.0
setup, sign-off                not run       +9.7          +7.8
hold, flow / sign-off          +8.7          +8.8 / +8.4   +8.9 / +8.4
cell area (um2)                13,607.6      13,425.6      13,426.4
leakage at SS, flow (mW)       1.842         1.794         1.795
RVT share                      88.0%         93.7%         93.5%
workload power (mW)            not run       74.57         not run
=============================  ============  ============  ============

Sign-off's worst path was in both runs the gating check from
``q_sfu_ready`` into the ``sfu`` queue head's gate, whose input buffer, one
inverter and last AO21 had gone to RVT. The flow read it at +15.1 ps with
the 12 ps floor. Most of the gap lies on the last net into the gate, to
which sign-off's extraction gives 5.97 fF and the flow's 5.25 fF, while over
the 37,019 nets above 0.5 fF sign-off's extraction reads 9% less
capacitance in all. The difference is net by net, so a flat allowance on
the floor does not carry over to sign-off, and the floor stays at the plan's
10 ps (commit f7aa0d5).

Open
====

* The stage judges its floor in the flow's timer on the flow's extraction.
  Sign-off can read a changed path a few ps lower, as above, and
  neighbours' new routes can take an unchanged path under the floor.
* The stage takes about six minutes at eight threads, most of it in the
  sizing step, which lengthens CI's layout lane by that much.
