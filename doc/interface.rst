====================
Ports and Registers
====================

Grimsby-IFU is the module ``grimsby_ifu #(parameter QUEUE_DEPTH = 17)``. Every
port except the clocks, resets and scan is registered at the boundary. Every
handshake is valid/ready, and a transfer happens at a rising edge of the
port's clock at which both are 1. An output's valid, once 1, stays 1 with its
payload unchanged until its transfer, except when its domain is reset.

Cycle numbers count ``core_clk`` cycles. "Cycle ``x``" is the cycle that ends
with edge ``x``, so a transfer in cycle ``x`` completes at that edge. The
budget column gives the input or output delay, counted from the mean clock
arrival at the port registers, with a minimum of 0. Bundle, template and queue
entry layouts are given in Grimsby-IFU Specification, sections Bundle format
and Queue entry.


Clocks, resets and scan
=======================

=================  ===  =====  ==========  ==================================
port               dir  width  clock       notes
=================  ===  =====  ==========  ==================================
``core_clk``       in   1                  0.869 ns, 10 ns in shift
``axi_clk``        in   1                  ``core_clk`` / 2, edge-aligned,
                                           10 ns in shift
``core_rst_n``     in   1      async       active low, at least 2 cycles
``axi_rst_n``      in   1      async       active low, at least 2 cycles
``scan_en``        in   1                  0 in func, 1 in shift, test
                                           enable of every clock gate
``scan_in``        in   16     shift only  chain inputs, unread in RTL
``scan_out``       out  16     shift only  chain outputs, 0 in RTL
=================  ===  =====  ==========  ==================================

Chain 15 holds the ``axi_clk`` flops, chains 0 to 14 the ``core_clk`` flops.


Instruction cache
=================

==================  ===  =====  ========  ======  ============================
port                dir  width  clock     budget  content
==================  ===  =====  ========  ======  ============================
``ic_req_valid``    out  1      core_clk  380 ps  line request
``ic_req_addr``     out  43     core_clk  380 ps  line address ``pc[44:2]``
``ic_req_tag``      out  11     core_clk  380 ps  ``{epoch[2:0], wave[4:0],
                                                  slot[2:0]}``
``ic_req_ready``    in   1      core_clk  380 ps
``ic_fill_valid``   in   1      core_clk  380 ps
``ic_fill_addr``    in   43     core_clk  380 ps  line address of the line
``ic_fill_tag``     in   11     core_clk  380 ps  the request's tag
``ic_fill_data``    in   256    core_clk  380 ps  word ``k`` is
                                                  ``data[64k+63:64k]``
``ic_fill_error``   in   1      core_clk  380 ps  the line is in error
``ic_fill_ready``   out  1      core_clk  380 ps  1 whenever the core domain
                                                  is out of reset
==================  ===  =====  ========  ======  ============================

A request stays in the output register until it is taken. At most one new
request is chosen per cycle, among the 32 waves in round-robin order starting
after the wave whose request was chosen last (wave 0 after a core reset). A
request chosen while ``ic_req`` is held waits in a one-entry skid entry and
enters ``ic_req`` when the held request completes. No request is chosen while
the skid entry is full. The wave's window takes the request when it is
chosen, and the request is sent even if its wave has since been stopped,
parked, relaunched or given a redirect.

The cache may return fills in any order and after any delay. The block writes
a fill only when the wave's window is valid, the slot ``tag[2:0]`` equals
``addr[2:0]`` and is pending, the address lies in the window, the tag's epoch
equals the wave's epoch and no line request takes the slot at the end of the
fill's check cycle. Every other fill is accepted, dropped and counted in
DROPPED. The rules for a fill whose slot is cleared or requested
again while it is written, and for tags reused after a core reset or an epoch
wrap, are given in Grimsby-IFU Specification, section Fetch window and fills.
A written line with ``ic_fill_error`` set makes each bundle that covers it a
fault.


PC redirect
===========

==================  ===  =====  ========  ======  ============================
port                dir  width  clock     budget  content
==================  ===  =====  ========  ======  ============================
``redir_valid``     in   1      core_clk  520 ps
``redir_wave``      in   5      core_clk  520 ps  global wave
``redir_pc``        in   45     core_clk  520 ps  word address
``redir_kind``      in   2      core_clk  520 ps  0 launch, 1 taken,
                                                  2 not taken, 3 stop
