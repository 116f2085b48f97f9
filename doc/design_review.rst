=============
Design Review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who had only the requirements and the plan. Each finding below was shown
with a failing case, and the plan was changed for every one of them. No target
was relaxed. R1 to R10 come from the first review. R11 to R14 come from a
second review of the changed plan, and their fixes are part of the
specification. R15 to R24 are faults found later, by the model checking, the
trial placement, the sign-off runs and the testbench, and their fixes are in
the specification and the RTL. R25 to R30 come from a review of the changed
Unit queues section, in which a pop counts in its own cycle, by a reviewer
who had only the requirements and the specification. R31 came up while the
bench's model of the weighted selection was written from the specification.
R32 to R38 come from a review of the changed Registers section of revision 1
(the refusal counters), by a reviewer who had only the requirements, that
section and the specification's Hold rules and Control registers. R39 came
up while the bench's model of the refusals was written from the
specification. F1 to F3 come from a review of the plan of release 2.0
(planned pins and spare cells) by a reviewer who had the requirements, that
plan and the release 1.1 repository. G1 to G5 come from a review of the plan
of release 2.1 (the DROPPED clear as a metal-only change) by a reviewer who
had the requirements, that plan and the release 2.0 repository.

Bench runs are named as in Verification, section Runs. Sign-off checks are
named by the group that reports them. The model runs are those of Model
checking of the fetch control, where each rule is turned off once to show
its counterexample.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A refusal in S4 froze R2 to R4, but the macros kept reading at every
       edge. When the hold ended, R2 took the words of the bundle read during
       the hold under the held bundle's wave and PC, so one bundle was lost
       and the next delivered twice. A literal wait in S3 did the same.
     - high
     - Macro outputs are not held. During a hold the bundle read in S1 is
       dropped and its wave is selected again at its unchanged PC, so the
       macro output is fresh when the hold ends. Fills may write during a
       hold.
     - ``stalls``: queue stalls of 1 to 20 cycles on every queue, every slot
       compared with the reference model
   * - R2
     - Port 0 offered bundles with two valu0 slots while port 1 offered a
       one-slot valu0 bundle every clock. With "last refused goes first",
       one entry freed per cycle was always taken by port 1, and port 0's
       waves never issued.
     - high
     - A refused port keeps priority and its demand is reserved on the
       queues it names until it is accepted. The other port is accepted only
       if both demands fit.
     - ``arbitration``: that mix every clock, neither port waiting more than
       64 cycles for valu0
   * - R3
     - S0 does not know the bundle length. A loop of eight lines with its
       branch bundle at word 2 of the last line either evicted the loop's
       first line on every pass or read stale words.
     - medium
     - S0 reads what the slots hold. S2, which knows the length, drops a
       bundle whose words fall in an absent line, keeps the PC and lets the
       line be fetched. Prefetch runs two lines ahead, loops of up to six
       lines stay resident, and parked waves make no requests.
     - ``fills``: straddling bundles at each word offset and a next line up
       to 7 cycles late. ``workload``: no line request in the steady window.
       ``full``: two six-line loops with no fill after the first pass
   * - R4
     - The operand collector read a literal row while S3 wrote the other half
       of the same row, which the macro views leave undefined. An entry freed
       when its request was accepted could also be reallocated before its
       read.
     - medium
     - The macro model states what a same-row read returns. An entry is freed
       only at the read edge of a release request. The first fix forwarded
       written data and was replaced by R13.
     - ``literals``: each literal read in the first cycle its slot is seen,
       with entries reused at once
   * - R5
     - A stop for a running wave waited until its bundles left S4, which a
       stalled queue could delay without bound, and the single
       ``redir_ready`` blocked every other wave's redirect meanwhile. A ready
       decoded from the offered wave would need -118 ps.
     - high
     - Each wave has a pending-redirect register. ``redir_ready`` is a flop,
       the wave leaves selection at once, and the redirect applies when none
       of its bundles remain in S1 to S4.
     - ``redirects``: stops, launches and taken redirects to running, parked
       and idle waves behind a full export queue, each taken within 8 cycles
   * - R6
     - A bundle held in S3 by a refusal allocated literal space again each
       cycle. After eight refused cycles its wave had no free row group and
       the port stopped for good.
     - high
     - Allocation happens once per bundle. The allocated flag and pointers
       are held outside the clock gate of S3.
     - ``full``: long stalls on literal-heavy bundles, then all 32 literals
       of one wave allocated in order
   * - R7
     - Wave 3 was launched at 0x1000, the cache missed and the core was reset.
       Relaunched at 0x5000 with the same tag, the wave took the old fill as
       its line 0x5000.
     - high
     - A fill carries its line address and is written only into a slot
       pending for exactly that line. Any other fill is accepted, dropped and
       counted.
     - ``core_reset``: three fills held across a core reset and a relaunch,
       then returned and counted in DROPPED. ``fills``: stale fills of an
       older epoch
   * - R8
     - A template with three valu0 slots could never be accepted, so the port
       hung. A synchronous reset could not clear the held S3 counts because
       their clock gate stayed closed.
     - high
     - Decode checks every template and the lines' error bits, and a bad
       bundle becomes one fault slot to salu, parks its wave and sets its
       FAULT bit. The synchronized reset is ORed into every clock-gate
       enable.
     - ``faults``: each malformed template and fill errors on both ports.
       ``core_reset``: reset with every queue stalled and the pipes held
   * - R9
     - M6 and M8 both run horizontally, so M8 reaches the lower straps only
       through M7. With one M7 track in three reserved for the top, no stock
       via array fits between the reserved wires.
     - high
     - The reserved tracks are blocked before the grid is built, and M8 joins
       M6 through single-cut via stacks on the block's own M7 tracks. No
       clock rule widens M7.
     - grid and ir in sign-off. The project's floorplan check, which counts
       1,001 of 3,001 M7 tracks blocked at the trial placement
   * - R10
     - The two clock trees share no cell, so the derates alone part them by
       about 18 ps at the fast corner, and the small ``axi_clk`` tree is
       about 250 ps shorter than ``core_clk``'s, against 8 ps of hold
       uncertainty.
     - medium
     - The ``axi_clk`` root is padded to ``core_clk``'s measured insertion
       after the tree is built, and hold repair covers the crossing paths.
     - hold slack on ``axi_clk`` to ``core_clk`` paths at the fast corner in
       sign-off
   * - R11
     - A fill for the next line landed after the macro read of a straddling
       bundle but before its S2 check. S2 saw the line present and issued the
       stale words read before the fill.
     - high
     - The present and error bits of both lines are sampled with the macro
       read and carried in R1 and R2. S2 uses only these copies.
     - ``fills``: a next line 0 to 7 cycles late, with and without the port
       held, and fresh code each time
   * - R12
     - A launch at an address still in the wave's window ran the old program
       from the buffer, and a line stored with a fill error faulted again on
       relaunch.
     - high
     - Every launch clears the window and advances the wave's epoch. Fills
       must match both line address and epoch. Only a taken branch keeps the
       window.
     - ``redirects``: relaunch inside the window after the program changed,
       and after a fill error
   * - R13
     - On a row match the forwarding path returned the written half and stale
       data for the half the write did not touch.
     - high
     - Nothing is forwarded. A read of a row written at the same edge waits
       one cycle.
     - ``literals``: pointer 0 read every cycle while later bundles write
       pointers 1 to 3 of the same row
   * - R14
     - The raw reset's asynchronous assertion reached flops and clock-gate
       enables at different edges, which could corrupt an access crossing
       between the clock domains.
     - medium
     - The synchronizer passes the raw reset through two plain flops, so
       assertion and release are both synchronous and timed.
     - ``core_reset`` and ``axi_reset``: each reset alone in mid-traffic and
       during an AXI access, and an access in the first cycle after it. The
       four-state simulation after reset. Setup and hold on the reset network
       in sign-off
   * - R15
     - Model checking: a window clear reset only the valid bit. After taken
       redirects out of the window and back, slot 0 still looked present and
       line 0x400's words were delivered as the bundle at 0x2020.
     - high
     - A clear resets the present, pending and error bits of all eight
       slots.
     - Protocol model (``CLEAR_SLOTS``). ``redirects`` and ``stalls`` clear
       windows at random, without the directed case
   * - R16
     - Model checking: a taken branch to line 0x3FF, inside ``top-7`` to
       ``top`` but below the launch line, kept the window. The line was never
       requested, and the wave never issued again.
     - high
     - The window is kept only when the target line is in range and its
       slot is present or pending. Otherwise it is cleared and the epoch
       advances.
     - Protocol model (``KEEP_NEEDS_SLOT``). ``redirects``: taken redirects
       inside and outside the window
   * - R17
     - Model checking: a core reset returns epochs to 0 and the epoch wraps
       after eight clears, so a fill requested before them matched a new
       request's tag and address and was written with the old image.
     - medium
     - None in the RTL. The program image may change only while no line
       request of that wave is outstanding. The new request's own fill is
       then dropped and counted.
     - Protocol model (``DRAINED_CHANGE``). ``core_reset``: fills held across
       a reset with the same tag
   * - R18
     - Model checking: a fill checked in f+1 was written in f+2 although a
       launch or a new request took its slot at the end of f+1 or f+2, so
       the old line was marked present under the new line.
     - high
     - The check refuses a wave cleared at the end of f+1 and a slot that
       the request of cycle f+1 takes, and a clear or a request at the write
       edge leaves no present bit.
     - Pipeline model (``RECHECK_WRITE``). No directed bench case yet
   * - R19
     - Trial placement at ``QUEUE_DEPTH`` 16: the arbiter reselected the held
       wave, so the late literal wait and accept steered the macro address
       pins. Slack was -99 ps at the macro address.
     - high
     - The arbiter ignores the hold. The held read is dropped and its wave
       competes again, and only the credit charge and R2 see the hold.
     - Trial placement at ``QUEUE_DEPTH`` 17, 0.0 ps WNS at SS (run records,
       Trial placement). ``stalls``
   * - R20
     - The testbench's workload: the reservation applied on every queue, so
       a refused priority port held the other port back even on queues only
       the refused bundle named. One stalled unit stopped both ports.
     - high
     - The other port is tested on top of the priority port's demand only on
       queues that both bundles name.
     - ``workload`` throughput. ``full``: tex stalls of ``QUEUE_DEPTH``/2
       cycles with no slowdown of port 0. ``arbitration``: the R2 bound
   * - R21
     - FAULT bits were raised on every cycle the faulting bundle sat in a
       held R2, so a write-1-to-clear during the hold was undone.
     - medium
     - Decode raises the bit once per faulting bundle, in its first cycle in
       S2.
     - ``faults`` and ``regs``: FAULT bits exactly the faulting waves, and
       write-1-to-clear with strobes. A clear during a held pipe is not
       tested directly
   * - R22
     - The whole sign-off run: static drop of 3.67% on VDD and 3.54% on VSS
       with 1.5 mW at each macro, worst at the east literal store. The
       macros reach M8 only through the single-cut stacks on the M5 straps
       that cross them.
     - high
     - M5 straps at twice the density and M8 straps at one per M6 pitch and
       net, four times the stacks.
     - Sign-off ``ir``: 1.63% on the same layout (run records, IR drop)
   * - R23
     - A reading of the port flops against the reset rules: every
       ready and valid output fell one edge after the synchronized reset
       rose, so a fill, redirect or literal request taken at that edge went
       into logic already in reset and was lost.
     - high
     - Every core valid and ready output is its flop ANDed with the inverted
       synchronized core reset, and the AXI readies and responses with the
       AXI reset. The core reset reaches the AXI readies through the slave's
       registered copy, and an access taken in that one cycle gets SLVERR.
     - ``core_reset`` and ``axi_reset``: reset monitor on every port, and an
       access in the first cycle after each reset
   * - R24
     - The testbench's mixed sustained workload, in which each bundle names
       four of the six queues: salu and exp sat one entry below their
       threshold with ``free2`` low although each popped every cycle, since a
       pop reached the occupancy a cycle late. Both ports' heads named them,
       the accept took one bundle a cycle, the bundles behind the refused ones
       waited, and the two vector ALU queues ran empty for one cycle. The run
       delivered 5,999.8 slots per 1,000 cycles.
     - medium
     - A pop counts in the cycle in which it happens. The counts and flags
       with and without it are computed from registers, and the queue's ready
       input and then the accept count select between them (Unit queues).
       The accept rule is unchanged.
     - ``workload``: ``FIGURE slots_per_kcycle`` over 10,000 cycles of the
       mixed workload, with each queue's starved cycles (run records,
       Sustained rate on mixed traffic)
   * - R25
     - Review of the changed Unit queues section: a pop taken from the ready
       input alone lowers the count while the head is empty and the unit is
       ready. At threshold 17 with two slots a cycle, the count trails the
       stored slots by two after two cycles, and in cycle 9 an 18th slot is
       accepted into 17 entries.
     - medium
     - A pop is ``q_NAME_valid && q_NAME_ready``, so a ready unit facing an
       empty head changes nothing.
     - The empty-head ready check (Verification, Runs), after a core reset
       and at a lowered threshold. The single-slot stream and low-threshold
       rate checks
   * - R26
     - Same review: the specification let a slot go straight into the head
       only when the queue was empty. A single-slot stream whose head is
       popped while the next slot arrives then leaves a one-cycle bubble, and
       a queue at threshold 3 runs at 0.75 slots a clock, not 1.
     - medium
     - A slot from R5 goes into the head when the head is empty or is popped
       in that cycle with the body empty, and the ready input selects only the
       head's next value.
     - The single-slot stream check (Verification, Runs), at the default
       threshold and at 3. The low-threshold rate check at threshold 3
   * - R27
     - Same review: the rules do not give six slots a clock for every mix.
       With bundles that each name four random queues, a queue drifts empty
       while both ports wait on a full one; a model of the rules gave 5,807
       slots per 1,000 cycles, and more depth only narrows the gap.
     - medium
     - None in the design: a refused bundle holds its port, which the plan
       states as a risk. The specification claims six slots a clock for mixes
       in which every queue gets an equal share of each wave's loop, and the
       bench prints a second such mix with other queue sets per wave.
     - ``workload``: ``FIGURE slots_per_kcycle`` of the mixed workload (run
       records, Sustained rate on mixed traffic) and ``FIGURE
       shuffled_slots_per_kcycle`` of the shuffled mix (Verification, Runs),
       printed and not judged
   * - R28
     - Same review: the rate claim of ``thr/3`` and the threshold's effect
       are given but not tested at a low threshold.
     - low
     - No design change.
     - The low-threshold rate check (Verification, Runs), at thresholds 3
       and 2
   * - R29
     - Same review: the head's clock-gate enable and the flag registers now
       both depend on the ready input, which has 389 ps after its 475 ps
       input delay, less the gate's own setup.
     - low
     - No design change. The counts are computed ahead, so the ready input
       meets two multiplexers before a register.
     - Sign-off ``slack`` and ``ports`` at SS on every ``q_*_ready`` path
   * - R30
     - Same review: a threshold lowered below the occupancy does not cap it
       at once, since the flags of the write cycle still use the old value.
     - low
     - No design change. Ports and Registers states that the new threshold
       governs from the second cycle after the write and that the queue drains
       below it before it accepts again.
     - The lowered-threshold check (Verification, Runs). The first cycle of
       the new threshold is not visible at the ports and is not tested
   * - R31
     - Bench model of the weighted selection, written from the
       specification: Weighted selection did not say whether a cycle in
       which ``fill_we`` blocks the selection still reloads the credits when
       no ready wave has credit. The RTL reloads then.
     - low
     - Weighted selection states the RTL's behaviour. No design change.
     - ``arbitration``: the pick order check (Verification, Pick order
       check), which accepts both outcomes of such a cycle and so does not
       test this rule
   * - R32
     - Revision 1 review: software written for revision 0 that compares all
       of INFO with 0x00062011 was correct under "bits not listed read 0"
       and fails on revision 1, which reads 0x01062011. No compatibility
       rule was given.
     - medium
     - Ports and Registers states that release 1.0 is revision 0 and what
       revision 0 software sees (INFO[31:24] reads 1, 0x080 and 0x084 answer
       OKAY), and that INFO is read field by field.
     - ``regs``: INFO against the model's value with revision 1, reads of
       0x080 and 0x084 with OKAY and of 0x088 with SLVERR
   * - R33
     - Same review: an AXI reset alone, with a SNAPSHOT write taken just
       before it. The text did not say whether the first read of
       SNAP_REFUSED afterwards returns the old copies or new ones.
     - low
     - Ports and Registers states that either may occur and that
       SNAP_CYCLES shows which. No design change.
     - ``axi_reset``: an AXI reset in mid-count leaves both counts as
       they were (exact). A SNAPSHOT write in progress at the AXI reset is
       not tested
   * - R34
     - Same review: around a core reset, the text lost a refusal in "the
       cycle before the first such edge", which by its own numbering is
       cycle ``k+2``, not ``k+1``, and gave the first counted refusal one
       cycle late. Nothing at the ports shows it.
     - low
     - Ports and Registers gives the cycles by number: a refusal in cycle
       ``k+1`` is lost and refusals from cycle ``j+2`` on are counted.
     - ``core_reset``: a core reset 50 cycles into a run of refusals, the
       copies 0 after it, and an exact count of the refusals that follow.
       The lost refusal of cycle ``k+1`` is not singled out
   * - R35
     - Same review: the causes of a refusal were given as "a full queue, the
       other port's demand or its priority". A queue with one free entry
       refuses a demand of two without being full, and the priority is the
       other port's.
     - low
     - Ports and Registers names the causes as too little room for the
       bundle's demand or room taken by the priority port's bundle.
     - ``stalls``: refusals by a queue held at threshold 2 and by the
       priority port's demand, each counted exactly
   * - R36
     - Same review: software that adds the two counters to count the cycles
       with a refusal gets up to twice the cycle count, and nothing said what
       the counters cannot give.
     - low
     - Ports and Registers states it. No design change.
     - ``stalls``: a snapshot in a cycle that refuses both ports, exact on
       both counters
   * - R37
     - Same review: two snapshots more than 2\ :sup:`32` cycles apart give
       wrong differences with nothing to show it, since SNAP_CYCLES wraps as
       well. This holds for the slot counters too.
     - low
     - Ports and Registers states the limit (4.09 s at 1.05 GHz). No design
       change.
     - ``make wrap``: both counters started 64 refusals short of the
       wrap, with snapshots before and after it (outside the sign-off
       bench). An interval of 2\ :sup:`32` cycles cannot be run
   * - R38
     - Same review, not shown: the registered R4 enables add a load to the
       accept's clock-gate enable net, the tightest path, and the plan did
       not say where the two registers are placed.
     - low
     - The ECO stage places each lag register beside its R4 clock gate and
       connects it to the enable net with no other cell.
     - The flow's timing of the ECO layout: the R4 clock-gate enables at
       +128.4 and +137.6 ps at SS, against +132.2 ps for port 0 in 1.0, and
       sign-off ``slack`` of the ECO configuration (run records, Release
       1.1: refusal counters ECO). From release 2.0 the registers are
       synthesized and placed with the rest of the design, and its sign-off
       ``slack`` covers them
   * - R39
     - Bench model of the refusals, written from the specification: the
       Fixed latencies table gave the free flags after a pop at edge ``p``
       one edge later than Unit queues, where the pop counts in its own
       cycle and the accept of cycle ``p+1`` sees the entry free. The RTL
       follows Unit queues.
     - low
     - The Fixed latencies row is corrected. No design change.
     - ``stalls``: a probe bundle released by a queue pop in cycle ``p`` is
       accepted in cycle ``p+1``, checked against the model
   * - F1
     - Review of the release 2.0 plan: the lock holds revision 1 (the two
       1.1 patches applied), so merging them fails nothing, but the new
       ``ifu_csr.v`` instantiates ``ifu_refusal_count``, which the design's
       file lists did not name. Elaboration then fails in the design and
       bench checks and in synthesis.
     - high
     - The merge applies both patches unchanged and adds
       ``rtl/ifu_refusal_count.v`` to design.json in the same commit. The
       flow takes every file in ``rtl/``.
     - Sign-off ``lock``, ``design`` and ``bench`` in CI on the merge commit
       (5bab0db, 18 steps passed), and synthesis of the whole revised RTL in
       the same CI run
   * - F2
     - Same review: the 1.1 ECO route applies its patches to an already
       patched copy (patch exits 1), refuses any start DEF but 1.0's,
       freezes 1.0's pin order and compares views with 1.1's, so CI and
       ``make signoff`` fail on 2.0. Its stage also adds cells, refills and
       repairs, which a metal-only change must not.
     - high
     - The 1.1 route leaves make and CI, and 1.1 is rebuilt from its commit
       (d728eeb). The timing ECO stage stays. A metal-only stage comes with
       the first metal-only change.
     - CI on 2.0 runs the timing ECO stage on a damaged copy of the routed
       layout and proves the repaired netlist equal to the RTL; ``make
       signoff`` of 2.0 in a fresh clone of e9517b2 (run records, Release
       sign-off, section Release 2.0)
   * - F3
     - Same review: about 130 spare scan flops on no chain fail the scan
       chain match and break full scan. A dont_touch on clock sinks stops
       the tree builder, and flops joined to a leaf after the tree are
       missed by the stitch and the reorder.
     - high
     - The spare flops and clock gate are ``core_clk`` sinks before the
       tree, take D from the tie cell and scan enable from ``scan_en``, and
       the stitch and reorder put the flops on the ``core_clk`` chains. No
       spare cell is dont_touch. Every stage compares the spares with the
       spare map and stops on a difference.
     - ``make scan-chains scan-sim`` on 2.0 (136 spare flops on chains 0 to
       14, all 16 chains shift); ``make check-spares-bad`` (a spare moved by
       one site stops the comparison)
   * - G1
     - Review of the release 2.1 plan: INFO terms at the core side's
       read-data register inputs have about 39 ps at SS (1.1's
       ``ack_data[17]``), against 40 to 69 ps for a spare AO22 and its
       detour, which no resize or buffer can win back. Tapping the read
       mux's select loads the same path.
     - high
     - The cut points are timed on the 2.0 layout first, and the INFO term
       goes to the AXI read-data register, qualified by the held read
       address of word 0 and an OKAY response. The clear is decoded from
       the write address register, not the read mux, and a register output
       that repair buffered is never tapped.
     - ``make metal-cut-points`` on 2.0 (``ack_data[25]`` +81.4 ps against
       ``s_axi_rdata[25]`` +423.1 ps at SS); sign-off ``slack`` of the 2.1
       configuration, and ``make metal-endpoints`` (changed endpoints
       +92.8 ps at SS) (run records, Release 2.1: DROPPED clear as a
       metal-only change)
   * - G2
     - Same review: the spare tie nets are dont_touch, so disconnecting a
       used spare's input stops the stage; the 2.0 spare comparison reports
       every used input off its tie net; a change to the flow library's
       spare map code reruns every 2.0 stage and breaks 2.0's ``rebuilt``.
     - medium
     - The stage lifts dont_touch on the tie nets of the groups that it uses
       and sets it again. The 2.0 spare map code is unchanged. The used pins
       are in a 2.1 file that the stage compares with every spare.
     - 2.0 rebuilt with its final DEF's sha256 equal to the signed-off one,
       which the stage checks; sign-off ``rebuilt`` of 2.0 and 2.1; ``make
       metal-spares-bad`` (one used pin left out of the file stops the
       stage)
   * - G3
     - Same review: a drop at the clearing edge of a saturated count gives 0
       where "no drop is lost" wants 1, and saturation takes 65,535 drops,
       beyond any register run.
     - medium
     - At the clearing edge bit 0 takes ``fill_dropped`` and the other bits
       0, whatever the old count. Core reset has priority. A second top
       preloads the count near 0xFFFF.
     - ``regs`` (the DROPPED cases) and ``make metal-wrap`` (a saturated
       count cleared to 0 without a drop and to 1 with one), both run by
       sign-off and make on the revised copy
   * - G4
     - Same review: E is defined only as the edge at which the core side
       performs the write, so a bench must accept 0 or 1 after a drop near
       E, and a mutant that drops the same-edge count survives.
     - medium
     - Ports and Registers gives E as the third ``core_clk`` edge after the
       later of the AW and W handshakes, with ``bvalid`` from ``E+1``, and
       the bench drops fills at ``E-3``, ``E-2``, ``E-1`` and ``E``.
     - ``regs`` on the revised copy (each drop's edge and ``bvalid`` at
       ``E+1`` checked); mutants of revision 2, 29 of 30 and 20 of 20
   * - G5
     - Same review: in 1.1 the router rewired 193 nets against about 90 that
       gained or lost a pin. Near the control registers hold at FF is
       +8.4 ps, and with no new buffer allowed a moved ``axi_clk`` wire
       could not be repaired.
     - medium
     - Only the touched nets lose their wires. The record lists every other
       net that the router moved and compares the clock wires and the
       control registers' clock arrivals with 2.0. The ``nets_rerouted``
       goal is the change's 134 nets and an allowance of 5 from the trials.
     - ``make metal-rerouted`` (one other net, no clock net), ``make
       metal-clocks`` (control register clocks within 0.7 ps), sign-off
       ``frozen`` and ``goals``, and ``slack`` at FF of the 2.1
       configuration


