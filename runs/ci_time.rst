=======
CI time
=======

CI ran its steps one after the other: the function sign-off, the layout flow
through the GDS, the flow gate, the early sign-off of the placed layout, the
floorplan check, equivalence, the scan shift, the reset X check, the
routed-layer check and the Vt mix. The flow holds eight threads and most
checks one to four, so most of the machine's 15 CPUs stood idle for most of
the run. The two sign-off steps went the other way and took all 15, because
the sign-off command runs on as many cores as it is allowed to use.

``.ci/run`` now starts the function sign-off beside the flow, the placement
checks once both the placement and the function sign-off have ended, and the
routed-design checks side by side. Every step runs under ``taskset`` on a set of CPUs, so the sign-off
command sizes itself to its set, and the sets in use at any moment never
overlap. No check was dropped. Three old steps are split where their parts
need different inputs: the flow into ``make place`` and ``make final gds``,
the flow gate into its placement and routing halves, and the reset X check
into the RTL run and the netlist run.

Recorded times
==============

The repository holds no per-step time of a CI run. The old script printed
each step's time to the CI output only, and no run record kept those lines.
The expected times below come from the figures that do exist.

.. list-table::
   :header-rows: 1

   * - step
     - threads, old and new
     - expected time
     - source
   * - function sign-off
     - 15, now 7
     - 13 min 20 s on 4 CPUs of a busy machine, of which mutants 798 s
       and bench and coverage 333 s side by side
     - run 1 below
   * - flow, synthesis to placement
     - 8
     - about 55 s
     - file times of a layout build on the CI machine, 21 December
   * - flow, clock tree to GDS
     - 8
     - about 165 s
     - the same build
   * - flow, whole
     - 8
     - about five minutes
     - the README, Building and testing, and the run record First whole
       sign-off
   * - early sign-off
     - 15, now 4
     - about a minute a level, several on a large one
     - the sign-off command's own help on early runs
   * - Vt mix
     - 1 a stage, now 4 stages at once
     - about 100 s in one job, well under a minute with four
     - the run record Hand-off views, section Abstract against flat timing
       (``make views``, most of it in the Vt-mix reports)
   * - reset X check, RTL
     - 4
     - under 1 s
     - run 1 below
   * - floorplan, equivalence, scan, reset X on the netlist, routed layers
     - 4, 4, 1 then 4, 4, 1
     - not recorded
     -

Schedule
========

.. list-table::
   :header-rows: 1

   * - CPUs
     - steps, in order
   * - 0 to 7
     - ``make place``, the placement flow gate, ``make final gds``, the
       routing flow gate, the LVT cell models; then two queues of routed
       checks on 0 to 3 and 4 to 7
   * - 8 to 14
     - function sign-off, reset X on the RTL; then the early sign-off (8 to
       11) beside the floorplan check (12 to 14); then a third queue of
       routed checks

The early sign-off and the floorplan check wait for both the placement and
the function sign-off, so they run beside routing whenever the function
sign-off ends first. The routed checks (equivalence, scan, reset X on the
netlist, Vt mix, routed layers, in that order) are taken by whichever queue
is free first. Each make call starts only after every stage that it reads
exists, so no two calls running at once build the same target. The LVT cell
models that both netlist simulations read are made once, before either
starts. A step whose inputs were not built is counted as failed, not run.

Each step writes its output to ``build/ci/NAME.log`` and its exit status,
start and length to ``build/ci/NAME.result``. The summary at the end lists
every step with its result, start and time in seconds, then the failed
steps and the line ``N passed, M failed``. CI fails when any step fails.

Expected critical path
======================

The flow reaches the GDS in about 220 s. The function sign-off used 1,840 s
of CPU time in run 1, which on 7 free CPUs gives about 5 to 8 minutes, so
the side CPUs are expected to set the critical path: function sign-off, then
the early sign-off, then one routed check. The routed checks start about
220 s in on the flow's CPUs and, if each takes a few minutes, end before the
side CPUs do. The whole run is then expected at about 10 to 15 minutes. The
check times marked not recorded above are the uncertainty, and the full run
below replaces this estimate.

Runs
====

Run 1 is ``make signoff-function`` in a fresh clone with an empty
``HOME`` (``env -i``), under ``taskset`` on 4 CPUs of a machine that other
jobs kept at a load of 15 to 20::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 7 s
  PASS  bench        16 of 16 items passed, 332 s
  PASS  coverage     3 of 3 items passed, 333 s
  PASS  mutants      2 of 2 items passed, 798 s
  User time (seconds): 1776.12
  Elapsed (wall clock) time (h:mm:ss or m:ss): 13:20.05

