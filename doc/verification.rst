Verification
============

The top-level testbench ``tb/grimsby_ifu_tb.sv`` drives every port of
``grimsby_ifu`` and checks every output against the reference model in
``tb/ifu_ref_model.sv``. It is written from the specification alone and
never looks inside the design. The design stands once as ``dut`` with its own
``QUEUE_DEPTH``, which the testbench reads from INFO after reset and uses for
every depth-dependent figure.

Reference model
---------------

The model holds the program image (64-bit words by word address, with a fill
error flag per line) and decodes bundles as the specification defines them:
template checks, slot and literal parcels, bundle length, branch-class slots
and fault slots. Every redirect accepted at the redirect port starts a new
expected path for its wave, running from the redirect's PC to the next bundle
that parks the wave. The paths give an expected stream per queue and wave, in
program order. Order between waves in a queue is not checked, because the
specification leaves it free.

A redirect that reaches a wave which has not visibly parked (a launch, taken
or stop redirect sent to a running wave) cuts the wave's current path at a
point the testbench cannot predict. The model then accepts any prefix of that
path, and once everything has drained it checks that the delivered slots form
whole bundles on all six queues together.

Literal pointers depend on release timing, so the model does not predict them.
It checks instead that the literals of one bundle share a row group with
lanes in literal order, and the testbench reads every literal back through its
literal port and compares the sign-extended value. A pointer handed out while
the testbench still holds it unreleased is an error. The model also keeps the
register map: reset values, strobes, threshold clamping and write-1-to-clear.

Testbench
---------

Both clocks come from ``+period_ns``, with axi_clk at twice the period and
its rising edges on core_clk rising edges. All stimulus changes on the falling
edge of core_clk, so a handshake is decided where both sides are stable.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - agent
     - behaviour
   * - instruction cache
     - answers each line request with the image line as it stood at the
       request, after a latency drawn from a range, in or out of order; can
       hold back requests, or the request for one line, and return them
       later as stale fills at a chosen cycle, delay one line, mark lines as
       errored and stall ``ic_req_ready``; logs every request with its tag
   * - scalar unit
     - resolves each branch slot when it reaches the salu head, following an
       action coded in the instruction (loop, taken, not taken, stop, hold);
       sends redirects in order with optional gaps, or from a chosen cycle
   * - unit drains
     - one per queue, always ready, random stalls of 1 to 20 cycles, held
       by the run, allowed a set number of pops, or ready only while the
       head is empty; a head that changes or falls without a pop is an error;
       counts the cycles in which a ready drain finds its queue empty
   * - literal collectors
     - read each literal at the first cycle its slot is visible, with
       release, or without release and later with it; can hold all reads,
       or read one pointer every cycle; a response earlier than three cycles
       after its request is an error
   * - AXI4-Lite master
     - one access at a time, address and data in either order, late
       ``bready`` and ``rready``, and a write cut off by an AXI reset; a
       ready of a channel that has already been taken, high before the
       response, is an error
   * - reset monitor
     - from the fifth cycle of a core reset every core ready and valid must
       be low, and from the tenth cycle of either reset the AXI ready signals
       too; ``ic_fill_ready`` must be high from the tenth cycle after a core
       reset ends
   * - watchdog
     - every run has a cycle limit, and every wait has its own timeout

A run passes when its last line is ``BENCH PASS``. Errors print the cycle,
the port, the entry seen and the entry expected.

Runs
----

