=====================
Trial placement
=====================

The full design at ``QUEUE_DEPTH`` 17 was synthesized, floorplanned, swapped
to scan flops, stitched into 16 chains and placed at commit bb49c00, with
repair at the SS corner, 5% OCV and the specification's uncertainty. RVT and
LVT cells only.

.. image:: 4_place.png

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 75,214 (18,739 registers)
   * - placed instances
     - 84,316 standard cells (61,795 RVT, 22,521 LVT, no SLVT), 12 macros
       and 3,438 taps
   * - core
     - 189.92 x 158.22 um, aspect 1.200
   * - utilization
     - 55.9% at the floorplan, 58.5% after placement
   * - WNS and TNS at SS
     - 0.0 ps and 0.0 ps
   * - scan chains
     - 15 core chains of 1,241 or 1,242 flops, one axi_clk chain of 111

The project's floorplan check passed every item (utilization, aspect,
keep-outs, pin sides, macro placement, layers, 1,001 of 3,001 M7 tracks
blocked, scan chains). The Vt-mix report gave 73.3% RVT. The early sign-off
run on the placed DEF passed lock, placement (taps), exceptions,
constrained and sdc (SIGNOFF PARTIAL, as an early run always is).

The S0 path
===========

An earlier placement at depth 16 missed by 99 ps. Its worst paths all ended
at the fetch-buffer macros' address pins and started at R3's wave register::

  u_decode1.r3_wave[3]  ->  (literal allocation check, literal wait, adv)
    -> issue arbiter hold -> selection -> u_fetch_buffer1 macro addr_in[1]
    arrival 971.3 ps, required 872.0 ps, slack -99.3 ps

The arbiter reselected the held wave while its port held, so the literal
wait and the accept, both late, steered the selection that drives the macro
address pins. The arbiter now ignores the hold: the held read in S1 is
dropped and its wave competes again, as the specification allows. The hold
only charges the credit and loads R2. The same placement then met timing.

Not run
=======

Clock tree, routing, hold, power and the full sign-off were not run. Timing
here uses ideal clocks and placement parasitics.