Review of the release 3.0 plan
==============================

H1 to H4 come from a review of the plan of release 3.0 (the 1.15 GHz speed
grade) against the requirements and the release 2.0 repository, with the
budgets recomputed at 0.869 ns. The plan was fixed before the work was filed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - A copy of the in-use bits loaded from the S3 wave register's input
       read the S2 wave while S3 waited for lanes. Port 0's bundle of wave 3
       needed three lanes and waited, and S2 held wave 9 with an empty group
       0, so the copy offered group 0 and the bundle overwrote three live
       literals of wave 3. A copy loaded only with the S3 wave missed the
       releases made during the wait, so the port stalled, and a release at
       the edge that filled S3 was seen a cycle late.
     - high
     - The copy loads at every edge from the S2 wave and from itself, each
       with that edge's release and allocation applied, and the advance
       selects between them in one final multiplexer (Literal store,
       Allocation). An assertion in the RTL checks the copy against the
       in-use bits while S3 holds a valid bundle.
     - ``literals`` and ``full`` of the revision 2 testbench, and the
       mutants, on the RTL with the copy (sign-off ``design``, ``bench`` and
       ``mutants``). Setup slack at SS into the in-use flags: at placement
       572 failing ends before the copy, the worst at -40.4 ps in the nine
       groups from the S3 wave, and none of those groups after it (run
       records, Release 3.0)
   * - H2
     - Taking the pop out of the count, occupancy and free flags moved the
       accept after a pop from cycle ``p+1`` to ``p+2``, so a refused
       port's slot and its refusal count came a cycle late against Ports and
       Registers. Keeping the precompute of release 2.0 as it was left the
       six ready paths 24 to 35 ps short at 0.869 ns, and the plan gave a
       ready input 320 ps where Port budgets gives 310 ps.
     - high
     - The pop keeps its edge. Every register that a pop changes gets its
       values with and without the pop from flops, and ``q_NAME_ready`` is
       only the select of the last 2:1 multiplexer ahead of each register,
       within the 310 ps (Unit queues).
     - ``full`` and ``stalls`` of the revision 2 testbench, with their
       refusal counts. Setup slack at SS from every ``q_*_ready``: at
       placement -26.9 ps at worst before the change and +38.3 ps at worst
       after it (run records, Release 3.0)
   * - H3
     - The flow inserts a hold buffer only where 40 ps of setup slack
       remains. At 0.869 ns the tex and exp ready paths (+47.6 and +48.2 ps
       at 0.952 ns) and the macro address paths fell below that guard, so
       their hold buffers were either refused, leaving hold at FF open, or
       placed at a cost of 25 to 33 ps on a failing setup path. Release 2.0
       spends about 900 hold buffers on the macros' 736 inputs.
     - medium
     - Hold on these ends is met by clock arrival, with the macro clock pins
       and the ready-capturing registers on tree leaves chosen for it,
       within the next stage's slack. It is timed on the first placed trial
       at 0.869 ns, and a report names every hold buffer left on a path
       within 40 ps of setup.
     - The hold buffer report of the routed layout (``make hold-buffers``):
       64 hold buffers feed macro pins, against 540 on the unchanged RTL
       with the memories one level above the leaf, and 23 sit on paths within 40 ps of setup, all
       from input ports, one of them on ``q_salu_ready``. The ready-capturing
       registers were left on the tree builder's leaves, which stays open.
       Sign-off hold +5.8 ps at FF and setup +18.5 ps at SS (run records,
       Release 3.0)
   * - H4
     - The plan let the utilization rise to 58 to 60% and said that LVT
       adds area. The floorplan check passes 54% to 58%, so the 56.3% of
       release 2.0 leaves about 500 um2 and CI fails above 58%. An LVT cell
       has the footprint of its RVT twin.
     - medium
     - The starting utilization stays within 54% to 58%, so the synthesized
       netlist may grow by about 500 um2 at the floorplan, and further
       sizing comes from placement and tree repair. The LVT sentence is
       corrected.
     - ``make check-floorplan`` in CI, and the utilization in the run
       records (56.3% at the floorplan with the spares for the release 3.0
       RTL)


