===========================
Setting QUEUE_DEPTH
===========================

The specification plans about 85,000 placed instances and lets
``QUEUE_DEPTH`` take any value from 8 to 30 to come nearest that figure.
The first synthesis of the full RTL at the planned depth of 24 gave 82,716
cells (21,427 registers, 16,610 um2 with the macros), against the plan's
estimate of 72,000. Fetch control alone is about 31,000 cells, since it
holds two 256-bit fill registers and about 1,600 pending-redirect flops.

Synthesis and placement were then run at several depths. Placed instances
count the standard cells of the placed database without the tap cells; the
12 macros come on top.
The depth 14, 16 and 24 runs used the RTL before the issue arbiter change
recorded in trial_place.rst, which only moves their slack.

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH
     - synthesized cells
     - registers
     - placed instances
     - WNS at SS (ps)
   * - 12
     - 71,444
     - 16,819
     - not placed
     - not placed
   * - 14
     - not kept
     - not kept
     - 81,337
     - -56.2
   * - 16
     - 75,344
     - 18,355
     - 83,132
     - -99.3
   * - 17
     - 75,214
     - 18,739
     - 84,316
     - 0.0
   * - 18
     - 77,507
     - 19,123
     - 86,597
     - -4.2
   * - 24
     - 82,716
     - 21,427
     - 92,922
     - -0.4

Each step of depth costs about 1,000 cells (six queues of 64 bits with
their entry gates and read multiplexers). Depth 17 comes nearest 85,000
placed instances (672 below it with the macros), against 1,609 above it at
depth 18, so
``QUEUE_DEPTH`` is 17. A queue then rides out eight cycles of its unit's
stall, and the bench tests eight.

The clock tree and hold repair will add instances beyond this count. They
are not run yet, so the final count is open.