``redir_ready``     out  1      core_clk  520 ps  a flop, from registered
                                                  state only
==================  ===  =====  ========  ======  ============================

The intake holds two redirects, and ``redir_ready`` is 1 while the intake
holds fewer than two. A redirect that leaves in the same cycle does not count
as room. Redirects are taken from the intake in arrival
order. A redirect handshaked in cycle ``r`` reaches its wave's pending
register at the end of ``r+1`` at the earliest and is applied at the end of
``r+3`` at the earliest. A launch to an idle wave on an idle request port
gives ``ic_req_valid`` in cycle ``r+6``. The effect of each kind, and the
scalar unit's obligation on taken and not-taken redirects, are given in
Grimsby-IFU Specification, section Redirects.


Unit queues
===========

NAME is one of ``valu0``, ``valu1``, ``sfu``, ``tex``, ``salu``, ``exp``
(queue index 0 to 5).

=================  ===  =====  ========  ======  =============================
port               dir  width  clock     budget  content
=================  ===  =====  ========  ======  =============================
``q_NAME_valid``   out  1      core_clk  475 ps  head register holds a slot
``q_NAME_data``    out  64     core_clk  475 ps  queue entry
``q_NAME_ready``   in   1      core_clk  475 ps  the unit takes the head
=================  ===  =====  ========  ======  =============================

Each queue delivers one slot per cycle while its ready is 1. A wave's slots
reach every queue in program order. A bundle's slots enter the queues in the
same cycle, and its first and last bits mark its slots over all queues.


Literal ports
=============

P is 0 or 1. ``lit0_`` reads port 0's store (waves 0 to 15) and ``lit1_``
port 1's (waves 16 to 31).

======================  ===  =====  ========  ======  ========================
port                    dir  width  clock     budget  content
======================  ===  =====  ========  ======  ========================
``litP_req_valid``      in   1      core_clk  430 ps
``litP_req_wave``       in   4      core_clk  430 ps  local wave, global
                                                      ``{P, wave}``
``litP_req_ptr``        in   5      core_clk  430 ps  literal pointer
``litP_req_release``    in   1      core_clk  430 ps  free the literal after
                                                      this read
``litP_req_ready``      out  1      core_clk  430 ps  a flop
``litP_resp_valid``     out  1      core_clk  430 ps
``litP_resp_data``      out  64     core_clk  430 ps  ``{32{lit[31]},
                                                      lit[31:0]}``
``litP_resp_ready``     in   1      core_clk  430 ps
======================  ===  =====  ========  ======  ========================

Requests enter a 2-entry request FIFO and are read in order, one per cycle
at most. Each gets exactly one response, in request order, through a 3-entry
response buffer (the output register and two entries behind it). A request
handshaked in cycle ``r`` is read from the macro at the end of ``r+1``, or at
the end of the cycle after the previous request's read if that is later. The
read waits one cycle at an edge that writes the same macro row. A row is never
written in consecutive cycles, so a read waits at most one cycle for a write.
It also waits while the response buffer has no room for it, and a response
that leaves in the same cycle does not make room. The response is valid two cycles
after the read edge, so a request with no wait has ``resp_valid`` in ``r+3``,
and one that waited for one write in ``r+4``. Nothing is forwarded.

With ``resp_ready`` held at 1 and no write collision, ``req_ready`` stays 1
and one request per cycle is served. While responses wait for
``resp_ready``, reads may pause and ``req_ready`` may fall, and no request or
response is lost. A literal is in use from its allocation until the read of a
request with ``release`` set. The read edge frees it, and its lane can be
allocated again from the cycle after that read. A read of a literal that is
not in use returns unspecified data.


AXI4-Lite
=========

All AXI ports are on ``axi_clk`` with a budget of 760 ps. There are no
protection signals.

===================  ===  =====  =========================================
port                 dir  width  content
===================  ===  =====  =========================================
``s_axi_awvalid``    in   1
``s_axi_awready``    out  1
``s_axi_awaddr``     in   12     byte address
``s_axi_wvalid``     in   1
``s_axi_wready``     out  1
``s_axi_wdata``      in   32
``s_axi_wstrb``      in   4      byte enables
``s_axi_bvalid``     out  1
``s_axi_bready``     in   1
``s_axi_bresp``      out  2      00 OKAY, 10 SLVERR
``s_axi_arvalid``    in   1
``s_axi_arready``    out  1
``s_axi_araddr``     in   12     byte address
``s_axi_rvalid``     out  1
``s_axi_rready``     in   1
``s_axi_rdata``      out  32
``s_axi_rresp``      out  2      00 OKAY, 10 SLVERR
===================  ===  =====  =========================================