Review of the release 3.1 plan
==============================

J1 and J2 come from a review of the plan of release 3.1 (power and area
recovery at 1.15 GHz) against the requirements, the release 3.0 repository
and the macros' Liberty views, with the power and area budgets recomputed.
The plan was fixed before the work was filed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - The plan took the macros as a fixed 18 mW and sought 5.5 mW in the
       other 92 mW. The macro views charge 1.345 pJ on every clock edge
       whatever the chip enable does, so the 16 memory clock pins take
       about 49.5 mW at 1.15 GHz and the macros about 69 mW, and the cut
       would have been 13.6% of the standard cells' 41 mW. The first
       register gate that the plan named, the per-wave PCs, took its enable
       from the S2 write-back behind the worst endpoint, with about 105 ps
       less for a gate's enable. At most one of a port's two literal-store
       memories reads in a cycle, and the other's read clock toggled for
       nothing.
     - high
     - Each memory clock (fetch-buffer clocks, literal-store read and write
       clocks apart) is gated off in cycles with no access, by an early
       superset of the chip enable, with the gate hung above the memory's
       clock buffer. The macro part of the saving is reported apart and
       called an estimate, and the standard cells' power must fall by 5%
       too. The PC gate opens on the wave's being in S2 or other events
       known from registers, and the PC keeps its select.
     - Power table of 3.0 and sign-off's power split of 3.1 (run records,
       Release 3.1): macros 69.3 to 48.1 mW (estimate), outside the macros
       41.0 to 26.7 mW. RTL assertions on every memory gate, seen to fire
       in ``make clock-gate-bad``. Hold at FF on memory inputs and setup at
       SS into the gates' enables in the memory clock record (run records,
       Release 3.1: memory clock arrival at SS), sign-off ``slack`` (+8.5 ps
       setup, +6.2 ps hold), and the revision 2 testbench (sign-off
       ``bench`` and ``gatesim``)
   * - J2
     - One tree level is 15 to 17 ps at SS and about 10 ps at FF, while a
       chain of four hold buffers on ``redir_pc[42]`` or ``ic_fill_valid``
       gives about 46 ps at FF, so clocking an input register early cannot
       remove the chain, and moving it 46 ps early breaks sign-off's 43.45
       ps window around the mean. Gating an intake register also removes
       the multiplexer that carried about 15 ps of an input's hold. The kit's
       hold cells are barred with every ``xp`` cell. All 2,616 hold buffers
       take about 190 um2, less than the 275.6 um2 that the area goal needs.
     - medium
     - Port registers move at most about 20 ps early, for about one buffer a
       chain. Hold at FF is rechecked where gating removes a multiplexer.
       The HB cells may be allowed alone after a pin-access trial. The area
       goal rests on sizing and on the multiplexers that gating removes.
     - ``make hold-buffers`` by class before and after: 2,155 hold buffers
       against 2,616 in 3.0, with 4 port-register chains of four against
       128 of four or more. Sign-off ``clocks`` (port registers 19.5 ps from
       the mean) and ``slack`` at FF (+6.2 ps), ``make hold-cell-trial``
       (all hold buffers swapped for HB cells and rerouted with no
       violation), and the cell area figure (13,419.2 um2, from the gates'
       multiplexers, the smaller ``scan_en`` tree and the recovery stage)
       (run records, Release 3.1)
