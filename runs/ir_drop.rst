=======
IR drop
=======

The first whole sign-off run measured 3.67% of static drop on VDD and 3.54%
on VSS against the specification's 3%, with the workload's 99.6 mW and
1.5 mW added at each macro, fed from the M9 pins. The worst node was the
supply pin of the east literal store's upper macro.

Reading the node voltages of that run on a 20 um grid showed the drop
rising from about 0.6% in the middle of the die to 3.0% to 3.7% in the west
and east columns, where the macros stand::

  drop (V) by 20 um column, rows from y = 140 um down to y = 0
  0.022 0.018 0.011 0.009 0.007 0.007 0.011 0.018 0.015 0.023
  0.025 0.013 0.009 0.006 0.006 0.006 0.007 0.010 0.016 0.026
  0.006 0.006 0.004 0.004 0.004 0.005 0.004 0.004 0.005 0.005

Each macro has M4 supply stripes and reaches the upper grid only through
the single-cut V5 to V7 stacks where the M5 straps that cross it meet an
M8 strap of the same net. With M5 at 5.376 um and M8 at 10.8 um for each
net, a literal-store macro had about six stacks a net. Single cuts are
fixed by the reserved M7 tracks, so the count of crossings had to grow: M5
straps now stand at 2.688 um and M8 straps at 5.4 um for each net (1.0 um
wide), about four times the stacks.

==================  ================  ================
grid                VDD drop          VSS drop
==================  ================  ================
first               3.67% (25.7 mV)   3.54% (24.8 mV)
denser M5 and M8    1.63% (11.4 mV)   1.53% (10.7 mV)
==================  ================  ================

The second figure is from ``signoff run --only power,ir`` on a layout built
with the denser grid and the port reset gates. Placement, routing and timing closed on it (setup +24.8 ps at
SS, hold +7.7 ps at FF, no router violation). The macros' power is what
their Liberty and the 1.5 mW allowance give, so both figures are estimates.