Each run is selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - run
     - checks
     - covers
   * - workload
     - Resident loops on all 32 waves with six drains always ready, in four
       parts. The split mix comes first. Port 0's waves name only valu0, sfu
       and salu, port 1's only valu1, tex and exp, so the accept never
       couples the ports. It prints ``FIGURE split_slots_per_kcycle`` over a
       2,000-cycle window with no line request in it. Then sfu and tex stall
       together for QUEUE_DEPTH/2 cycles and no queue may run empty.

       The mixed workload follows and gives ``FIGURE slots_per_kcycle``. Every
       wave ``w`` of both ports loops over six four-slot bundles that rotate
       through three templates (valu0, valu1, sfu, tex; salu, exp, valu0,
       valu1; sfu, tex, salu, exp) from template ``w mod 3``. The loop
       branch is on a salu slot of the last bundle. Where the last bundle
       would take the first template, which has no salu slot (``w mod 3``
       equal to 1), the last two bundles swap, so every wave's loop ends on
       a bundle with a salu slot. Each port therefore offers
       every queue one sixth of its slots (4 of the 24 slots of a loop). Any
       two of these bundles name at least two queues in common, so both ports'
       bundles compete for room in every cycle. The figure is the slots
       delivered per 1,000 cycles, to one decimal, over a window of 10,000
       cycles that starts 800 cycles after the launches are queued at the
       redirect port. The window must see no line request. The testbench
       counts the slots that each port offers to each queue from the templates
       of the bundles whose first slot it takes in the window, and each count
       must lie within 1% of a sixth of that port's slots. It prints, for each
       queue, the slots offered and delivered, the starved cycles (head valid
       low while the drain is ready) and the first eight of them. With
       ``+trace_mixed`` it also prints one line per cycle of the window with
       the cycle number, the time of the clock edge that ends it and every
       queue's valid and ready.

       The shuffled mix follows. Each wave loops over six four-slot bundles
       drawn from a random ring of the six queues, bundle ``k`` leaving out
       the ``k``-th pair of neighbours in the ring, so every queue again gets
       4 of the 24 slots of each wave's loop while the queue sets differ from
       wave to wave. Slot order within a bundle is random, and bundles 0, 2
       and 4 carry a literal. It is measured like the mixed workload, with the
       same share and line request checks, and prints ``FIGURE
       shuffled_slots_per_kcycle``. No limit judges this figure, because the
       specification claims six slots a clock only where the waves' queue
       sets recur in step.

       Last, two identical starts from a core reset park all waves, release
       them together, and take one snapshot each, 12 and 12 + QUEUE_DEPTH
       cycles after the release. The difference of their SNAP_SLOTS sums
       over the difference of their SNAP_CYCLES gives ``FIGURE
       burst_slots_per_kcycle``. This run gives the activity for power.
     - throughput, R3 resident loops, R24, R27
   * - latency
     - A launch on an idle port on each port and at several word offsets.
       Prints ``FIGURE latency_cycles`` as the worst of first queue valid
       minus fill handshake minus 3.
     - latency
   * - regs
     - Reset value of every register, unmapped and misaligned addresses
       answering SLVERR with data 0, every strobe pattern, threshold
       clamping, read-only writes ignored, address and data in either order,
       each strobe pattern of each weight register between all-ones and
       all-zeros data, DROPPED counting three stale fills, FAULT bits of four
       waves and write-1-to-clear with strobes, STATUS for a queue at its
       threshold, and SNAP_SLOTS and SNAP_CYCLES against the testbench's own
       counts, SNAP_CYCLES also against the cycles since the core reset.
     - register map
   * - core_reset
     - Core reset alone under random traffic with a register read crossing
       into it, requests waiting at the redirect, literal, fill and AXI ports
       through the reset and taken in the first cycle after it,
       configuration back to reset values. A reset with every queue stalled
       and the pipes held, then normal traffic. Three fills held across a
       core reset and a relaunch with the same tag, then returned and
       counted in DROPPED. The fill of line 0x400 held across a core reset
       and a relaunch at 0x1000 with the same tag and an unchanged image:
       the old fill is written, the new one dropped, DROPPED reads 1.
     - resets, R7, R8, model rule 3
   * - axi_reset
     - AXI reset alone with traffic running at full rate, a read in the first
       cycle after it, configuration kept. An AXI reset at each of 16 cycles
       into a write to a weight or threshold, leaving the old or the new
       value and nothing else.
     - resets, R14
   * - stalls
     - Random loops on all waves, queue stalls of 1 to 20 cycles on every
       queue, fills out of order with latencies of 2 to 30, request, literal
       and redirect back-pressure, waves relaunched as they stop. Every slot
       and literal is checked.
     - R1
   * - full
     - Queue full at QUEUE_DEPTH, 6, 2 and QUEUE_DEPTH - 3 entries (occupancy
       from SNAP_SLOTS equals the threshold, STATUS shows it). Literal store
       full on one port while the other port runs on. Long stalls on
       literal-heavy bundles, then 32 literals of one wave allocated in the
       order of the allocation rule and the next bundle held. Exactly three
       lines requested before the first fill, two loops of six lines needing
       no fill after their first pass. Stalls of QUEUE_DEPTH/2 cycles on tex
       (8 at a depth of 17) at two-thirds load with no slowdown of the
       port. The queue checks below.
     - queue, literal and window limits, R3, R6, R25, R26, R28, R30
   * - arbitration
     - Port 0 asking for two valu0 entries and port 1 for one, every clock;
       neither port waits more than 64 cycles for valu0. A queue that only
       one port names (tex, then sfu) stalled for 360 cycles: the other port
       keeps one bundle per clock, the stalled port issues nothing, and it
       returns to full rate within 300 cycles of the drain. Weights 8 and 0
       on port 0: the heavy waves issue at least twice as much, and waves of
       weight 0 still issue. Sixteen waves of weight 8 on each port, all
       ready: 500 bundles in exact round-robin order. Then the pick order
       check below, on four waves of each port at weight 2 and on five at
       unequal weights.
     - R2, accept, weights, pick order
   * - redirects
     - Stops, launches and taken redirects to running, parked and idle waves
       while both ports are held behind a full export queue; every redirect
       is taken within 8 cycles. A taken redirect inside and outside the
       window. Relaunch at an address still in the window after the program
       changed, expecting the new code. A fill error, then a relaunch that
       must not fault. The stale slot after a window clear (launch at
       0x1000, taken to 0x2030, taken back to 0x2020) requests line 0x808
       with the next epoch. A taken redirect to 0x0FFC after a launch at
       0x1000 requests line 0x3FF with the next epoch and runs. For each
       wave, a taken redirect waits while a full export queue holds the
       branch in S4 and a redirect for another wave passes: a target below
       the window runs after a new fetch, a target in the window requests
       nothing.
     - R5, R12, model rules 1 and 2
   * - fills
     - Bundles of every length at every word offset with fills out of order.
       A bundle straddling into a line that arrives 0 to 7 cycles late, and
       the same while the port is held, with fresh code each time so that
       stale words would show. Three stale fills of the same lines with an
       older epoch after the program changed, counted in DROPPED. The fill of
       line 0x408 handshaken from two cycles before to four after the
       handshake of a launch to 0x1000 (slot 0 for both), and the fill of
       0x408, skipped by a branch, from eight cycles before to two after the
       request for 0x410 takes its slot. The real fills of 0x400 and 0x410
       are late, so a stale present bit would deliver 0x408's words. After a
       core reset, waves 1 and 17 on straight-line code of one four-word
       bundle a line, with ``ic_req_ready`` high in one cycle of every eight
       (each phase of the two in turn) and each fill a cycle after its
       request. Each wave must get at least a third of the line requests
       over 2,400 cycles.
     - R3, R11, R7, model rule 4
   * - literals
     - Every literal read in the first cycle its slot is seen, with entries
       reused at once, under random queue stalls. Pointer 0 read every cycle
       while later bundles of the same wave write pointers 1 to 3 of the
       same row, on both ports with varied timing. In each case one read
       must wait for the write. Every read of the run is compared.
     - R4, R13
   * - faults
     - Each malformed template (code 7, gap, literal on an empty slot, no
       slot, three slots for one queue, nine parcels, four slots for one
       queue) on both ports at every word offset, fill errors inside a run,
       in a straddling bundle and on a line never used, beside traffic on
       other waves. One fault slot each, FAULT bits exactly the faulting
       waves, STATUS bit 6, relaunch of every faulted wave. A FAULT bit
       cleared while its fault slot waits behind a full salu queue stays
       clear after the slot is delivered.
     - R8

