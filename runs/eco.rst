===========================
ECO stage on a damaged copy
===========================

``make eco`` repairs timing on the routed database ``$(BUILD_DIR)/6_route.odb``
and writes ``7_eco.odb`` with the summary ``reports/7_eco_summary.rpt``. It
was run on two copies of the routed layout of commit c8b51b6 (setup +28.4 ps
at SS, hold +9.2 ps at FF, 88,180 cells), each in a folder of its own outside
the checkout. One copy was left as routed. The other was first damaged by
``scripts/eco_damage.tcl`` as a late change would damage it. The ECO stage
ran as committed at 9fabeb8, unchanged since 9749e2f.

Damage
======

``make eco-damage`` reads ``$(ECO_DAMAGE_SOURCE)`` (by default
``$(BUILD_DIR)/6_route.odb``), extracts its parasitics and writes the
damaged copy to ``$(ECO_DAMAGE_DIR)/6_route.odb``. It never starts the flow
and refuses to write over its source. The script is plain OpenROAD commands
and odb calls, run by the flow's layout command at 4 threads, because the
installed OpenROAD does not read the layout tool's database (schema revision
0.139 against 0.129). Cells are chosen by rule. Three runs of the damage
and the ECO stage, the last with the make targets below from an empty
folder, gave the same reports and the same repaired netlist.