Run 2 is ``.ci/run`` itself in a fresh clone with an empty ``HOME``, with the
function sign-off, the reset X check on the RTL and the LVT cell models run
for real on 4 CPUs, and every step that needs the layout replaced by its
``make -n`` dry run and a pause of a few seconds. It checked the order of the steps, the claims of the
routed queues, the summary and the exit status. Runs with one step made to
fail (the placement, the flow, the function sign-off, equivalence, the scan
shift and the reset X check on the netlist) each ended non-zero, with the
steps that need the failed one counted as not run.

It ended with exit status 0. The rows of the steps that ran for real::

  tools            passed          0        0
  function         passed          0      769
  reset-x-rtl      passed        769        0
  cell-models      passed         20        0
  failed steps: none
  15 passed, 0 failed

The function sign-off took 769 s, with mutants at 766 s and bench and
coverage at 334 s and 338 s, within a minute of run 1.

A dry run on empty stage files, dated in the order of the flow, showed that
no two make calls that run at once share a target. With the stages through
placement present, ``make place`` had nothing to do, the early sign-off, the
floorplan check and the placement flow gate each printed only their own
command, and ``make final gds`` printed the clock tree, routing, finish and
GDS steps. With every stage present, each routed check printed only its own
commands and ``make final gds`` had nothing to do.

Full run
========

Run 3 is ``.ci/run`` in a fresh clone of commit 79a6a90 with an empty
``HOME`` (``env -i``), on the 15 CPUs of the machine, the flow included. A
whole sign-off's timing audit and other jobs in other clones used one to four
CPUs beside it. It ended with
exit status 0 after 913 s (15 min 13 s)::

  step             result    started  seconds
  tools            passed          0        0
  function         passed          0      533
  reset-x-rtl      passed        533        0
  place            passed          0       61
  gate-place       passed         61        0
  early            passed        533      379
  floorplan        passed        533       39
  flow             passed         61      148
  gate-route       passed        209        0
  cell-models      passed        209        0
  equivalence      passed        209       26
  scan             passed        209       17
  reset-x-netlist  passed        226        1
  vt-mix           passed        227       20
  routed-layers    passed        235      132
  wall time: 913 s
  failed steps: none
  15 passed, 0 failed

The flow reached the GDS in 209 s and the routed checks on its CPUs ended
at 367 s. The side CPUs set the critical path, as expected: the function
sign-off (533 s, mutants the longest part) and then the early sign-off
(379 s). Starting the early sign-off on the flow's CPUs once the routed
checks end, instead of after the function sign-off, would take about
three more minutes off; the run already meets the aim of 30 minutes, so
the schedule stays as it is.

Release 1.1 steps
=================

Release 1.1 adds four steps: the function sign-off of the ECO
configuration, on CPUs 12 to 14 beside the 1.0 function sign-off on 8 to 11;
the wrap run of the revised bench; the ECO stage on the flow's CPUs once the
flow has ended, with the revised RTL synthesized for the proof; and the
equivalence of the ECO netlist, claimed by whichever lane of routed checks
is free once the ECO stage has passed. ``env -i PATH="$PATH" bash .ci/run``
in a fresh clone of commit ca14910 ended with exit status 0 after 1,037 s
(17 min 17 s). The last four minutes overlapped the start of the release
sign-off run and the end of a recording run on the same machine::

  step             result    started  seconds
  tools            passed          0        0
  function         passed          0      590
  eco-function     passed          0      775
  eco-wrap         passed        775        1
  reset-x-rtl      passed        776        0
  place            passed          0       44
  gate-place       passed         44        1
  early            passed        776      261
  floorplan        passed        776       20
  flow             passed         45      123
  gate-route       passed        168        0
  cell-models      passed        168        0
  eco              passed        168       50
  equivalence      passed        218       18
  scan             passed        218       14
  reset-x-netlist  passed        232        1
  vt-mix           passed        233       15
  routed-layers    passed        236      101
  eco-equivalence  passed        248       20
  wall time: 1037 s
  failed steps: none
  19 passed, 0 failed

The ECO's function sign-off on three CPUs (775 s) now sets the critical
path ahead of the early sign-off. The ECO stage took 50 s, and its check of
the start layout's hash passed, so the fresh clone rebuilt the 1.0 DEF byte
for byte.

The same command in a fresh clone of commit 9da23bd, with the machine
otherwise idle, ended with exit status 0 after 963 s (16 min 3 s), 19
passed: the ECO's function sign-off took 710 s and the ECO stage 43 s.