The slave holds one write address, one write data word and one read
address, each in a register of its own. With both domains out of reset,
``awready``, ``wready`` and ``arready`` are each 1 while their register is
empty, and 0 from the handshake that fills it until the access's response
handshake. The address and data of a write may be taken in either order or
together, and the write is performed once both are in. A read may be taken
while a write is in progress and the other way round. The core side performs
one access at a time, a write first when both wait. The response (``bvalid`` or ``rvalid``) rises within eight
``axi_clk`` cycles of the access's last request handshake, and the slave is
idle again within eight ``axi_clk`` cycles of the response handshake.

An address with ``addr[1:0]`` not 0, or one that no register occupies,
answers SLVERR with read data 0, and a write to it has no effect. A write to
a read-only register is ignored and answers OKAY. ``wstrb`` applies per byte
to every writable register except SNAPSHOT and DROPPED.


Pin table
=========

Every signal pin is placed from this table, which the floorplan stage reads.
Pins stand on their layer's tracks, M5 on the north and south edges and M4
on the east and west edges, at a pitch of four tracks (0.192 um), with the
shape that the router's pin access expects (0.024 by 0.084 um, reaching
0.084 um into the die). Each interface is one span. Inside a span the pins
stand in the order given, west to east on the north and south edges and
south to north on the east and west edges, and a bus written ``name[a:b]``
stands in ascending bit order from ``a`` to ``b``. The positions give the
centre of the first and last pin along the edge, in um from the die's
south-west corner (die 192.564 by 160.92 um).

.. list-table::
   :header-rows: 1
   :widths: 8 14 44 8 8 9 9

   * - edge
     - span
     - pins, in order
     - layer
     - pitch (um)
     - first (um)
     - last (um)
   * - north
     - ``ic_req_``
     - ``ic_req_valid`` ``ic_req_ready`` ``ic_req_addr[0:42]`` ``ic_req_tag[0:10]``
     - M5
     - 0.192
     - 54.636
     - 65.196
   * - north
     - ``ic_fill_``
     - ``ic_fill_valid`` ``ic_fill_ready`` ``ic_fill_error`` ``ic_fill_addr[0:42]`` ``ic_fill_tag[0:10]`` ``ic_fill_data[0:255]``
     - M5
     - 0.192
     - 66.348
     - 126.252
   * - south
     - ``lit0_``
     - ``lit0_req_valid`` ``lit0_req_ready`` ``lit0_req_release`` ``lit0_resp_valid`` ``lit0_resp_ready`` ``lit0_req_wave[0:3]`` ``lit0_req_ptr[0:4]`` ``lit0_resp_data[0:63]``
     - M5
     - 0.192
     - 4.044
     - 18.828
   * - south
     - ``q_valu0_``
     - ``q_valu0_valid`` ``q_valu0_ready`` ``q_valu0_data[0:63]``
     - M5
     - 0.192
     - 32.460
     - 44.940
   * - south
     - ``q_valu1_``
     - ``q_valu1_valid`` ``q_valu1_ready`` ``q_valu1_data[0:63]``
     - M5
     - 0.192
     - 55.500
     - 67.980
   * - south
     - ``q_sfu_``
     - ``q_sfu_valid`` ``q_sfu_ready`` ``q_sfu_data[0:63]``
     - M5
     - 0.192
     - 78.540
     - 91.020
   * - south
     - ``q_tex_``
     - ``q_tex_valid`` ``q_tex_ready`` ``q_tex_data[0:63]``
     - M5
     - 0.192
     - 101.580
     - 114.060
   * - south
     - ``q_salu_``
     - ``q_salu_valid`` ``q_salu_ready`` ``q_salu_data[0:63]``
     - M5
     - 0.192
     - 124.620
     - 137.100
   * - south
     - ``q_exp_``
     - ``q_exp_valid`` ``q_exp_ready`` ``q_exp_data[0:63]``
     - M5
     - 0.192
     - 147.660
     - 160.140
   * - south
     - ``lit1_``
     - ``lit1_req_valid`` ``lit1_req_ready`` ``lit1_req_release`` ``lit1_resp_valid`` ``lit1_resp_ready`` ``lit1_req_wave[0:3]`` ``lit1_req_ptr[0:4]`` ``lit1_resp_data[0:63]``
     - M5
     - 0.192
     - 173.724
     - 188.508
   * - east
     - ``redir_``
     - ``redir_valid`` ``redir_ready`` ``redir_wave[0:4]`` ``redir_pc[0:44]`` ``redir_kind[0:1]``
     - M4
     - 0.192
     - 101.964
     - 112.140
   * - west
     - ``s_axi_``
     - ``s_axi_awvalid`` ``s_axi_awready`` ``s_axi_awaddr[0:11]`` ``s_axi_wvalid`` ``s_axi_wready`` ``s_axi_wdata[0:31]`` ``s_axi_wstrb[0:3]`` ``s_axi_bvalid`` ``s_axi_bready`` ``s_axi_bresp[0:1]`` ``s_axi_arvalid`` ``s_axi_arready`` ``s_axi_araddr[0:11]`` ``s_axi_rvalid`` ``s_axi_rready`` ``s_axi_rdata[0:31]`` ``s_axi_rresp[0:1]``
     - M4
     - 0.192
     - 6.108
     - 26.268
   * - west
     - clocks and resets
     - ``core_clk`` ``axi_clk`` ``core_rst_n`` ``axi_rst_n``
     - M4
     - 0.192
     - 103.212
     - 103.788
   * - west
     - scan
     - ``scan_en`` ``scan_in[0:15]`` ``scan_out[0:15]``
     - M4
     - 0.192
     - 104.940
     - 111.084