Setup
  The 500 worst setup paths at SS are taken in slack order. On each, the
  combinational cell with the largest drive that has a smaller allowed size
  (the flow's dont-use list applies) is set to the smallest such size of the
  same function and threshold. A path that already passes a downsized cell
  is skipped. Eight cells are downsized.

Hold
  The worst hold paths at FF are taken in slack order. On each, hold buffers
  are removed from the endpoint back until the path's slack less their delay
  is negative. The loads of a removed buffer move to its input net, so the
  logic is unchanged. A path that shares a pin with an earlier one is
  skipped. Six buffers are removed.

The downsized cells are legalized alone, the touched nets are rerouted
incrementally and the copy is refilled. The router left no violation.
``$(ECO_DAMAGE_DIR)/eco_damage.rpt``::

  downsized rebuffer13721 BUFx6f_ASAP7_75t_L to BUFx4f_ASAP7_75t_L, worst setup path at slow 28.4 ps
  downsized input14112 BUFx3_ASAP7_75t_L to BUFx2_ASAP7_75t_L, worst setup path at slow 32.9 ps
  downsized rebuffer15521 INVx8_ASAP7_75t_L to INVx1_ASAP7_75t_L, worst setup path at slow 37.4 ps
  downsized _121938_ OR2x6_ASAP7_75t_L to OR2x2_ASAP7_75t_L, worst setup path at slow 44.8 ps
  downsized _076679_ AND2x4_ASAP7_75t_L to AND2x2_ASAP7_75t_L, worst setup path at slow 45.5 ps
  downsized rebuffer22159 INVx8_ASAP7_75t_L to INVx1_ASAP7_75t_L, worst setup path at slow 45.7 ps
  downsized rebuffer3389 INVx5_ASAP7_75t_L to INVx1_ASAP7_75t_L, worst setup path at slow 45.7 ps
  downsized _107559_ AND3x4_ASAP7_75t_L to AND3x1_ASAP7_75t_L, worst setup path at slow 45.9 ps
  removed hold21171 BUFx2_ASAP7_75t_R, 11.5 ps, hold path at fast 9.2 ps to u_csr.w_data[7]$_DFFE_PP_/D, estimated -2.3 ps after
  removed hold21167 BUFx2_ASAP7_75t_R, 11.7 ps, hold path at fast 9.2 ps to u_csr.w_data[15]$_DFFE_PP_/D, estimated -2.5 ps after
  removed hold21170 BUFx2_ASAP7_75t_R, 11.6 ps, hold path at fast 9.2 ps to u_csr.w_data[8]$_DFFE_PP_/D, estimated -2.4 ps after
  removed hold21172 BUFx2_ASAP7_75t_R, 11.5 ps, hold path at fast 9.7 ps to u_csr.w_data[13]$_DFFE_PP_/D, estimated -1.8 ps after
  removed hold21176 BUFx2_ASAP7_75t_R, 11.7 ps, hold path at fast 10.3 ps to u_csr.w_data[20]$_DFFE_PP_/D, estimated -1.5 ps after
  removed hold21178 BUFx2_ASAP7_75t_R, 11.5 ps, hold path at fast 10.3 ps to u_csr.w_data[21]$_DFFE_PP_/D, estimated -1.3 ps after

Every removed buffer sat on an ``s_axi_wdata`` input path, since these were
the worst hold paths of the layout. Several downsized cells lie on paths
shared by many endpoints, so the damage reaches 851 of them.

Commands
========

::

  make eco-damage ECO_DAMAGE_DIR=DIR
  make eco-repair ECO_DAMAGE_DIR=DIR
  make eco-equiv ECO_DAMAGE_DIR=DIR

``eco-repair`` runs ``make eco BUILD_DIR=DIR NUM_THREADS=4 -o
DIR/6_route.odb``, so make takes the copy as given and runs the ECO stage
alone. ``make -n`` was checked first. The stage read its database from the
copy's folder and wrote only there, and the flow's build folder was left
untouched. The undamaged copy was a plain copy of ``6_route.odb`` run with
the same ``make eco`` line. ``eco-equiv`` passes
``7_eco.odb`` through the finish stage in ``DIR/final`` for its netlist and
runs ``make equiv`` there, with the synthesis stages of the source build.

Results
=======

Figures are from ``7_eco_input_summary.rpt`` and ``7_eco_summary.rpt`` of
each copy, with extracted parasitics. Slack is in ps, TNS in ps with its
endpoint count, and the run time is the wall time of ``make eco``.

==============================  ==============  ==============  =====================  ==============
figure                          undamaged in    undamaged out   damaged in             damaged out
==============================  ==============  ==============  =====================  ==============
setup at SS, WNS                +28.4           +28.4           -161.3                 +6.4
setup at SS, TNS                0.0, 0          0.0, 0          -69,308.3, 851         0.0, 0
hold at FF, WNS                 +9.2            +9.2            -2.0                   +0.9
hold at FF, TNS                 0.0, 0          0.0, 0          -9.0, 6                0.0, 0
hold at SS, WNS                 +33.3           +33.3           +12.6                  +19.9
setup at FF, WNS                +209.9          +209.9          +186.4                 +198.7
hold buffers                    2,759           2,759           2,753                  2,754
RVT share, SLVT cells           80.7%, 0        80.7%, 0        80.7%, 0               80.7%, 0
cells added, resized                            0, 0                                   1, 11
router violations                               0                                      0
run time                                        30 s                                   40 s
==============================  ==============  ==============  =====================  ==============

The damaged copy's ECO log::

  eco: 851 setup and 6 hold endpoints miss before repair
  eco: 1 cells added, 11 resized (11 with other pins), 0 removed
  eco: wires of 29 touched nets destroyed
  router violations: 0
  antenna violations after routing: 0

Setup repair resized six cells: four of the damaged ones back up
(``_121938_`` to its old size, two inverters from LVT to RVT) and two cells
beside them. Four downsized cells stay small, because their paths meet once
the others are repaired. Hold repair upsized five ``s_axi_wdata`` input
buffers and inserted one hold buffer. Setup ends at +6.4 ps because the
stage aims 5 ps past zero, and hold at +0.9 ps because it aims at zero.

The undamaged copy's log::

  eco: 0 setup and 0 hold endpoints miss before repair
  eco: no setup or hold violation at either corner, nothing to repair
  eco: 0 cells added, 0 resized (0 with other pins), 0 removed
  eco: no cell or net changed, so the layout and its timing stay as routed

Its output summary repeats its input summary line for line, with the
router's count added.

Equivalence
===========

The netlist of the repaired copy, which keeps the removed hold buffers'
new connections and the cells still downsized, was proved equal to the RTL
with ``scan_en`` low::

  PASS equiv (28 s): equiv: DIR/final/6_final.v equals the RTL

The same check on a copy of that netlist in which the AND2 gate
``_075990_`` before the ``s_axi_rvalid`` output buffer was made an OR2 found
the difference and exited with status 1 (``make equiv`` with ``BUILD_DIR``
at that copy's folder). ``make equiv-bad`` swaps the gate before the ``s_axi_bvalid``
output buffer in the same way since commit 15559bd.

Sign-off timing, and what was not checked
=========================================

Sign-off's timing was run on the repaired copy's finished layout, with the
build folder pointed at it (``signoff run signoff/grimsby_ifu.toml --only
slack -D build=DIR/final``)::

  PASS  slack        36 of 36 items passed, 429 s
  figures: period_ns=0.952 setup_slack_ns=0.013326 hold_slack_ns=0.000909

Hold is +0.9 ps at FF, as the flow gave it, and setup +13.3 ps at SS,
6.9 ps above the flow's figure. The
stage aims hold at zero to keep the repair small, so a repaired layout keeps
little hold margin, and a real ECO is followed by the whole sign-off.

The routed copies were not taken to GDS, DRC, LVS, IR drop, scan-chain
or netlist simulation checks. The damage was shown on this layout only.
No record remains of the copy behind the figures of commit 9749e2f (-71.8 ps and -6.3 ps before, +18.1 ps and
+4.2 ps after), so those figures were not reproduced.