Release 2.0 steps
=================

With revision 1 merged, the ECO's function sign-off, its wrap run and its
ECO stage leave CI. The wrap run now runs the merged bench beside the
function sign-off, the ``eco`` step runs the timing ECO stage on a damaged
copy of the routed layout (``make eco-damage eco-repair``), and
``eco-equivalence`` proves that copy's netlist equal to the RTL. ``env -i
PATH="$PATH" bash .ci/run`` in a fresh clone of commit 5bab0db, the merge of
revision 1 on the 1.0 floorplan, ended with exit status 0 after 939 s
(15 min 39 s), 18 passed. The function sign-off (690 s) and the early
sign-off after it (249 s) set the time; the flow reached the GDS in 123 s
and the timing ECO stage took 30 s.

The release candidate of 2.0 adds two routed checks, the pin order against
the pin table and the spares against the spare map. CI of commit 08d0a57
failed one step, the placement gate (run records, Release 2.0, section
Placement gate). With that estimate listed in signoff/pending, ``env -i
PATH="$PATH" bash .ci/run`` in a fresh clone of commit e9517b2 ended with
exit status 0 after 1,090 s (18 min 10 s), 20 passed::

  step             result    started  seconds
  tools            passed          0        0
  function         passed          0      809
  wrap             passed          0        1
  reset-x-rtl      passed        809        0
  place            passed          0       49
  gate-place       passed         49        0
  early            passed        809      281
  floorplan        passed        809       24
  flow             passed         49      145
  gate-route       passed        194        0
  cell-models      passed        194        0
  eco              passed        194       47
  equivalence      passed        241       23
  scan             passed        241       15
  reset-x-netlist  passed        256        2
  vt-mix           passed        258       16
  routed-layers    passed        264      109
  pins             passed        274        1
  spares           passed        275       10
  eco-equivalence  passed        285       34
  wall time: 1090 s
  failed steps: none
  20 passed, 0 failed

The flow reached the GDS in 194 s; the function sign-off (809 s) and the
early sign-off after it (281 s) set the time.

The same command in a fresh clone of commit 3209cf5, which declares the
release and changes only records and documents, ended with exit status 0
after 1,144 s (19 min 4 s), 20 passed; the function sign-off took 866 s.

Release 2.1 steps
=================

Release 2.1 adds six steps. The wrap run of the revision 2 bench and the
function sign-off of the 2.1 configuration run on CPUs 12 to 14 beside the
2.0 function sign-off on 8 to 11. The ``metal`` step runs the metal-only
stage with its GDS and picture on the flow's CPUs after the timing ECO
stage, and three routed checks follow it: the flow gate on the changed
layout, the equivalence of its netlist with the revised RTL, and sign-off's
``frozen`` check against the 2.0 layout.

The first run, in a fresh clone of commit 772a9cf, filled the disk: the
machine's cache held the builds of earlier sessions, the synthesis of the
revised RTL stopped without a netlist, and seven steps failed. With the old
builds removed, ``env -i PATH="$PATH" HOME= bash .ci/run`` in a new fresh
clone of the same commit ended with exit status 0 after 1,449 s (24 min 9 s),
26 passed::

  step             result    started  seconds
  tools            passed          0        0
  function         passed          0      794
  wrap             passed          0        2
  metal-wrap       passed          2        0
  metal-function   passed          2     1186
  reset-x-rtl      passed       1188        0
  place            passed          0       43
  gate-place       passed         43        0
  early            passed       1188      261
  floorplan        passed       1188       27
  flow             passed         43      134
  gate-route       passed        177        0
  cell-models      passed        177        0
  eco              passed        177       39
  metal            passed        216       36
  equivalence      passed        252       18
  scan             passed        252       15
  reset-x-netlist  passed        267        1
  vt-mix           passed        268       14
  routed-layers    passed        270      115
  pins             passed        282        1
  spares           passed        283       11
  eco-equivalence  passed        294       34
  metal-gate       passed        328        0
  metal-equivalence passed        328       37
  metal-frozen     passed        365      190
  wall time: 1449 s
  failed steps: none
  26 passed, 0 failed

The 2.1 function sign-off on three CPUs (1,186 s) and the early sign-off
after it (261 s) set the time. The flow's CPUs are free from about 560 s,
so moving the early sign-off there would take about four minutes off; the
run meets the aim of 30 minutes, and the schedule stays as it is. The
metal-only stage with its GDS and picture took 36 s.

Release 3.0 steps
=================