The spans follow the floorplan (Grimsby-IFU Specification, section
Floorplan), and each stands over the logic that it serves.

* The fill span is centred on the die, over the 95.4 um channel between the
  two fetch-buffer groups, so that the fill data runs the same distance to
  both groups. The request span stands just west of it, six pitches apart,
  over the fetch control's request registers.
* The six queue spans are centred 23.04 um apart about the die's centre
  line, in the order of the queues below them. Each queue's head register
  sits under its span, and the queues stay within reach of the accept logic
  at the centre, which reads their free flags every cycle.
* Each literal span starts 4.044 um from its corner of the south edge, so
  that the read data runs straight down from its store at that end of the
  middle band.
* The redirect span and the clocks, resets and scan on the west edge are
  centred in the band between the literal stores and the fetch buffers,
  the only stretch of those edges that no macro covers.
* The AXI span is centred on the free stretch of the west edge below the
  port 0 literal store, beside the control registers.

The 369 north pins stand within 71.6 um of the 95.4 um between the
fetch-buffer groups, and the 552 south pins within 184.5 um of the
192.6 um edge.


Registers
=========

The registers are 32 bits wide, in the ``core_clk`` domain, and reset with
the core domain. Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - INFO
     - RO
     - constant
     - [7:0] ``QUEUE_DEPTH``, [15:8] 32 (waves), [23:16] 6 (queues),
       [31:24] revision, so 0x02062011 at ``QUEUE_DEPTH`` 17 and revision 2
   * - 0x010
     - WEIGHT0
     - RW
     - 0x11111111
     - [4k+3:4k] weight of wave k, for waves 0 to 7
   * - 0x014
     - WEIGHT1
     - RW
     - 0x11111111
     - [4k+3:4k] weight of wave 8+k
   * - 0x018
     - WEIGHT2
     - RW
     - 0x11111111
     - [4k+3:4k] weight of wave 16+k
   * - 0x01C
     - WEIGHT3
     - RW
     - 0x11111111
     - [4k+3:4k] weight of wave 24+k
   * - 0x020 + 4q
     - THRESH0 to THRESH5
     - RW
     - ``QUEUE_DEPTH`` (17)
     - [4:0] threshold of queue q (valu0, valu1, sfu, tex, salu, exp)
   * - 0x040
     - STATUS
     - RO
     - 0
     - [5:0] queue q has no free entry against its threshold, [6] some FAULT
       bit is set
   * - 0x044
     - FAULT
     - RW1C
     - 0
     - bit w: wave w took a fault (malformed template or fill error)
   * - 0x048
     - DROPPED
     - WC
     - 0
     - [15:0] fills dropped since core reset or the last write, saturating at
       0xFFFF
   * - 0x050
     - SNAPSHOT
     - WO
     - none
     - any write copies the nine counters, a read returns 0
   * - 0x060 + 4q
     - SNAP_SLOTS0 to SNAP_SLOTS5
     - RO
     - 0
     - [31:0] slots accepted into queue q, at the last snapshot
   * - 0x078
     - SNAP_CYCLES
     - RO
     - 0
     - [31:0] ``core_clk`` cycles since core reset, at the last snapshot
   * - 0x080
     - SNAP_REFUSED0
     - RO
     - 0
     - [31:0] cycles in which port 0's bundle was refused, at the last
       snapshot
   * - 0x084
     - SNAP_REFUSED1
     - RO
     - 0
     - [31:0] cycles in which port 1's bundle was refused, at the last
       snapshot