Queue checks
~~~~~~~~~~~~

Four checks in the ``full`` run hold the unit queues to the rules of
Grimsby-IFU Specification, section Unit queues, and Ports and Registers,
section Registers. Occupancy is read as the queue's SNAP_SLOTS count less the
slots that the testbench has popped, with the drain idle.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - check
     - stimulus
     - expected
   * - single-slot stream check
     - Eight waves of port 0 loop over twelve one-slot valu0 bundles, each
       launched at its own bundle of the loop so that the waves do not park
       together, and the port offers one valu0 slot every clock. Measured
       over 300 cycles at the default threshold and again at threshold 3,
       where the body stays empty and every slot must enter the head in the
       cycle in which its predecessor is popped.
     - 300 slots, the head valid in every cycle, no line request
   * - empty-head ready check
     - The valu1 drain is ready in exactly the cycles in which its head is
       empty, so it never pops. It is set before a core reset and kept
       through it, and then four waves on each port loop over one-slot valu1
       bundles. Repeated at threshold ``QUEUE_DEPTH`` - 5 after 200 idle
       cycles.
     - the queue holds exactly its threshold (17, then 12 at a depth of
       17), STATUS bit 1 set
   * - low-threshold rate check
     - Eight waves on each port loop over one-slot tex bundles, so two slots
       a clock are offered. At threshold 3 and then 2, the tex pops are
       counted over 300 cycles after 100 cycles to settle.
     - ``thr/3`` slots a clock, 300 and 200 slots within 1%
   * - lowered-threshold check
     - sfu is stalled until it holds ``QUEUE_DEPTH`` slots, and its
       threshold is written to 4. The drain starts two cycles after the
       write's response and is allowed ``QUEUE_DEPTH`` - 4 pops, then one
       more.
     - no slot accepted and 4 held after the first pops, with STATUS bit 2
       set, then exactly one slot accepted and 4 held

