==============
Hand-off views
==============

``make views`` writes the hand-off views of the block from the routed
database of the finish stage into ``$(BUILD_DIR)/views``. Nothing in them is
edited by hand, so a new layout gives new views with the same command, and
``make update-views`` copies the four committed ones into ``views/``.

=====================  ==============================  ==========================================
view                   file                            written by
=====================  ==============================  ==========================================
routed database        ``grimsby_ifu.odb``, ``.def``   copied from the finish stage
merged GDS             ``grimsby_ifu.gds``             copied from the GDS merge
netlist                ``grimsby_ifu.v``               write_verilog, taps, fill and decaps left out
physical netlist       ``grimsby_ifu_physical.v``      write_verilog with every cell and supply pin
parasitics             ``grimsby_ifu_slow.spef``,      copied from the finish stage's extraction
                       ``grimsby_ifu_fast.spef``
constraints            ``grimsby_ifu_func.sdc``,       write_sdc after each mode's SDC, one session
                       ``grimsby_ifu_shift.sdc``       a mode
LEF abstract           ``grimsby_ifu.lef``             the views script (committed)
Liberty abstracts      ``grimsby_ifu_ss.lib``,         write_timing_model in func, one session a
                       ``grimsby_ifu_ff.lib``          corner (committed)
pin order              ``grimsby_ifu_pins.txt``        the views script (committed)
Vt mix                 ``vt_mix_STAGE.rpt``            the Vt-mix script on 4_place, 5_cts,
                                                       6_route and 6_final
=====================  ==============================  ==========================================

The database is in the layout tool's own format, which OpenROAD can't read,
so the DEF is the copy to exchange. The physical netlist is written with its
supply connections, because taps and fill have no other pins. The layout
holds no decap cell.

The mode SDCs hold ``scan_en`` as sign-off does (0 in func, 1 in shift),
not free as the flow leaves it for hold repair. Port delays keep their
reference pins at the register nearest each clock's mean arrival.

LEF abstract
============

The abstract has the outline, every signal pin with its layer and shape, and
VDD and VSS as pins on the block's own straps, where the top's grid lands:
29 VDD and 30 VSS straps on M8, 17 VDD and 18 VSS on M9. M1 to M6 are
blocked over the whole outline. On M7 the script reads the floorplan's
obstructions of the reserved tracks and leaves each of them open, with one
M7 spacing (0.032 um) on both sides, so a 0.096 um channel around each of
the 1,003 reserved tracks is free to the top and the blockage covers exactly
the block's own two tracks of every three. The routed-layers check finds no
M7 shape of the block on a reserved track.

The layout tool's ``write_abstract_lef`` was tried first on this database
and did not serve. By default it blocks M7 with one rectangle over the outline and
writes the M8 straps as blockage, and with ``-bloat_occupied_layers`` it
blocks every layer up to M9.

The LEF has no antenna figures on its pins.

Liberty abstracts
=================

Each abstract is written in a session that holds only its corner's
libraries and parasitics, from the func SDC less its ``set_driving_cell``
lines. The abstract has no register pins, so the same step also drops the
reference pins of the port delays, and port delays count from the clock edge
at the port.

Each abstract has setup and hold arcs from every input to its clock,
clock-to-output arcs to every output, minimum period and pulse width on
``core_clk`` and ``axi_clk``, the clock tree's insertion, and every pin's
capacitance. ``scan_en`` has its pin and capacitance but no arc, because func
holds it at 0. The resets have a setup arc to their clock and no hold arc,
as their exception says. On the layout of commit c8b51b6 the timing model
gives 17,860 um2, the area of its cells, read from a copy written in a
scratch session. The script replaces it with the outline (30,987 um2), which
is what the block takes at the top. Leakage is the power report's total at
the corner, with the macros' typical-only views, so it is an estimate.

=================  ==========  ==========
figure             SS          FF
=================  ==========  ==========
setup arcs         479         479
hold arcs          477         477
output arcs        1,272       1,272
leakage            1.883 mW    1.564 mW
=================  ==========  ==========

Variants of the SS abstract were written from the routed database of commit
0a7ab6d in scratch sessions to see what the SDC changes, and were not
written again for the later layout. The file was byte for byte the same
with and without ``set_driving_cell`` and with and without any port delay.
Without the derates the setup and hold arcs moved (``redir_valid`` setup
from 50.4 ps to 27.1 ps, ``ic_fill_error`` hold from 138.7 ps to 119.9 ps)
and the clock-to-output arcs did not. The checks therefore carry the block's
5% derates, and a top's derate falls on the output arcs once, as it does on
a flat path.

Abstract against flat timing
============================

``make views-compare`` times 20 ports, a few of every interface, at SS
twice: in the flat routed design with its SS parasitics, and as the SS
abstract in a wrapper of one instance. Both read the same SDC (the func
constraints without drivers and reference pins). Slack is in ps. These are
not sign-off figures: with port delays counted from the clock edge at the
port, the clock insertion (275 ps mean for ``core_clk`` at SS) falls on the
outputs' setup and on the inputs' hold. The table comes from the routed
database of commit c8b51b6.

