=============
Design Review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who had only the requirements and the plan. Each finding below was shown
with a failing case, and the plan was changed for every one of them. No target
was relaxed. R1 to R10 come from the first review. R11 to R14 come from a
second review of the changed plan, and their fixes are part of the
specification.

Bench runs are named by their plusargs. Sign-off checks are named by the
group that reports them.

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
     - ``+test=stalls``: queue stalls of 1 to 20 cycles on both ports, every
       slot compared with the reference model
   * - R2
     - Port 0 offered bundles with two valu0 slots while port 1 offered a
       one-slot valu0 bundle every clock. With "last refused goes first",
       one entry freed per cycle was always taken by port 1, and port 0's
       waves never issued.
     - high
     - A refused port keeps priority and its demand is reserved on the
       queues it names until it is accepted. The other port is accepted only
       if both demands fit.
     - ``+test=accept_mix``: that mix, with a bound asserted on each port's
       wait
   * - R3
     - S0 does not know the bundle length. A loop of eight lines with its
       branch bundle at word 2 of the last line either evicted the loop's
       first line on every pass or read stale words.
     - medium
     - S0 reads what the slots hold. S2, which knows the length, drops a
       bundle whose words fall in an absent line, keeps the PC and lets the
       line be fetched. Prefetch runs two lines ahead, loops of up to six
       lines stay resident, and parked waves make no requests.
     - ``+test=straddle``: straddling bundles at each word offset and at the
       window's end. ``+test=workload``: resident loops with no fill after
       warm-up
   * - R4
     - The operand collector read a literal row while S3 wrote the other half
       of the same row, which the macro views leave undefined. An entry freed
       when its request was accepted could also be reallocated before its
       read.
     - medium
     - The macro model states what a same-row read returns. An entry is freed
       only at the read edge of a release request. The first fix forwarded
       written data and was replaced by R13.
     - ``+test=literals``: each literal read in the first cycle it can be
       read, and a released entry's successor read
   * - R5
     - A stop for a running wave waited until its bundles left S4, which a
       stalled queue could delay without bound, and the single
       ``redir_ready`` blocked every other wave's redirect meanwhile. A ready
       decoded from the offered wave would need -118 ps.
     - high
     - Each wave has a pending-redirect register. ``redir_ready`` is a flop,
       the wave leaves selection at once, and the redirect applies when none
       of its bundles remain in S1 to S4.
     - ``+test=redirects``: redirects to running, parked and idle waves under
       queue stalls, with other waves' redirects in flight
   * - R6
     - A bundle held in S3 by a refusal allocated literal space again each
       cycle. After eight refused cycles its wave had no free row group and
       the port stopped for good.
     - high
     - Allocation happens once per bundle. The allocated flag and pointers
       are held outside the clock gate of S3.
     - ``+test=stalls``: long stalls on literal-heavy bundles, in-use counts
       checked to return to zero
   * - R7
     - Wave 3 was launched at 0x1000, the cache missed and the core was reset.
       Relaunched at 0x5000 with the same tag, the wave took the old fill as
       its line 0x5000.
     - high
     - A fill carries its line address and is written only into a slot
       pending for exactly that line. Any other fill is accepted, dropped and
       counted.
     - ``+test=resets``: core reset with fills outstanding, old fills
       returned after the relaunch, DROPPED checked
   * - R8
     - A template with three valu0 slots could never be accepted, so the port
       hung. A synchronous reset could not clear the held S3 counts because
       their clock gate stayed closed.
     - high
     - Decode checks every template and the lines' error bits, and a bad
       bundle becomes one fault slot to salu, parks its wave and sets its
       FAULT bit. The synchronized reset is ORed into every clock-gate
       enable.
     - ``+test=faults``: each malformed template and an erroneous fill.
       ``+test=resets``: reset in the middle of a held pipe
   * - R9
     - M6 and M8 both run horizontally, so M8 reaches the lower straps only
       through M7. With one M7 track in three reserved for the top, no stock
       via array fits between the reserved wires.
     - high
     - The reserved tracks are blocked before the grid is built, and M8 joins
       M6 through single-cut via stacks on the block's own M7 tracks. No
       clock rule widens M7.
     - grid and ir in sign-off. The project's layer check on the reserved
       tracks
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
     - ``+test=fills``: next-line fills timed to land in each cycle between
       the read and the check
   * - R12
     - A launch at an address still in the wave's window ran the old program
       from the buffer, and a line stored with a fill error faulted again on
       relaunch.
     - high
     - Every launch clears the window and advances the wave's epoch. Fills
       must match both line address and epoch. Only a taken branch keeps the
       window.
     - ``+test=redirects``: relaunch inside the window after the line's
       contents change and after a fill error
   * - R13
     - On a row match the forwarding path returned the written half and stale
       data for the half the write did not touch.
     - high
     - Nothing is forwarded. A read of a row written at the same edge waits
       one cycle.
     - ``+test=literals``: reads of both halves of a row in the cycle it is
       written
   * - R14
     - The raw reset's asynchronous assertion reached flops and clock-gate
       enables at different edges, which could corrupt an access crossing
       between the clock domains.
     - medium
     - The synchronizer passes the raw reset through two plain flops, so
       assertion and release are both synchronous and timed.
     - ``+test=resets``: each reset alone in mid-traffic and during an AXI
       access, and an access in the first cycle after each reset. The
       four-state simulation after reset. Setup and hold on the reset
       network in sign-off