The exact cycle from which a written threshold governs is not visible at the
ports, because the AXI side only bounds the cycle in which the core side
performs a write. The lowered-threshold check therefore starts its drain two
cycles after the response, and does not test the first cycle of the new
threshold.

Each of these checks, and the share check of the shuffled mix, was seen to
fail on a changed copy of the queue RTL or of the testbench, kept outside the
repository and run with seed 1 like ``make sim``.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - check
     - bad input
     - seen
   * - single-slot stream check
     - ``source_valid = !body_empty || (wr_valid[0] && !q_valid)`` in
       ``ifu_unit_queue``, so a slot enters the head only when the head is
       empty (review table R26)
     - 225 slots in 300 cycles at threshold 3, head empty in 75. At the
       default threshold the stream still gives 300, because the body then
       keeps one entry.
   * - empty-head ready check
     - ``pop = q_ready && occupancy != 0``, a pop taken from the ready input
       alone (R25)
     - 18 slots held at a threshold of 17 after the core reset, then slots
       lost and the drain watchdog
   * - low-threshold rate check
     - ``pop`` registered, so it reaches the count a cycle late (R24); the
       R26 copy above fails the same way
     - 225 slots at threshold 3 and 150 at threshold 2
   * - lowered-threshold check
     - the testbench allows ``QUEUE_DEPTH`` - 3 pops instead of
       ``QUEUE_DEPTH`` - 4
     - one slot accepted above the lowered threshold
   * - shuffled mix shares
     - the 1% tolerance on each port's share set to 0
     - offered-share errors on the mixed workload and the shuffled mix

Pick order check
~~~~~~~~~~~~~~~~

Two phases of the ``arbitration`` run hold every pick of both issue arbiters
to the weighted round robin of Grimsby-IFU Specification, section Weighted
selection. In each phase the same waves of both ports run 120 one-slot
bundles of straight code, port 0's to valu0 and port 1's to valu1, with every
drain always ready.

=====  ===========================  ================================
phase  waves of each port (local)   weights
=====  ===========================  ================================
1      2, 6, 10, 14                 2 each
2      0, 3, 7, 12, 15              3, 1, 2, 0 (taken as 1), 4
=====  ===========================  ================================

Neither queue ever backs up, so each pop comes a fixed number of cycles
after its selection, and a cycle without a pop is a cycle without a
selection (a fill write on that port). The candidates of a cycle are the
launched waves less those selected in the two cycles before it. A model of
the arbiter in ``tb/ifu_ref_model.sv`` keeps the credits, the last selection
and the registered reload and charge as the specification states them. The
credits are unknown when logging starts 200 cycles after the launches, so
the check starts from every credit state within the weights and drops each
state that gives another pick. An error is raised when no state is left.
The specification does not say whether a cycle without a selection reloads
when no candidate has credit, so both outcomes are kept for such a cycle.
The check ends at the first wave's last logged bundle, and at least 100
picks must be checked on each port. With seed 1 the run checks 335 and 338
picks (ports 0 and 1) in phase 1, and 268 and 280 in phase 2.