The 2.1 metal-only stage, its gate, equivalence and frozen check, and the
revision 2 function sign-off of the patched copy left CI, since revision 2
is now the source; the DROPPED wrap run now reads ``tb/``. A fresh clone of
commit 0968a82 ran ``bash .ci/run`` with an empty HOME::

  function         passed          0     1073
  place            passed          0       45
  early            passed       1073      276
  flow             passed         46      119
  eco              passed        165       36
  routed-layers    passed        219      106
  wall time: 1349 s
  failed steps: none
  21 passed, 0 failed

From about 480 s on, a release build and sign-off ran beside it on CPUs 0
to 7, which the flow lane had left by 345 s, so no CI step shared a CPU with
it, though the function and early sign-offs shared memory with it. The function sign-off on four CPUs sets the time, and
the run meets the aim of 30 minutes. Its final DEF (md5 f9f5589a) equals the
release layout's.

Release 3.1 steps
=================

CI gained one step, ``clock-gate-bad``, which runs the latency case with a
fetch-buffer memory gate opened without its fill term and passes only when
the RTL's gate check fires. A fresh clone of commit aa950eb ran ``bash
.ci/run`` with an empty HOME. The step results, from the clone's
``build/ci/*.result``::

  function         passed          0     1142
  place            passed          0       44
  early            passed       1142      317
  flow             passed         45      260
  eco              passed        306       60
  routed-layers    passed        384      100
  wall time: 1459 s
  failed steps: none
  22 passed, 0 failed

A first run, of commit 3049da5, passed every step in 1,278 s, but its
summary left the new step out, so a failure of it would not have failed
CI. Commit aa950eb adds it to the summary. A run started before that fix
was stopped by hand in its first minute with its output going to the same
file, and its last lines are mixed into the console log of the run above. The function sign-off on four CPUs sets
the time, and the run meets the aim of 30 minutes. Its final DEF (md5
cafa1742) equals the release layout's.

Release 3.1 layout
==================

The recovery stage after routing is in the layout lane from release 3.1's
layout on. A fresh clone of commit 722b02e ran ``bash .ci/run`` with an
empty HOME while the release run (``make signoff``) shared the machine in
its first 21 minutes. All 22 steps passed in 2,381 s, over the aim: the
function sign-off on four CPUs took 1,879 s (1,142 s for aa950eb), and the
flow 1,586 s.

Commit 184ce47 gives the function and early sign-offs six CPUs instead of
four, since CPUs 12 to 14 idled beside them, and runs the ECO stage on four
CPUs beside the routed checks instead of ahead of them. A fresh clone of it
ran alone on the machine, with an empty HOME. The step results, from the
clone's ``build/ci/*.result``::

  function         passed          0     1245
  place            passed          0       88
  early            passed       1245      405
  flow             passed         88     1509
  eco              passed       1597      124
  routed-layers    passed       1654      204
  eco-equivalence  passed       1723       82
  wall time: 1858 s
  failed steps: none
  22 passed, 0 failed

Its final DEF (md5 0ba860e4) equals the release layout's. The run took 31
minutes, 58 s over the aim of 30. The layout lane sets the time now: the
flow took 1,509 s, of which the recovery stage took 15 minutes (its sizing
step 721 s in one thread), where the stage's record measured about six
minutes on the machine of the earlier runs. The same whole sign-off
took 2,106 s there and about 4,470 s in the release run on this machine,
so this machine runs these steps at about half that speed. The routed
checks wait behind the ECO stage and the first checks of their lane; the
CI aim is listed open.

Release 3.2 layout
------------------

A fresh clone of commit 2e5ce63 (release 3.2's layout, CI as in 184ce47)
ran ``.ci/run`` alone on the machine, with an empty HOME and a bare
environment (``env -i`` with ``PATH``, ``HOME``, ``FLOW_HOME`` and
``PYTHON_EXE`` only). The step results::

  function         passed          0      778
  place            passed          0       55
  early            passed        778      169
  flow             passed         56      846
  eco              passed        902       63
  routed-layers    passed        947       90
  eco-equivalence  passed        968       35
  wall time: 1037 s
  failed steps: none
  22 passed, 0 failed

Its final DEF (md5 dd8044a5) equals the release layout's. The run took 17
minutes 17 seconds, inside the aim of 30. The machine of the 3.2 runs is
faster than that of the 3.1 runs: the flow took 846 s against 1,509 s, and
the whole sign-off 2,148 s against about 4,470 s. On the slower machine the
layout lane would again set the time, so the margin rests on the machine.