A weight of 0 behaves as 1. A write to THRESHq takes ``wdata[4:0]`` only when
``wstrb[0]`` is set, and then stores ``max(2, min(wdata[4:0],
QUEUE_DEPTH))``. The new threshold governs the queue's free flags from the
second cycle after the core side performs the write. A queue above a lowered
threshold loses nothing and accepts no slot until its occupancy falls below
the threshold. The effect of the threshold on ride-out and rate is given in
Grimsby-IFU Specification, section Unit queues. STATUS bits [5:0] are
registered with the free flags from the occupancy after each cycle's accepts
and pop, and bit 6 follows FAULT. A FAULT bit is set once for each faulting bundle, in the first
cycle the bundle is in S2, and writing 1 clears it. A fault and a clear of
the same bit in one cycle leave it set.

The six slot counters are free-running 32-bit counters that count the slots
accepted into their queue (0 to 2 a cycle, fault slots included) and wrap.
They lag the accept, so the count of slots accepted in cycle ``a`` is added at
the end of ``a+1``. The cycle counter is 0 in the first cycle after core
reset and counts every ``core_clk`` cycle.

The two refusal counters are free-running 32-bit counters, one a port, that
wrap. Port P's counter counts the cycles in which port P's R4 holds a valid
bundle that S4 does not accept (``stall_p`` in Grimsby-IFU Specification,
section Hold rules). A cycle counts once however many slots the bundle has and
whatever refused it: a queue without room for the bundle's demand, or room
taken by the other port's bundle when that port has priority. Cycles held for
literal allocation in S3 are not refusals.
Port P's R4 clock-gate enable, ``!stall_p`` or core reset, is registered at
the end of the cycle, and a refusal in cycle ``c`` is added at the end of
``c+1``, the same lag as the slot counters. Both counters add in the same
cycle when both ports are refused.

Any write to SNAPSHOT, whatever its data and strobes, copies all nine
counters at the ``core_clk`` edge ``E`` at which the core side performs it.
SNAP_SLOTS then holds the slots accepted in cycles up to ``E-2``,
SNAP_REFUSED the refusals in cycles up to ``E-2``, and SNAP_CYCLES the cycle
count in the cycle that ends at ``E``. With the edges of a core reset
numbered as in section Resets, all nine counters and their copies are 0 after
every edge from ``k+2`` to ``j+1``. A refusal in cycle ``k+1``, whose count
would be added at edge ``k+2``, is lost. The registered enable holds the
reset's 1 through edge ``j+1``, and refusals from cycle ``j+2`` on are
counted, although R4 holds no bundle that early.

The difference of two snapshots, modulo 2\ :sup:`32`, gives the refusals of a
port between them when they are less than 2\ :sup:`32` cycles (3.73 s at
1.15 GHz) apart. SNAP_CYCLES wraps too, so nothing shows a longer interval. The
two counters together do not count cycles with a refusal, since both count in
a cycle in which both ports are refused, and they give neither the number of
refused bundles nor the cause of a refusal. When an AXI reset alone meets a
SNAPSHOT write in progress, the copies that a later read returns may be those
of the write or the earlier ones, and SNAP_CYCLES shows which.