The members leave out local wave 13 and include 14 or 15, so the order must
wrap past the top of the wave range. The check was seen to fail on a changed
copy of the arbiter kept outside the repository, run with seed 1 like
``make sim``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - bad input
     - seen
   * - in ``above_one`` of ``ifu_issue_arb``, port 1's instance only, the
       carry into local wave 13's step forced to 0, so that after a
       selection of waves 0 to 12 the mask leaves out waves 14 and 15
       (sign-off mutant 21)
     - port 1 pick 12 in phase 1: wave 18 after wave 26, where the weighted
       round robin gives wave 30. Phase 2 fails the same way (wave 16 after
       wave 23, expected 28). Port 0 passes. The bench without this check
       passes on the same copy, because with every wave ready the
       rotation reaches wave 13 before 14 and 15.

Known limitations
-----------------

The mixed workload couples the ports through the all-or-none accept. When
one port's bundle names a full queue, only the other port's bundle is
accepted, and the queues that the refused bundle also names are fed by one
port alone until it is accepted, so a queue can run empty for a cycle. The
run prints the figure and the starved cycles as measured and holds neither to
a limit. Sign-off compares the figure with the specification's six slots per
clock.

The split mix must still use salu on port 1, because the branch that closes
a loop is a salu slot. Port 1's loops are seven bundles with the branch in
the last, and port 0's loops give salu eight slots for every nine of valu0
and of sfu, so every queue is offered exactly its drain at the rates that
the queues allow. With the queues full, a stall of one unit leaves the
port's other queues lower for good, so the ride-out check stalls one queue
of each port once.

The testbench predicts no literal pointer and no order between waves in a
queue, except in the round-robin case and in the pick order check, where
every launched wave stays ready.

Revision 1 bench
----------------

Release 1.1 added the refusal counters as an ECO, with the bench revised by
a patch for the revised RTL, written from the changed Registers section by
another author than the RTL's. From release 2.0 the revision 1 bench is the
bench in ``tb/``. The model maps SNAP_REFUSED0 and SNAP_REFUSED1 as read-only,
leaves 0x088 unmapped and gives INFO with revision 1. These are the only 1.0
expectations that change. It also steps, at every ``core_clk`` edge, the
core reset synchronizer, the registered R4 enables, both counters and the
steering accept from the registered free flags, each port's demand in R4 and
the priority port.

The bench cannot see R4, so the model counts exactly only where it knows
every bundle that reaches R4: from a reset or a full drain until a wave
starts, and for probe bundles. A probe is one bundle launched on an idle
port with its fills held back, so that it stands in R4 from seven cycles
after its fill and the model decides each cycle's accept. In traffic the
count is a range whose top drops by one for each bundle of that port seen at
a queue head. The snapshot edge comes from SNAP_CYCLES and must fall within
its AXI write.

.. list-table::
   :header-rows: 1

   * - run
     - refusal checks
   * - ``stalls``
     - tex held at threshold 2 and stalled, tex bundles waiting on both
       ports, a snapshot in a cycle that refuses both ports and one after
       the release, in which port 0 goes first and port 1 a cycle later,
       both exact; a range after the random traffic
   * - ``core_reset``
     - the same probes with a core reset 50 cycles into the refusals, the
       copies 0 after it, then the probes again, exact
   * - ``axi_reset``
     - the same probes with an AXI reset 50 cycles into the refusals, counts
       unchanged, exact
   * - ``regs``
     - INFO, reads after each reset, writes to SNAP_REFUSED ignored with
       OKAY, 0x088 SLVERR, 0x082 and 0x087 misaligned, three snapshots with
       valu0 held at threshold 4
   * - ``workload``, ``full``
     - every snapshot of the split, mixed and shuffled phases and of the
       bursts against a range, exact where the ports are parked