====================  ==========  ==========  ======  ==========  ==========  ======
port                  setup,      setup,      diff    hold,       hold,       diff
                      flat        abstract            flat        abstract
====================  ==========  ==========  ======  ==========  ==========  ======
ic_req_valid          -152.2      -152.8      -0.6    393.7       393.5       -0.2
ic_req_addr[20]       84.2        84.0        -0.2    376.9       376.9       -0.1
ic_req_ready          385.7       385.7       0.0     -149.3      -149.3      0.0
ic_fill_valid         357.8       357.8       0.0     -174.1      -174.1      0.0
ic_fill_data[128]     558.9       558.9       0.0     -133.2      -133.2      0.0
ic_fill_ready         -64.7       -65.4       -0.8    394.3       394.1       -0.2
redir_valid           359.6       359.6       0.0     -184.5      -184.5      0.0
redir_pc[30]          420.6       420.6       0.0     -134.1      -134.1      0.0
redir_ready           -166.9      -167.5      -0.6    420.4       420.2       -0.2
q_valu0_valid         -121.7      -122.4      -0.7    429.8       429.8       0.0
q_salu_data[40]       1.3         1.0         -0.3    368.6       368.5       0.0
q_tex_ready           341.3       341.3       0.0     -179.7      -186.1      -6.4
lit0_req_valid        428.8       428.8       0.0     -166.6      -166.6      0.0
lit0_resp_data[10]    50.9        50.7        -0.2    361.8       361.8       -0.1
lit1_req_ptr[2]       556.2       556.2       0.0     -172.9      -172.9      0.0
lit1_req_ready        -106.2      -106.9      -0.7    417.6       417.6       0.0
s_axi_awvalid         1041.1      1041.1      0.0     -186.5      -186.5      0.0
s_axi_wdata[5]        1208.7      1208.7      0.0     -222.6      -222.6      0.0
s_axi_rdata[17]       611.4       611.2       -0.2    402.0       401.8       -0.2
s_axi_bvalid          478.1       477.9       -0.2    431.6       431.4       -0.2
====================  ==========  ==========  ======  ==========  ==========  ======

The abstract is within 0.8 ps of the flat design on every port but one, and
pessimistic wherever it differs. The hold arc of ``q_tex_ready`` is 6.4 ps
pessimistic. Its worst flat path starts on a falling edge and passes two
AO32 gates into a queue occupancy flop, and the cause inside the timing
model was not traced. On the layout of commit 0a7ab6d the setup arc of
``redir_valid`` was 2.3 ps optimistic, and on this layout it equals the flat
path.

The run used the routed database of commit c8b51b6 (die 192.564 by
160.92 um, setup +28.4 ps at SS and hold +9.2 ps at FF in the flow's final
report). From an empty views folder ``make views`` took 97 s in one job with
four threads while a whole sign-off ran on the same machine. The Vt-mix
reports, which read each stage's DEF, took 56 s of it. The Vt mix passed at
every stage with no SLVT cell, at 76.1% RVT after placement and 80.7% after
routing.

Checks
======

``make check-views`` reads the four committed views once each into the open
timer (``read_lef`` with the technology LEF, ``read_liberty`` for both
corners) and the pin order as text, and compares each with the port list of
``rtl/grimsby_ifu.v`` that Yosys writes as JSON. All four name the 1,118 port
bits with their directions and nothing else. ``make check-views-bad`` takes
``ic_req_ready`` out of each view and must see all four fail for that pin
alone. On the committed views of commit c8b51b6 the two targets gave::

  PASS check-views (2 s): views: every RTL port stands in every view with its direction
  PASS check-views-bad (1 s): views: 4 views fail

and the failing run's log holds::

  FAIL lef .../bad/grimsby_ifu.lef: 1 missing (ic_req_ready)
  FAIL liberty .../bad/grimsby_ifu_ss.lib: 1 missing (ic_req_ready)
  FAIL liberty .../bad/grimsby_ifu_ff.lib: 1 missing (ic_req_ready)
  FAIL pins .../bad/grimsby_ifu_pins.txt: 1 missing (ic_req_ready)
  views: 4 views fail

The views of the build folder, those of a build of commit c8b51b6 from a
fresh clone, and those written again from the first database with four
threads in place of eight were byte for byte the same. The ``rebuilt`` check
of the whole sign-off run on that layout passed on the four committed views.

Not checked: no top has placed or routed against the LEF abstract, neither
netlist was simulated, the mode SDCs were not read back by sign-off, and the
FF abstract was not compared with flat timing.

Release 1.1
===========

``make eco-views`` writes the same views from the routed database of the
ECO (``build/grimsby_ifu_eco/views``) by the same rules, and ``make
eco-update-views`` copies the four committed ones into ``views/1.1/``. The
sign-off configuration of the ECO compares them in its ``rebuilt`` check.
``make eco-compare-views`` found the LEF abstract and the pin order of 1.1
equal to 1.0's byte for byte, as expected, since the ECO keeps the outline,
the pins and the supply straps. Of the 4,472 timing tables of each Liberty
abstract, 141 at SS and 90 at FF moved by more than 1 ps, the largest by
11.6 ps at SS and 17.0 ps at FF. The integration notes, section Release 1.1,
list them with their causes.