A fill that is dropped at its ``ic_fill`` handshake edge ``h`` is counted at
``core_clk`` edge ``h+2``. Any write to DROPPED, whatever its data and
strobes, answers OKAY and clears the count at the ``core_clk`` edge ``E`` at
which the core side performs it. At ``E`` bit 0 takes 1 if the fill taken at
edge ``E-2`` was dropped and 0 otherwise, and bits [15:1] take 0, whatever
the old count, a saturated one included. Drops counted up to edge ``E-1`` are
cleared, the one counted at ``E`` is kept, and those counted after ``E`` are
added as usual. A core reset at ``E`` takes priority and leaves 0. With the
slave idle, the core side performs a write at the third ``core_clk`` edge
after the later of its AW and W handshakes, and ``bvalid`` is 1 from the next
``core_clk`` edge, ``E+1``, which is an ``axi_clk`` edge. When an AXI reset
alone meets a DROPPED write in progress, the count is either cleared once,
at an edge ``E`` as above, or not cleared, and the write is never performed
twice.

Release 1.0 is revision 0 and release 1.1 revision 1. Revision 1 added the
refusal counters, SNAP_REFUSED0 and SNAP_REFUSED1, and the revision field of
INFO. In revision 0 INFO[31:24] reads 0, SNAPSHOT copies seven counters, and
0x080 and 0x084 answer SLVERR. Software that ran on revision 0 sees INFO read
0x01062011 and reads of 0x080 and 0x084 answer OKAY, so it must read INFO
field by field. The first unmapped word above SNAP_REFUSED1 is 0x088.

Releases 2.0 and 2.1 are revisions 1 and 2. Revision 2 makes a write to
DROPPED clear it, and INFO[31:24] reads 2. In revisions 0 and 1 a write to
DROPPED answered OKAY and changed nothing, so software written for them that
writes DROPPED now clears it, and software that compares INFO as a whole sees
0x02062011. Nothing else differs from revision 1.


Resets
======

Each raw reset passes two plain flops clocked by its own clock. When the raw
reset is first sampled low at edge ``k``, the domain's synchronized reset is
1 after edge ``k+1``. When it is first sampled high at edge ``j``, the
synchronized reset is 0 after edge ``j+1``. The logic resets at every edge
from ``k+2`` to ``j+1``.

Core domain, with ``k`` and ``j`` counted in ``core_clk`` edges:

* Every core valid and ready output is its boundary flop ANDed with the
  inverted synchronized reset. It is 0 after edge ``k+1`` until edge ``j+2``,
  so no core port completes a transfer in a cycle in which the logic behind
  it is in reset, and the last transfer before the reset completes at edge
  ``k+1``.
* After edge ``j+2``, ``ic_fill_ready``, ``redir_ready`` and both
  ``litP_req_ready`` are 1 and every request, queue and response valid is 0,
  so the first transfer after the reset can complete at edge ``j+3``.
* The state after a core reset is given in Grimsby-IFU Specification,
  section Resets. Fills for requests made before the reset are accepted,
  dropped and counted.

AXI domain, with ``k`` and ``j`` counted in ``axi_clk`` edges:

* ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are their
  flops ANDed with the inverted synchronized AXI reset. They are 0 after edge
  ``k+1`` and stay 0 until edge ``j+2``. An access in progress is abandoned
  without a response. A write that had already passed to the core side
  takes effect.
* After edge ``j+2`` the slave is idle and its readies are 1, provided the
  core domain is out of reset and the core side has finished any access it
  was given, so an access can be taken at edge ``j+3``.
* Core traffic and the register contents are not affected.

The AXI readies are also 0 while the core domain is in reset. They fall at
the second ``axi_clk`` edge after ``core_rst_n`` falls, which is the first
``axi_clk`` edge at or after ``core_clk`` edge ``k+2``. An access taken at
that edge or already in progress completes with SLVERR and read data 0,
except one whose response rises at that edge or earlier, which keeps its
response. A write counts as taken from the first of its address and data
handshakes. After
``core_rst_n`` rises, the readies return at the first ``axi_clk`` edge at or
after ``core_clk`` edge ``j+3``, which is the second or third ``axi_clk`` edge
after the pin rises, so one or two ``axi_clk`` cycles after the core domain
leaves reset.

Core reset seen at the AXI port
-------------------------------

The AXI readies follow a core reset through the slave's registered copy of
it, because a ``core_clk`` edge falls in the middle of an ``axi_clk`` cycle
and a direct gate would leave the AXI output budget no time. An AXI access
taken at the one ``axi_clk`` edge between the core domain entering reset and
the readies falling is not lost: it completes with SLVERR and read data 0,
and no register is written.


Fixed latencies
===============