``make wrap`` compiles the bench with a second top,
``tb/refusal_wrap.sv``, which starts both counters and the model's
counts 64 refusals short of the wrap, and runs ``stalls``, whose snapshots
then fall before and after the wrap. It runs outside the sign-off bench,
since it reaches inside the design. ``make wrap-bad`` leaves the model
behind and sees the bench fail.

Each new check failed once on a broken copy of the revised RTL: a counter
one cycle late, SNAP_REFUSED1 reading counter 0, a snapshot taking the new
count, port 1 not counted while port 0 is refused, counters not reset by a
core reset or also reset by an AXI reset, counters adding 2, INFO at
revision 0, 0x088 mapped, SNAP_REFUSED0 writable, and the 1.0 RTL. A
saturating counter passes all twelve runs and fails the wrap run. The first
RTL patch, whose snapshot copies were one bit wide, failed ``stalls``,
``core_reset`` and ``axi_reset``.

Left out: in traffic the bottom of the range does not rise, so a counter
that counts too little there is caught by the probes alone. The probes open
their runs, because the model does not know the priority port after
traffic. A threshold write that moves a flag of a non-empty queue ends the
exact count. Counter bits above bit 12 toggle only in the wrap run.

Revision 2 bench
----------------

Release 2.1 makes a write to DROPPED clear it and gives INFO revision 2. The
bench for it is a patch in ``eco/``, applied with the RTL patch to a copy
(``make metal-source``) and written from Ports and Registers, section
Registers, by another author than the RTL's. The model steps DROPPED at
every ``core_clk`` edge: a fill dropped at its handshake edge ``h`` counts
at ``h+2`` and saturates at 0xFFFF, a clear at ``E`` keeps only the drop
counted at ``E``, and a core reset wins. A write that an AXI reset may have
abandoned leaves two counts open until a read settles which. INFO comes from
the model, and DROPPED leaves the read-only list of ``regs``. Dropped fills
are fills for a wave that is never launched, with a slot that does not match
the line.

The DROPPED cases run at the end of ``regs`` (``+test=dropped`` runs them
alone), about 2,000 cycles. Every clear checks OKAY and ``bvalid`` at
``E+1``, and that the clear and the fill fell on the planned edges.

.. list-table::
   :header-rows: 1

   * - case
     - checks
   * - INFO
     - 0x02062011 at ``QUEUE_DEPTH`` 17
   * - drops near ``E``
     - one fill dropped at ``E-3``, ``E-2``, ``E-1`` and ``E`` each, after one
       to four earlier drops: DROPPED reads 0, 1, 1 and 1
   * - strobes
     - all 16 ``wstrb`` patterns, none included, with data 0, all ones, the
       count or random, a drop at ``E`` for odd patterns
   * - back to back
     - three clears with a drop counted at every edge
   * - same edge
     - a DROPPED write and read taken at one edge: the read returns 0
   * - resets
     - drops on both sides of a core reset are lost; the first access after a
       core reset and after an AXI reset is a DROPPED write, with drops
       across the reset
   * - AXI reset in a clear
     - an AXI reset 0 to 15 cycles into a DROPPED write, with a drop at every
       edge: the count is cleared once at an ``E`` or not at all, no
       response follows the reset
   * - saturation
     - with the wrap top, 24 drops after a preload of 0xFFF0 read 0xFFFF,
       then a clear gives 0 without a drop at ``E`` and 1 with one

``make metal-wrap`` compiles the revised bench with a second top,
``eco/tb/dropped_wrap.sv``, which preloads DROPPED and the model at 0xFFF0
before each saturation case, and runs ``+test=dropped``. ``make
metal-wrap-bad`` leaves the model behind and sees the bench fail.

Each new check failed once on a wrong model: no clear, bit 0 not kept, the
clear one, two or three edges late or one early, a drop counted at ``h+1``
or ``h+3``, no saturation, a saturated count not cleared, the core reset
ignored, a clear that follows ``wstrb[0]`` or ``wdata[0]``, an abandoned
write performed again, ``bvalid`` expected at ``E+2``, and INFO at revision
1. The revision 1 RTL fails ``regs`` and ``dropped``. A mutant that loaded
the AXI write-address register at other edges survived one draw until the
write drivers took the address off the bus after its handshake.

