===========
Worst paths
===========

The paths below come from the sign-off's own timing reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` in the sign-off's build
folder) of the whole sign-off run on the layout built from commit c8b51b6.
The release sign-off of commit d1a1662 wrote the same three reports byte for
byte.
Setup is timed at SS with the 5% derates and 30 ps of uncertainty, hold at
FF with 8 ps. Each report holds the five worst paths of each path group, so
the five worst of a mode and corner are among them. Slack is in ps.

Setup at SS, func
=================

======  =================  ==========================================
slack   start              end
======  =================  ==========================================
+34.5   ``q_valu1_ready``  ``u_queue_valu1.body_count[4]``
+38.7   ``q_valu1_ready``  ``u_queue_valu1.occupancy[5]``
+39.1   ``u_decode0.r3_wave[3]``  ``u_literal_store0.in_use[99]``
+40.1   ``u_decode0.r3_wave[3]``  ``u_literal_store0.in_use[163]``
+40.7   ``u_decode0.r3_wave[3]``  ``u_literal_store0.in_use[35]``
======  =================  ==========================================

The first two are a unit's ready input, budgeted 475 ps after the clock, into
the queue's count and occupancy registers::

                              0.4750    0.7749 ^ input external delay
     1    0.7440    0.0118    0.0029    0.7779 ^ q_valu1_ready (in)
     1    0.6007    0.0109    0.0250    0.8029 ^ hold20108/Y (BUFx2_ASAP7_75t_R)
     1    0.7338    0.0139    0.0327    0.8356 ^ hold20109/Y (BUFx4_ASAP7_75t_R)
     3    3.5644    0.0198    0.0245    0.8601 ^ input14112/Y (BUFx3_ASAP7_75t_L)
     ...
                    0.0233    0.0000    1.1062 ^ u_queue_valu1.body_count[4]$_SDFF_PP0_/D
                                        0.0345   slack (MET)

The hold repair put two buffers (58 ps) on the input ahead of its fan-out,
so every branch of it carries them, these setup paths too. After them eight
gates decide the pop and select the precomputed counts. Next: find the
branches whose hold at the port needs the delay and move the buffers onto
them, which would give these paths back most of the 58 ps.

The other three start at the decode stage's wave register of port 0 and end
at the literal store's in-use flags, through 27 gates that select the
wave's 32 in-use bits, count the free lanes of each row group against the
bundle's literal count, pick the first group that fits and set its lanes::

                    0.0236    0.0015    0.2987 ^ u_decode0.r3_wave[3]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
     3    3.0207    0.0386    0.0786    0.3773 v u_decode0.r3_wave[3]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
     ...
     1    0.7637    0.0176    0.0348    1.1270 v _131763_/AO32x1_ASAP7_75t_L
                                        0.0391   slack (MET)

The logic depth limits it. Next: start the wave select a stage earlier,
from the wave register's own input, so that the count and the group choice
start from a registered copy of the wave's 32 bits.

Hold at FF, func
================

======  ===================  =====================
slack   start                end
======  ===================  =====================
+9.0    ``s_axi_wdata[7]``   ``u_csr.w_data[7]``
+9.1    ``s_axi_wdata[15]``  ``u_csr.w_data[15]``
+9.3    ``s_axi_wdata[8]``   ``u_csr.w_data[8]``
+9.4    ``s_axi_wdata[30]``  ``u_csr.w_data[30]``
+9.6    ``s_axi_wdata[13]``  ``u_csr.w_data[13]``
======  ===================  =====================

::

                    0.0101    0.0005    0.1590 ^ u_csr.ar_addr[8]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0000    0.1590 v input external delay
     1    0.5966    0.0049    0.0009    0.1600 v s_axi_wdata[7] (in)
     1    2.6498    0.0106    0.0140    0.1740 v input14218/Y (BUFx2_ASAP7_75t_R)
     1    0.4849    0.0057    0.0146    0.1886 v _093467_/Y (AO32x1_ASAP7_75t_R)
     1    0.6178    0.0049    0.0118    0.2004 v hold21171/Y (BUFx2_ASAP7_75t_R)
                    0.0117    0.0005    0.1806 ^ u_csr.w_data[7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0080    0.1886   clock uncertainty
                              0.0028    0.1914   library hold time
                                        0.0090   slack (MET)

The AXI write data's budget counts from the clock arrival at the port
registers' reference (``u_csr.ar_addr[8]``, 159.0 ps), and the capturing
register's leaf is 21.6 ps later. The hold repair aimed at 10 ps past the
uncertainty and left these 1 ps short of that aim after routing, so the
flow's margin is what holds them. Next: balance the AXI slave's two leaves
or give the write-data registers one more delay cell.

Hold at FF, shift
=================

The same five paths, with the same slack, are the worst of shift mode: the
shift mode's port budget is given at the ports as in func, and both modes
hold the AXI inputs with a minimum delay of 0. The worst shift hop in the
report, ``u_queue_tex.g_entry[15].entry[11]`` to
``u_queue_tex.g_entry[13].entry[19]`` (SI), has +10.9 ps with no delay added:
the two flops hang on different clock gates of the tex queue, whose branches
part below ``clkbuf_leaf_13_core_clk``. A chain order that treats each gated
branch as part of its parent leaf would keep such hops on one branch.
