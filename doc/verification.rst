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
       hold back requests and return them later as stale fills, delay one
       line, mark lines as errored and stall ``ic_req_ready``
   * - scalar unit
     - resolves each branch slot when it reaches the salu head, following an
       action coded in the instruction (loop, taken, not taken, stop, hold);
       sends redirects in order with optional gaps
   * - unit drains
     - one per queue, always ready, random stalls of 1 to 20 cycles, or held
       by the run; a head that changes or falls without a pop is an error
   * - literal collectors
     - read each literal at the first cycle its slot is visible, with
       release, or without release and later with it; can hold all reads,
       or read one pointer every cycle
   * - AXI4-Lite master
     - one access at a time, address and data in either order, late
       ``bready`` and ``rready``, and a write cut off by an AXI reset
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
     - Resident balanced loops on all 32 waves with six drains always ready.
       Prints ``FIGURE slots_per_kcycle`` over a 2,000-cycle steady window and
       requires no line request in it. Then two identical starts from a core
       reset park all waves, release them together, and take one snapshot
       each, 12 and 12 + QUEUE_DEPTH cycles after the release. The difference
       of their SNAP_SLOTS sums over the difference of their SNAP_CYCLES gives
       ``FIGURE burst_slots_per_kcycle``. This run gives the activity for power.
     - throughput, R3 resident loops
   * - latency
     - A launch on an idle port on each port and at several word offsets.
       Prints ``FIGURE latency_cycles`` as the worst of first queue valid
       minus fill handshake minus 3.
     - latency
   * - regs
     - Reset value of every register, unmapped and misaligned addresses
       answering SLVERR with data 0, every strobe pattern, threshold
       clamping, read-only writes ignored, address and data in either order,
       DROPPED counting three stale fills, FAULT bits of four waves and
       write-1-to-clear with strobes, STATUS for a queue at its threshold,
       and SNAP_SLOTS and SNAP_CYCLES against the testbench's own counts.
     - register map
   * - core_reset
     - Core reset alone under random traffic with a register read crossing
       into it, requests waiting at the redirect, literal, fill and AXI ports
       through the reset and taken in the first cycle after it,
       configuration back to reset values. A reset with every queue stalled
       and the pipes held, then normal traffic. Three fills held across a
       core reset and a relaunch with the same tag, then returned and
       counted in DROPPED.
     - resets, R7, R8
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
       at two-thirds load with no slowdown of the port.
     - queue, literal and window limits, R3, R6
   * - arbitration
     - Port 0 asking for two valu0 entries and port 1 for one, every clock;
       neither port waits more than 64 cycles for valu0. Weights 8 and 0 on
       port 0: the heavy waves issue at least twice as much, and waves of
       weight 0 still issue.
     - R2, weights
   * - redirects
     - Stops, launches and taken redirects to running, parked and idle waves
       while both ports are held behind a full export queue; every redirect
       is taken within 8 cycles. A taken redirect inside and outside the
       window. Relaunch at an address still in the window after the program
       changed, expecting the new code. A fill error, then a relaunch that
       must not fault.
     - R5, R12
   * - fills
     - Bundles of every length at every word offset with fills out of order.
       A bundle straddling into a line that arrives 0 to 7 cycles late, and
       the same while the port is held, with fresh code each time so that
       stale words would show. Three stale fills of the same lines with an
       older epoch after the program changed, counted in DROPPED.
     - R3, R11, R7
   * - literals
     - Every literal read in the first cycle its slot is seen, with entries
       reused at once, under random queue stalls. Pointer 0 read every cycle
       while later bundles of the same wave write pointers 1 to 3 of the
       same row, on both ports with varied timing.
     - R4, R13
   * - faults
     - Each malformed template (code 7, gap, literal on an empty slot, no
       slot, three slots for one queue, nine parcels, four slots for one
       queue) on both ports at every word offset, fill errors inside a run,
       in a straddling bundle and on a line never used, beside traffic on
       other waves. One fault slot each, FAULT bits exactly the faulting
       waves, STATUS bit 6, relaunch of every faulted wave.
     - R8