==========================================  ==============================
from                                        to
==========================================  ==============================
selection of a bundle in cycle ``c``        written into its queue at the
                                            end of ``c+5``, ``q_valid`` in
                                            ``c+6`` when the queue is empty
fill handshake in cycle ``f``               wave selectable in ``f+3`` at
                                            the earliest
fill handshake for a launched wave on an    first ``q_valid`` in ``f+9``
idle port
literal request handshake in ``r``          ``resp_valid`` in ``r+3``,
                                            ``r+4`` after a write collision
redirect handshake in ``r``                 applied at the end of ``r+3``
                                            at the earliest
launch handshake in ``r`` to an idle wave   ``ic_req_valid`` in ``r+6``
on an idle request port
read of a literal with ``release`` set      lane can be allocated in the
                                            next cycle
accept of a slot in cycle ``a``             in the slot counter at the end
                                            of ``a+1``
refusal of port P's bundle in cycle ``c``   in port P's refusal counter at
                                            the end of ``c+1``
pop of a queue head at edge ``p``           free flags and STATUS updated
                                            at edge ``p``, so the accept of
                                            cycle ``p+1`` counts the entry
                                            free
==========================================  ==============================


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - a fill write and a bundle read on one port's fetch-buffer macros in
       one cycle
     - The fill wins. The port selects no wave in that cycle, and the waves
       compete again from the next.
   * - a literal read and a literal write to the same macro row at one edge
     - The read waits one cycle and returns the newly written row. Nothing is
       forwarded.
   * - a redirect and a bundle of the same wave in S1 to S4
     - The redirect waits in the wave's pending register and the wave is not
       selected again. Its bundles already in R1 to R4 are delivered or
       dropped as usual, and the redirect applies at the end of the cycle
       after the first cycle in which none is left.
   * - a second redirect for a wave whose redirect is still pending
     - It waits at the head of the intake, and the redirects behind it wait
       too, until the pending one is applied.
   * - redirects for different waves
     - Each applies on its own wave's condition. Their order across waves is
       free.
   * - slots of both ports for one queue in one cycle
     - When both ports are accepted, port 0's slots are written first, then
       port 1's, each in slot order. When only one is accepted, its slots go
       first. Order across waves is free. Each wave's slots stay in program
       order.
   * - both ports' bundles for queues without room for both
     - The priority port is accepted if it fits alone. The other is accepted
       only if, on every queue it names, both demands fit, counting the
       priority port's demand even when it is refused. Queues it does not
       name cannot hold it back. A refused priority port keeps priority.
       Priority passes to the other port when the priority port is accepted
       and the other is refused.
   * - a fill for a line that is no longer wanted (window cleared, slot
       reused, epoch changed, address outside the window)
     - It is accepted, dropped and counted in DROPPED.
   * - a redirect apply, a line request and a fill's present bit for one
       wave at one edge
     - They take effect in that order. A fill that passed its check but
       whose slot is cleared or requested again at the edge it is written
       writes the macros, leaves no present bit and is not counted. A slot
       requested again stays pending for the new line.
   * - a fill in its check cycle and a line request that takes its slot at
       the end of that cycle
     - The fill is dropped and counted in DROPPED, and the slot stays
       pending for the new line.
   * - line requests of several waves
     - One per cycle in round-robin order, starting after the wave whose
       request was chosen last.
   * - fills returned for several requests
     - Any order is accepted.
   * - allocation of a lane and the read that releases it, in one cycle
     - The lane is still in use in that cycle and free from the next.
   * - a fault setting a FAULT bit and a write clearing it, in one cycle
     - The bit stays set.
   * - a write clearing a FAULT bit while the faulting bundle is held in S2
     - The bit stays clear. A bundle raises its FAULT bit once, in its first
       cycle in S2.
   * - a SNAPSHOT write and counter increments in one cycle
     - The snapshot takes the counts before that cycle's increments, so it
       holds the slots accepted and the refusals up to two cycles earlier.
   * - a DROPPED write and a dropped fill counted at the same edge
     - The drop is kept: DROPPED reads 1 after the write, also when the
       count was saturated.
   * - refusals of both ports in one cycle
     - Each port's refusal counter adds 1.
   * - an AXI read and write taken at the same edge
     - The write is performed first, then the read.
   * - a THRESH write and a queue above the new threshold
     - No entry is lost. The queue accepts nothing until its occupancy falls
       below the new threshold.