Left out: a core reset at the clear's edge ``E`` cannot be reached from the
ports, because the AXI readies are low in a core reset's last cycles, so
the model holds that rule and no case shows it. The revision 2 RTL never
left a write caught by an AXI reset uncleared after its handshake, so that
branch of the check has run only against revision 1. The handshake edge after
each reset is printed, not asserted.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic. On the bench of commit 6a354fc the runs caught 28 of 30 and
20 of 20. Of the two survivors, one flipped bit 24 of SNAP_CYCLES in every
cycle from a core reset to the first snapshot, and showed only when a read
fell on the odd cycles after a reset released between axi_clk edges; the
``regs`` run now releases a core reset there and reads every snapshot
register, and fails with that mutant.

A later run left mutant 21, the carry into local wave 13's step of
``above_one`` forced to 0 in port 1's issue arbiter. With every wave ready
the rotation still reaches wave 13 before waves 14 and 15, so the
round-robin case passed with it. The pick order check fails with it in both
phases. With that check in place, a sign-off run of the lock, design, bench,
coverage and mutants checks caught 29 of 30 and 20 of 20 (one more mutant in
each set was proved equivalent), mutant 21 in the ``arbitration`` run. The
survivor is the other one of the first run, which removes the reset of one
wave's fill-error bits. No port can see it: a wave runs only after a launch,
and the launch's window clear sets every slot's error bit to 0.

Own checks
----------

Each of the project's own checks was seen to fail on a bad input once.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - seen
   * - ``make check-floorplan``
     - ``make check-floorplan-bad``: a fetch-buffer macro moved to the
       origin and ``ic_req_valid`` moved to the west edge
     - FAIL macro placement, FAIL pin sides
   * - flow gate (``make gate-place``, ``make gate-route``)
     - a copy of the stage log with ``wns max -5.00``, one with
       ``router violations: 3``, one without the slack line, and a missing log
     - FAIL for each, exit 1
   * - ``make equiv``
     - ``make equiv-bad``: the gate that drives ``s_axi_bvalid``'s output
       buffer swapped for another of the same pins (an inverter for a
       buffer, an AND2 for an OR2 and the reverse); on the layout of commit
       c8b51b6 an AND2 became an OR2
     - not equivalent, exit 1
   * - ``make scan-sim``
     - ``make scan-sim-bad``: chain 0 one flop longer in the chain report
     - one chain fails
   * - ``make xcheck``
     - ``make xcheck-bad``: the reset of ``s_axi_bvalid`` removed in a copy
       of the RTL
     - ``s_axi_bvalid`` unknown in core cycle 5
   * - ``make wrap``
     - ``make wrap-bad``: the counters started near the wrap in the
       design only
     - ``BENCH FAIL: stalls``, SNAP_REFUSED0 reads 00000013 where 00000053
       is expected
   * - memory clock gate assertions (every simulation of the RTL)
     - ``make clock-gate-bad``: the fill term taken off the fetch-buffer
       gates' enable in a copy of the RTL, in the ``latency`` run
     - the assertion ``clock_check`` fails in ``u_fetch_buffer0.g_macro[0]``
       to ``[3]`` at the first fill
   * - ``make vt-all``
     - a small design with two SLVT cells, and one with all logic in LVT;
       a GDS holding one SLVT cell, an empty GDS and a missing file
     - FAIL for each
   * - ``make check-pins``
     - ``make check-pins-bad``: copies of the pin order view with
       ``ic_fill_data[3]`` and ``ic_fill_data[4]`` swapped, and with the
       ``q_sfu_`` and ``q_tex_`` spans swapped as blocks
     - the two bits out of order and off their places (4 differences), and
       the south spans out of table order with 132 pins off their places
       (133 differences), both on the pin order of the floorplan
   * - spare map comparison (every stage, ``make check-spares``)
     - ``make check-spares-bad``: ``spare_g00_01`` moved by one site in a
       copy of a stage's DEF
     - ``spare_g00_01 at 10.260 8.910, map 10.206 8.910``, exit 1
