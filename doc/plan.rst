=========================
Grimsby-IFU Specification
=========================

Grimsby-IFU fetches instruction bundles for the 32 resident waves of one
shader core and steers their slots into six execution unit queues. Two issue
ports each take one bundle per clock. Waves 0 to 15 belong to port 0 and waves
16 to 31 to port 1, and the local wave index within a port is ``wave[3:0]``.
The block is closed flat as ``grimsby_ifu`` on ASAP7 with RVT and LVT cells
only, at 1.15 GHz (``core_clk`` period 0.869 ns) at the SS corner
(0.63 V, 100 C).

A wave fetches 256-bit lines from the instruction cache into its own window of
eight lines in the port's fetch buffer. Each clock, each port selects one
ready wave, reads the bundle at its PC from four word-interleaved macros,
decodes the bundle's template, writes its literals into the port's literal
store and presents up to four 64-bit slots to the bundle accept. An accepted
bundle enters the unit queues whole, two writes per queue per clock at most.
Selection to queue write takes six cycles.

Every port is a valid/ready interface registered at the block boundary. The
ports, the registers and the outcome wherever requests meet are given in
Ports and Registers.

The one sizing parameter is ``QUEUE_DEPTH``, the number of entries of each
unit queue including its head register. It is 17, within the legal range of
8 to 30, chosen from the first synthesis and placements to come nearest
85,000 placed instances (see Sizes and margins).


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - module
     - instances
     - contents
   * - ``ifu_fetch_ctrl``
     - 1
     - per-wave PC, state, line window and pending redirect, line request
       arbiter, redirect intake, fill check and fill write stage
   * - ``ifu_issue_arb``
     - 2
     - weighted round-robin selection among the port's 16 waves
   * - ``ifu_fetch_buffer``
     - 2
     - four ``fakeram7_128x64`` behind ``ifu_sram_sp``, fill write, bundle
       read, 256-bit rotate, R1 and R2
   * - ``ifu_decode``
     - 2
     - template decode, checks, S2 write-back, slot and literal extraction,
       per-queue slot counts, R3 and R4
   * - ``ifu_literal_store``
     - 2
     - two ``fakeregfile_128x64`` behind ``ifu_sram_2clk``, allocation,
       in-use bits, literal read port
   * - ``ifu_steer``
     - 1
     - bundle accept for both ports, 8-to-12 crossbar, twelve write-port
       registers (R5)
   * - ``ifu_unit_queue``
     - 6
     - ``QUEUE_DEPTH`` x 64-bit flop queue, two writes and one pop per clock,
       registered head, free flags
   * - ``ifu_csr``
     - 1
     - AXI4-Lite slave on ``axi_clk``, weights, thresholds, status, fault,
       dropped fills, slot counters and snapshot
   * - ``ifu_refusal_count``
     - 1
     - from revision 1, inside ``ifu_csr``: registered R4 clock-gate
       enables, two refusal counters and their snapshot copies
   * - ``ifu_clock_gate``
     - many
     - ``ICGx1_ASAP7_75t_R`` with test enable
   * - ``ifu_reset_sync``
     - 2
     - reset synchronizer, one for each clock domain

The queue index ``q`` runs from 0 to 5 in the order valu0, valu1, sfu, tex,
salu, exp. The steering accept and the fetch control carry most of the
design's hazards.


Bundle format
=============

A word is 64 bits, and the PC is a 45-bit word address (``pc[44:0]``, byte
address bits 47:3). A line holds four words. Its line address is ``pc[44:2]``
and the word within the line is ``pc[1:0]``.

A bundle starts at any word and is one to four words long, so it may straddle
two lines. The bundle is taken as a 256-bit vector ``b`` whose word ``k`` is
``b[64k+63:64k]``. Words beyond the bundle's length are ignored. The vector is
split into eight 32-bit parcels ``p[i] = b[32i+31:32i]``.

Template
--------

``p[0][15:0]`` is the template ``t``. ``p[0][31:16]`` is reserved and
ignored. Slot ``i`` (0 to 3) is described by ``t[4i+3:4i]``.

=================  ==========================================================
field              meaning
=================  ==========================================================
``t[4i+2:4i]``     queue code of slot ``i``
``t[4i+3]``        slot ``i`` carries a literal
=================  ==========================================================

======  ========  ========
code    queue     ``q``
======  ========  ========
0       none
1       valu0     0
2       valu1     1
3       sfu       2
4       tex       3
5       salu      4
6       exp       5
7       reserved  (malformed)
======  ========  ========

S is the number of slots (nonzero codes) and L the number of literal bits set.
Slot ``i`` carries instruction parcel ``1+i``. The literals follow the slots,
and the literal of the ``j``-th literal-carrying slot in slot order is parcel
``1+S+j``. The bundle uses ``N = 1+S+L`` parcels, its length is
``ceil(N/2)`` words, and the next PC is the PC plus the length.

A slot is branch class when it is a salu slot (code 5) whose instruction has
bit 31 set.

Malformed templates
-------------------

A template is malformed when any of these holds:

* a slot field has code 7,
* a nonzero code follows a zero code (the slots are not packed),
* a literal bit is set on an empty slot,
* S is 0,
* more than two slots name one queue,
* N is greater than 8.

Lines covered
-------------

A bundle at PC covers line ``L = pc[44:2]`` always, and line ``L+1`` when
``pc[1:0]`` plus its length is greater than 4. The length is only known in S2,
so S0 reads both candidate lines and S2 decides which of them count.


Queue entry
===========

Each slot is formatted in S3 to the 64-bit queue entry that appears on
``q_NAME_data``.

=========  ===================================================================
bits       field
=========  ===================================================================
31:0       instruction, or for a fault slot ``{14'b0, kind[1:0], template}``
           with kind 1 for a malformed template and 2 for a fill error
36:32      wave (global, 0 to 31)
41:37      literal pointer, 0 when the slot has no literal
42         literal valid
43         fault slot
44         first slot of its bundle (position 0)
45         last slot of its bundle, counted over all queues
47:46      slot position ``i`` in the bundle
63:48      bundle PC bits 15:0 (word address)
=========  ===================================================================

A fault slot goes to the salu queue with position 0, first and last set,
literal valid 0 and pointer 0, and carries the faulting bundle's PC. A bundle
with S slots has its last bit on the slot at position S-1.


Pipeline
========

Each port has its own six-stage pipeline. The steering stage S4 joins the two
ports, and the unit queues are shared.

=====  ========  ==========================================  ================
stage  name      work                                        register at end
=====  ========  ==========================================  ================
S0     select    the issue arbiter picks a ready wave, the   R1
                 fetch buffer drives the four macro rows
S1     read      macro outputs, 256-bit rotate to the        R2
                 bundle start
S2     decode    template decode, checks, length, PC         R3
                 write-back into fetch control
S3     extract   slots formatted to 64 bits, literals        R4
                 allocated and written, per-queue counts
S4     steer     accept for both ports, crossbar             R5 (12 registers)
S5     write     write-port registers into queue entries     queue entry
=====  ========  ==========================================  ================

R1 holds the selected wave, its PC, the presence copies and a valid bit. The
macro address pins are driven combinationally in S0 from the selection alone,
so the macros read at the edge that loads R1. R2 holds the rotated 256-bit
bundle, wave, PC, presence copies and valid. R4 holds four formatted slots,
the slot valid bits, each slot's queue index and the bundle's demand on each
queue (0 to 2).

Cycle by cycle
--------------

For a bundle selected in cycle ``c`` with no hold and an empty queue:

=======  ======  ============================================================
cycle    stage   event
=======  ======  ============================================================
c        S0      wave selected, macros read and R1 loaded at the end of c
c+1      S1      macro outputs rotated, R2 loaded at the end of c+1
c+2      S2      decode and checks, R3 and the wave's PC and state written at
                 the end of c+2
c+3      S3      slots formatted and literals allocated, R4 loaded at the end
                 of c+3, literals written at the end of c+4
c+4      S4      accept, R5 loaded at the end of c+4
c+5      S5      R5 written into the queue, straight into the head register
                 when the queue is empty
c+6              ``q_valid`` is 1
=======  ======  ============================================================

Selection to queue write is six cycles. A wave is selectable again in c+3,
once S2 has written its next PC, so one wave issues at most every third cycle
and a port needs three ready waves to issue every cycle.

Macro ``m`` of the port holds word ``m`` of every line. For a bundle of wave
``w`` at ``pc``, macro ``m`` reads row ``{w, s}`` with ``s = L[2:0]`` when
``m >= pc[1:0]`` and ``s = (L+1)[2:0]`` otherwise. Bundle word ``k`` is the
output of macro ``(pc[1:0]+k) mod 4``, so four consecutive words from any start
come from one access.

Fill to selection
-----------------

A fill handshake in cycle ``f`` loads the fill input register at the end of
``f``. The fill check runs in ``f+1``. In ``f+2`` the port's ``fill_we`` is 1,
and the macro write and the setting of the present bit happen at the end of
``f+2``. The wave can be selected in ``f+3`` at the earliest, and is selected
exactly then when its port is idle. The first bundle after a launch therefore
reaches ``q_valid`` in ``f+9``. The testbench's latency figure is the first
``q_valid`` cycle minus ``f`` minus 3, which the design gives as 6 against the
limit of 7.


Selection and hold
==================

Selectable waves
----------------

A wave is ready for selection when all of these hold:

* it is running (not idle, not parked),
* it has no pending redirect and none at the head of the intake,
* it has no bundle in R1 or R2 of its port,
* the line of its PC is in the window and present,
* if a bundle at this PC was dropped for an absent next line (the wave's
  wait-next flag), that next line is present.

The ready vector of each port comes from registered state in fetch control.
It lags by a cycle, so the arbiter itself leaves out the wave whose bundle is
in R1.

Presence copies
---------------

At S0 the present and error bits of line ``L`` and line ``L+1`` are sampled
with the macro read and carried in R1 and R2. Line ``L+1`` counts as present
only when it is inside the window, that is when ``L`` is not the window's top
line. S2 uses only these copies. A fill that lands between the read and the
check therefore cannot let words that were read before it issue.

Weighted selection
------------------

Each wave has a 4-bit credit. Among the ready waves, the arbiter prefers those
with credit left and takes the first of them in round-robin order, starting
after the wave it last selected. After a core reset the search starts at the
port's first wave. When none has credit left, it takes the first
in round-robin order and reloads every credit of the port with its weight, a
weight of 0 counting as 1. The reload is registered, so it lands at the end of
the next cycle. In that cycle the arbiter still sees no credit, picks again in
round-robin order and reloads once more a cycle later. A wave's credit is
charged by one when its bundle moves from R1 to R2, never below 0, and a
charge in the same cycle as a reload applies after the reload. Credits reset
to 0, so the first selection after reset reloads them.

The arbiter selects nothing in a cycle in which its port's ``fill_we`` is 1.
A reload still starts in that cycle when waves are ready and none has credit
left.

Hold rules
----------

The port holds when S4 refuses its bundle or when S3 cannot allocate literals:

* ``stall_p`` is 1 when R4 is valid and not accepted,
* ``lit_wait_p`` is 1 when R3 holds a bundle whose literals are not yet
  allocated and do not fit,
* R4 loads when ``stall_p`` is 0, and loads a bubble when ``lit_wait_p`` is 1,
* R2 and R3 load when ``adv_p = !stall_p && !lit_wait_p``.

The macro outputs are not held, and the hold does not reach the arbiter or
the macro address pins. The arbiter keeps selecting during a hold exactly as
it does otherwise. When ``adv_p`` is 0 the bundle read in S1 is dropped and
R1 is reloaded from that cycle's selection. The dropped bundle has not
written back, so its wave competes again from its unchanged PC, from the
next cycle on. The selection made in the last held cycle is read in the
first cycle after the hold and enters R2 at its end, so the macro output is
always fresh. A bundle in R1 whose wave gets a pending redirect is not
selected again, because that wave is no longer ready.

While R2 is held its S2 write-back repeats every cycle, which is safe because
the write-back only depends on R2.

S2 checks and write-back
------------------------

S2 decides the bundle's outcome from R2 and the presence copies, in this order
of priority:

#. line ``L`` absent: drop,
#. line ``L`` has its error bit: fault, kind 2,
#. template malformed: fault, kind 1,
#. the bundle covers ``L+1`` and ``L+1`` is absent: drop and set wait-next,
#. the bundle covers ``L+1`` and ``L+1`` has its error bit: fault, kind 2,
#. a branch-class slot is present: advance and park,
#. otherwise: advance.

=================  =========================================================
outcome            effect on the wave
=================  =========================================================
advance            ``pc := pc + length``
advance and park   ``pc := pc + length``, state parked
fault              PC unchanged, state parked, the wave's FAULT bit set
drop               PC unchanged, wait-next set when ``L+1`` was the absent
                   line
=================  =========================================================

A dropped bundle becomes a bubble in R3. A fault replaces the bundle with one
fault slot. The wait-next flag is cleared by a launch, by any taken redirect
and by a write-back that advances the PC, and by nothing else.

Decode raises the wave's FAULT bit once per faulting bundle, in the first
cycle the bundle is in S2. That is the cycle in which it moves from R2 to R3
unless the port holds. A held R2 does not raise the bit again, so a
write-1-to-clear during a held pipe is not undone. A new fault wins over a
clear of the same bit in the same cycle.


Bundle accept
=============

Each queue reports two registered flags, ``free1`` (at least one free entry)
and ``free2`` (at least two), counted against its threshold and including the
entries already accepted into R5. The room of queue ``q`` is 2, 1 or 0 from
these flags. The demand ``dem_p[q]`` of port ``p`` is the number of R4 slots
for queue ``q`` (0 to 2), and 0 for every queue when R4 holds no bundle.

With A the priority port and B the other:

* ``fitA``: for every queue, ``dem_A[q] <= room[q]``,
* ``fitB``: for every queue that B names (``dem_B[q] > 0``),
  ``dem_A[q] + dem_B[q] <= room[q]``, where a sum above 2 never fits,
* ``accept_A = valid_A && fitA``,
* ``accept_B = valid_B && fitB``.

The priority port is tested alone. The other port is tested on top of the
priority port's demand, but only on the queues that both bundles name.
``dem_A`` counts there even when A is refused, so a refused priority port
reserves its demand on those queues and B cannot take the entries first. A
queue that B does not name cannot hold B back, so a stalled unit holds back
only the bundles that name its queue.

Priority resets to port 0. It passes to B when A is accepted and B is valid
and refused. Otherwise it stays, so a refused priority port keeps it until it
is accepted.

With every unit ready, the two ports deliver up to eight slots a clock while
the queues have room, and six a clock sustained, one for each queue, when
every queue gets the same share of the slots of each wave's loop and the
waves' queue sets recur in step. Loops of six four-slot bundles that cycle
through the templates (valu0, valu1, sfu, tex), (salu, exp, valu0, valu1)
and (sfu, tex, salu, exp), each wave starting at its own template and ending
on a bundle with a salu slot for the loop branch, are such a workload. A
refused bundle holds its port, and the bundles behind it wait even when they
name only queues with room. Where the queue sets differ from wave to wave, a
queue at its threshold that both ports' heads name now and then lets another
queue run empty for a cycle, and bundles whose queue sets drift lose more
(review table R27).

In a cycle where both ports are accepted, port 0's slots come before port 1's
in every queue. When only one port is accepted, its slots go first. Within a
port the slots go in slot order. Write-port register 0 of a queue takes the
first slot and register 1 the second, and the queue writes them in that
order. The slot counters of the control registers count the slots that enter
R5.

The accept drives the clock-gate enables of R2, R3 and R4 of both ports, the
drop of the bundle in S1, the credit charge and the free-flag update. It fans
out to a few dozen gate enables rather than to thousands of flop enables. It
does not reach the issue arbiter's selection or the macro address pins.

The accept is built once for each group of registers that it enables, five
copies in all:

* port 0's pipe, with every register that its stall and ``adv_p`` enable
  in decode, the fetch buffer, the literal store, the issue arbiter and
  fetch control,
* port 1's pipe, in the same way,
* the write-port registers and accept counts of valu0, valu1 and sfu (west),
* those of tex, salu and exp (east),
* the slot counters and the refusal counters' R4 enables.

Every copy takes the same fit terms from R4 and the free flags, and starts
from a priority register of its own. The five priority registers reset to
port 0 and are loaded alike, each by the rule above from its own copy's
accepts, so they always hold the same value and the copies agree. Separate
registers keep synthesis from merging the copies, so no accept net spans
the die.


Fetch window and fills
======================

Each wave has a state (idle, run, parked), a PC, a window valid bit, the
43-bit line address ``top`` of the highest line in the window, present,
pending and error bits for each of its eight line slots, a 3-bit epoch, the
wait-next flag and a pending-redirect register (valid, kind, PC).

When valid, the window holds lines ``top-7`` to ``top``, and line ``X`` lives
in slot ``X[2:0]``, which is fetch-buffer row ``{wave[3:0], X[2:0]}``. A line
is present when its slot's present bit is set and the line lies in that range.

The window is cleared by a launch and by a taken redirect that does not keep
it (see Redirects). A clear resets the valid bit and the present, pending and
error bits of all eight slots, not only the valid bit, and advances the epoch
by one. A core reset clears every window in the same way and returns every
epoch to 0.

Line requests
-------------

A running wave with no pending redirect wants a line when:

* its window is invalid: it requests the line of its PC, and ``top`` becomes
  that line and the window valid,
* its window is valid and ``top < L + 2``: it requests ``top+1``, and ``top``
  becomes ``top+1``.

The slot the requested line lands in loses its present and error bits and
becomes pending. The request carries the line address and the tag
``{epoch, wave[4:0], slot[2:0]}``. Parked and idle waves and waves with a
pending redirect make no requests. One request per cycle is chosen across the
32 waves in round-robin order, starting after the wave whose request was
chosen last, and from wave 0 after a core reset. A chosen request is loaded
into the ``ic_req`` output register when that register is empty or its
transfer completes in the same cycle. A request chosen while ``ic_req`` is
held waits in a one-entry skid entry and enters ``ic_req`` when the held
request completes. No request is chosen while the skid entry is full. The
wave's window takes the request when it is chosen, and the request is sent
even if its wave has since been stopped, parked, relaunched or given a
redirect. The fill of a request sent after a relaunch carries the old epoch
and is dropped and counted.

Prefetch runs two lines ahead of the PC, and lines behind the PC stay until a
request needs their slot, so a loop of up to six lines runs without fills. A
bundle that ends on the last word of line ``top`` leaves the PC in line
``top+1``. That is not a window clear. The wave requests ``top+1`` at once,
because ``top < L + 2``, and is selectable when it arrives.

Fill check
----------

In cycle ``f+1`` the returned line is checked against the wave named by its
tag. It is written only when all of these hold:

* the wave's window is valid and is not cleared at the end of ``f+1``,
* the slot ``tag.slot`` equals ``addr[2:0]`` and is pending, no earlier
  fill for that slot is written at the end of ``f+1``, and no line request
  takes the slot at the end of ``f+1``,
* ``top-7 <= addr <= top``,
* ``tag.epoch`` equals the wave's epoch.

Any other fill is accepted, dropped and counted in DROPPED. A written fill
sets the present bit, clears the pending bit and stores the fill's error bit,
all at the end of ``f+2``, when the four macros write the line.

State updates of one wave that fall on the same edge take effect in this
order: a redirect apply, then a line request, then a fill's present bit. A
fill whose slot is cleared or requested again at the edge it is written
still writes the macros, but leaves no present, pending or error bit of its
own, and is not counted as dropped. A request therefore wins over a fill on
the same slot at the same edge, and the slot stays pending for the new line.

A fill error stays in its slot until the window is cleared (a launch, a
taken redirect outside the window, a core reset) or the slot is requested
again for another line. Until then a not-taken redirect to a wave parked by
the fault, or a taken redirect to a line still in the window, issues the
bundle again and it faults again.

Program image
-------------

The program image at an address may change only while no line request of
that wave is outstanding at the instruction cache, which the loader ensures
by draining or invalidating the cache. The epoch alone cannot keep an old
image out, because a core reset returns epochs to 0 and the 3-bit epoch wraps
after eight window clears. A fill requested before a core reset or eight
clears can then carry the same tag and address as a new request. It is
written and carries the old image. The new request's own fill then finds its
slot no longer pending and is dropped and counted in DROPPED. With the image
unchanged, as this rule requires, the data is the same.


Redirects
=========

Redirects arrive from the scalar unit on ``redir_``. The intake is a
two-entry FIFO written straight from the port. Each cycle the oldest entry
moves into its wave's pending-redirect register when that register is empty.
A second redirect for a wave whose register is still full waits at the head
of the intake, and the entries behind it wait too. ``redir_ready`` is a flop
that is 1 while the intake holds fewer than two redirects. A redirect that
leaves the intake in the same cycle does not count as room.

A wave whose redirect is at the head of the intake or in its pending register
makes no line requests. It is not ready for selection from the cycle after the
redirect reaches the head of the intake through the cycle at whose end the
redirect is applied.
The wave is checked each cycle for bundles in R1 to R4 of its port, and the
redirect is applied at the end of the cycle after the first check that finds
none, so bundles selected before it are delivered and none after it come
from the old path. Redirects for other waves keep flowing meanwhile.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - kind
     - effect when applied, with ``P`` the redirect's PC
   * - 0 launch
     - ``pc := P``, window cleared, wait-next cleared, state run
   * - 1 taken
     - ``pc := P``, wait-next cleared. The window is kept only when ``P``'s
       line lies in ``top-7`` to ``top`` and its slot is present or pending.
       Otherwise it is cleared and the epoch advances, also when the window
       was already invalid. A running or parked wave runs, an idle wave stays
       idle.
   * - 2 not taken
     - a parked wave runs at its unchanged PC, which is already the
       fall-through. A running or idle wave is unchanged.
   * - 3 stop
     - state idle. PC and window are kept.

Every launch clears the window and advances the epoch, even when ``P`` lies
in the window, so a relaunch runs the new program and does not fault again on
a stored fill error. Only a taken branch keeps the window. A target line in
range whose slot is neither present nor pending (below the line of the last
launch, never requested) clears the window, because the wave would otherwise
wait for a line that is never requested.

Redirects of one wave are applied in arrival order. The scalar unit must send
taken or not taken only for the branch or fault that parked the wave's
current path, and never after it has sent a launch or stop for that wave,
because an outcome queued behind a launch would be applied to the new path.


Literal store
=============

Each port's store holds 32 literals of 32 bits for each of its 16 waves, with
an in-use bit each. Literal pointer ``ptr`` (5 bits) names row
``{wave[3:0], ptr[4:2]}``, lane ``ptr[1:0]``, macro ``ptr[1]`` and half
``ptr[0]`` (0 for bits 31:0, 1 for bits 63:32).

Allocation
----------

A bundle with ``n`` literals (1 to 3) takes the lowest row group ``g``
(``ptr[4:2]``) of its wave that has at least ``n`` free lanes, and its
literals take the lowest free lanes of ``g`` in slot order. A bundle that fits
nowhere waits in S3. Allocation happens once per bundle. The allocated flag
and the pointers are held outside the clock gate of R3, so a bundle held in
S3 by a refusal never allocates again. The flag clears when the bundle moves
to R4.

The count of free lanes and the choice of row group start from a registered
copy of the in-use bits of the wave in S3, rather than from a select of the
16 waves' in-use bits by the S3 wave. The copy is loaded at every edge from
one of two candidates, each with that edge's release and allocation applied
where they fall on its wave:

* the in-use bits of the wave in S2, which enters S3 when the port advances,
* the copy itself, when S3 keeps its bundle.

``adv_p`` is the select of that final multiplexer. At every edge at which S3
holds a valid bundle the copy equals the in-use bits of the S3 wave, which an
assertion in the RTL checks. A copy taken from S2 alone would offer a waiting
bundle the free lanes of another wave. A copy loaded only when a bundle
enters S3 would miss the releases made while it waits, so that a released
lane could not be allocated in the next cycle.

Write
-----

Because a bundle's literals share one row group, each macro takes at most one
write per bundle, with the write mask set on the 32-bit halves written. The
allocation is registered into a write stage, and the macros are written at
the end of the cycle after the allocation, before the slot can reach a queue
head. Two bundles of one wave allocate at least two cycles apart, so a row is
never written in consecutive cycles and a read waits at most one cycle for a
write.

Read and release
----------------

The read port takes requests into a 2-entry request FIFO. The oldest request
is read from its macro at the first edge at which all of these hold:

* the request was taken at an earlier edge,
* the same edge does not write the same row of the same macro,
* the response side, an output register and a two-entry buffer (three
  entries), has room for the result counting the reads still in flight. A
  response that leaves in the same cycle does not make room.

A request handshaked in cycle ``r`` is therefore read at the end of ``r+1``
at the earliest and gives ``resp_valid`` in ``r+3``, or in ``r+4`` after a
same-row collision. The store never forwards written data. The response register holds ``{32
copies of lit[31], lit[31:0]}``.

``req_ready`` is a flop. It stays 1 while ``resp_ready`` is held at 1 and no
collision occurs, so one request per cycle is served. When responses back up
or a read waits, it falls before the FIFO can overflow, and no request or
response is lost.

A literal is in use from its allocation until the macro read of a request
with ``release`` set. The read edge frees it, and it can be allocated again
from the cycle after that read. A read of a literal that is not in use
returns unspecified data.


Unit queues
===========

Each queue holds ``QUEUE_DEPTH`` entries including its head register, which
is the ``q_NAME_valid`` and ``q_NAME_data`` output register. It takes two
writes and one pop per cycle, and each entry sits behind its own clock gate.
A slot from R5 goes straight into the head register when the head is empty,
or is popped in that cycle with the body empty. Write-port register 1's slot
then goes to the body. No write into the body depends on ``q_NAME_ready``.

The occupancy counts the entries in the queue and the slots accepted into R5
that have not yet been written. ``free1`` and ``free2`` are registered each
cycle from the occupancy after that cycle's accepts and pop. ``free1`` is 1
when that occupancy is at most ``thr-1``, and ``free2`` when it is at most
``thr-2``, with ``thr`` the queue's threshold (2 to ``QUEUE_DEPTH``). A pop
is ``q_NAME_valid && q_NAME_ready`` and counts in the cycle in which it
happens, so a ready unit facing an empty head changes nothing.

A pop changes the head's valid bit, the read pointer, the body count, the
occupancy, ``free1``, ``free2``, STATUS bit ``q`` and the enable of the
head's clock gate. Each of these has two next values, one for a ready unit
(a pop when ``q_NAME_valid`` is 1) and one for a unit that is not ready,
both computed from registers with the reset folded in. The accept count
selects first, among the occupancy and flag values with and without the pop.
``q_NAME_ready`` arrives late, so it is only the select of the last 2:1
multiplexer ahead of each register and of the clock-gate enable. The two
values are kept as separate nets through synthesis, because otherwise
``q_NAME_ready`` is merged back into the count logic. STATUS bit ``q`` is
registered with the flags and is 1 when ``free1`` is 0.

The threshold caps the occupancy, so it sets both how long a queue rides out
its unit's stall and how fast it can run. A slot counts against the
threshold from its accept in cycle ``a`` until cycle ``a+3`` at the earliest.
It is written into the queue at the end of ``a+1`` and popped at the end of
``a+2`` at the earliest, and that pop is in the flags that the accept of
cycle ``a+3`` reads. A queue therefore sustains at most ``thr/3`` slots per
clock: about 0.67 at threshold 2, and its unit's full rate of one slot per
clock from threshold 3.
At two writes a clock, an empty queue whose unit stalls takes
``thr/2`` cycles of writes before the accept refuses it. At the default
threshold of ``QUEUE_DEPTH`` 17 that ride-out is eight cycles.


Control registers
=================

The registers are listed with their fields in Ports and Registers, section
Registers. They are used as follows.

* WEIGHT0 to WEIGHT3 give each wave's 4-bit weight, which the issue arbiter
  loads into the wave's credit at each reload.
* THRESH0 to THRESH5 set each queue's threshold, with the effect given in
  Unit queues. A threshold below ``QUEUE_DEPTH`` leaves entries unused,
  shortens the time a slot waits in that queue and shortens its ride-out.
* STATUS shows which queues have no free entry against their threshold, and
  whether any FAULT bit is set.
* FAULT holds one sticky bit per wave, set once by decode for each faulting
  bundle (see S2 checks and write-back) and cleared by writing 1.
* DROPPED counts fills dropped by the fill check since core reset. From
  revision 2 any write to it clears it, so software can measure the drops
  over an interval.
* Six free-running 32-bit counters count the slots accepted into each queue,
  and a seventh counts ``core_clk`` cycles. From revision 1, two more count
  the cycles in which each port's bundle is refused in S4. A write to
  SNAPSHOT copies all of them in one core cycle, so software and the
  testbench read rates from two snapshots.
* INFO gives the queue depth, the numbers of waves and queues, and the
  revision (1 from release 1.1, 2 from release 2.1). In revision 2 the
  revision field is set at the AXI read-data register, as the response to a
  read of word 0 is loaded, and the core side's read data keeps revision 1's
  field.

The AXI side on ``axi_clk`` passes one access at a time to the core side as a
level handshake over the synchronous boundary. The registers themselves are in
the ``core_clk`` domain.


Memories
========

=============  =======================  ========  ==========================
store          macro                    per port  organization
=============  =======================  ========  ==========================
fetch buffer   ``fakeram7_128x64``,     4         row ``{wave, slot}``, macro
               single port                        ``m`` holds word ``m`` of
                                                  each line
literal store  ``fakeregfile_128x64``,  2         row ``{wave, ptr[4:2]}``,
               two clocks, bit mask               macro ``ptr[1]``, half
                                                  ``ptr[0]``
=============  =======================  ========  ==========================

Per port, the fetch buffer holds 16 waves x 8 lines x 256 bits (32 Kbit) and
the literal store 16 waves x 32 x 32 bits (16 Kbit). Every macro clock pin,
the read and write clocks of the literal macros included, takes ``core_clk``
through a clock gate of its own (Memory clocks below).

The fetch-buffer macros are single port. When ``fill_we`` is 1 the four macros
write the fill's row, the S0 read of that cycle is lost (R1 valid 0) and the
arbiter selects nothing, so the read is repeated later.

Both macro types ship with typical-only views and no usable behavioural
model. The project's models behave as follows, and the design relies on no
more than this:

* ``fakeram7_128x64``: a read edge (``ce_in`` 1, ``we_in`` 0) presents the
  row on ``rd_out`` after the edge. A write edge stores ``wd_in`` in the row
  and leaves ``rd_out`` unknown. The design uses ``rd_out`` only in the cycle
  after a read edge.
* ``fakeregfile_128x64``: a write edge stores the bits of ``wdata_in`` whose
  ``wmask_in`` bit is 1. A read edge presents the row on ``rdata_out``. A
  read of the row that is written at the same edge returns unknown (four
  states). The design never does that.

Timing from the views is an estimate. Each view gives 218 ps from clock to
output and 50 ps of setup and of hold on every input, and sign-off derates
instances with only a typical view by 10%, giving 240 ps, 55 ps and 55 ps.

Memory clocks
-------------

The macro views charge the same energy on every edge of a clock pin, whether
or not the macro is accessed, so each macro clock pin is gated off in the
cycles in which it cannot be used. Each gate is an ``ifu_clock_gate`` placed
in the hierarchy beside the macro's wrapper, and its output drives that one
clock pin. The enable of a gate is a superset of the macro enable it serves
and settles from registers early in the cycle. The macro enables are driven
as before, so no access is added or lost, and the cycles in Ports and
Registers are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 38 18 44

   * - gate (port ``P``, macro ``m`` or ``K``)
     - clock pin
     - enable
   * - ``u_fetch_bufferP.g_macro[m].u_sram_gate``
     - ``clk``
     - ``fill_we`` of the port, or any of the port's 16 waves ready
   * - ``u_literal_storeP.u_read_gateK``
     - ``rclk``
     - a read of macro ``K`` issues (its ``ren_in``)
   * - ``u_literal_storeP.u_write_gateK``
     - ``wclk``
     - a write of macro ``K`` (its ``wen_in``)

The fetch-buffer chip enable is ``fill_we`` or a selection, and the selection
settles too late for a gate, whose enable must arrive about 105 ps before a
register input would (the gate's setup and its clock one tree level early).
Any ready wave is known from the wave state registers and differs from a
selection only in a cycle in which the port's one ready wave is the wave just
selected, which then waits in R1. The literal store decides its reads and
writes from registers a cycle ahead (Literal store, Read and release), so
its gates open on exactly ``ren_in`` and ``wen_in``, and the read and write
clock of a macro are separate nets. Assertions in the RTL check at every edge
that each gate is enabled whenever its macro enable is 1.

The memory clock gates leave out ``rst``. A macro holds no state that a reset
sets, and since each gate's enable covers its macro enable at every edge,
reset or not, an access is never left without its clock edge. In ``shift``
mode ``scan_en`` opens every memory clock gate. Each gate stands beside its
macro and drives the macro's own clock buffer. It is clocked through a tap
buffer from the inner tree net that brings the macro's clock pin nearest the
layout flow's target at SS, so that the macros are clocked ahead of the
registers that drive them, on which the hold of the macro inputs rests. In
release 3.2 they arrive at 244.6 to 256.2 ps at SS, on average 24.0 ps
ahead of the registers' mean of 273.5 ps, where release 3.0 had 238 to
240 ps against 262.9 ps (run records, Release 3.2).


Resets
======

Each reset input is active low and asynchronous at the pin. ``ifu_reset_sync``
passes it through two plain flops of its domain, with no asynchronous set or
reset, so assertion and release both reach the logic synchronously and are
timed like any other path. Its output is the active-high synchronous reset
``rst`` of that domain. The two synchronizers are the only logic off the scan
chains. No ASAP7 scan flop has an asynchronous reset, so the logic resets
synchronously. Datapath registers qualified by a valid bit have no reset.
``rst`` is ORed into the enable of every register clock gate, so it reaches
gated registers and clears a held pipe. The memory clock gates need no
``rst`` (Memories, Memory clocks).

A raw reset must stay low for at least two cycles of its clock. The cycle
timing at the ports is given in Ports and Registers, section Resets.

Core reset alone
----------------

* Every wave is idle with its window invalid, epoch 0, wait-next clear, no
  pending redirect and credit 0. The redirect intake, the request register and
  the fill stages are empty.
* R1 to R5 are empty, the queues are empty and the accept priority is port 0.
* Every literal is free. Literal requests and responses in flight are lost.
* The control registers return to their reset values, including the
  counters, snapshots, FAULT and DROPPED.
* Every core valid and ready output is cleared at the first edge at which
  ``rst`` is 1 and stays 0 until the edge after ``rst`` falls. The AXI
  readies are 0 meanwhile. The edges, the response of an AXI access caught
  by the reset, and the one edge at which a transfer can still be taken and
  lost, are given in Ports and Registers, section Resets.
* A fill returned after the reset for a request made before it finds no valid
  window, or no pending slot for its line, and is dropped and counted.

AXI reset alone
---------------

The AXI slave returns to idle with no response pending and accepts nothing
until the reset ends. The core domain and its traffic keep running, and the
configuration keeps its values.


Clocks, modes and scan
======================

======================  =========  =========  ===========  ==========
clock                   period     setup       hold         source
                        (func)     uncert.     uncert.
======================  =========  =========  ===========  ==========
``core_clk``            0.869 ns   30 ps      8 ps         west pin
``axi_clk``             1.738 ns   55 ps      8 ps         west pin
======================  =========  =========  ===========  ==========

``axi_clk`` is divided by two from ``core_clk`` in the core's clock
controller, edge-aligned, and is timed as a synchronous clock. Its rising
edges fall on every other ``core_clk`` rising edge. The two trees share no
cell, so the 5% derates alone part them by about 18 ps at the fast corner,
against 8 ps of hold uncertainty. After the tree is built, the ``axi_clk``
root is padded to ``core_clk``'s measured insertion, and hold repair covers
the rest of the crossing paths.

There are two modes:

* ``func``, with both clocks at their functional periods and ``scan_en`` 0,
* ``shift``, with both clocks at 10 ns (100 MHz) and ``scan_en`` 1.

The layout flow times both modes from placement on. Its functional mode holds
``scan_en`` at 0, as sign-off does. Its shift mode leaves ``scan_en`` free, so
that hold into the scan enables is repaired and the gated registers stay
clocked, because the timer passes no clock edge through a gate whose test
enable is held at 1. ``scan_en`` is buffered by place, at most 32 pins to a
buffer, and held to the transition limit in the shift mode, not by timing.

Full scan uses SDFH flops on 16 chains, ``scan_in[15:0]`` to
``scan_out[15:0]``. Chain 15 holds the ``axi_clk`` flops and chains 0 to 14
the ``core_clk`` flops, balanced. The RTL leaves ``scan_in`` unread and ties
``scan_out`` to 0, and the chains are stitched by location after the first
global placement. Every clock gate takes ``scan_en`` on its test enable, so
all registers shift in ``shift`` mode. The only timing exceptions are on the
raw reset inputs, which are bounded into the first synchronizer flop with no
hold check because they are asynchronous.

Clock gates
-----------

Every clock gate is an ``ifu_clock_gate`` with ``scan_en`` on its test enable
and the synchronized reset of its domain ORed into its enable. The fetch
buffer's R1 and R2, decode's R3 and R4, each queue entry and each queue head
are gated as described in their sections, and the memory clock gates are listed under
Memories. From release 3.1 every other group
of eight or more registers that loads under one condition is gated too,
wherever that condition, or a wider one, settles early enough.

A gate's enable must settle about 105 ps before the registers' inputs would,
because the gate has its own setup and its clock arrives a tree level or
more ahead of the registers. The enables below come from registers, except
``ic_fill_valid`` and ``ic_req_ready``, whose 380 ps budget leaves about
400 ps before the first register.

.. list-table::
   :header-rows: 1
   :widths: 16 34 10 40

   * - module
     - registers
     - flops
     - enable
   * - ``ifu_fetch_ctrl``
     - each wave's state, PC, window valid bit, distance, present, pending
       and error bits, epoch, wait-next flag and window test result
     - 32 x 84
     - the wave is in S2, its redirect is applied, it requests a line, a
       fill is written to it, or its redirect's window test is registered
       (wider)
   * - ``ifu_fetch_ctrl``
     - each wave's ``top``
     - 32 x 43
     - the wave's line request
   * - ``ifu_fetch_ctrl``
     - each wave's pending redirect kind and PC
     - 32 x 47
     - the intake's head moves into the wave's empty pending register
   * - ``ifu_fetch_ctrl``
     - fill input register, one gate for the address, tag, wave select and
       error and one for each 64-bit word
     - 343
     - ``ic_fill_valid``
   * - ``ifu_fetch_ctrl``
     - fill write register, in the same five parts
     - 265
     - a fill in the input register
   * - ``ifu_fetch_ctrl``
     - each redirect intake entry
     - 2 x 52
     - ``redir_ready`` with the write pointer on that entry
   * - ``ifu_fetch_ctrl``
     - redirect window test inputs (wave, line, ``top``, held bit)
     - 92
     - a redirect leaves the intake
   * - ``ifu_fetch_ctrl``
     - request round-robin mask and skid entry
     - 86
     - a line request issues (wider for the skid entry)
   * - ``ifu_fetch_ctrl``
     - ``ic_req_addr`` and ``ic_req_tag``
     - 54
     - a new request enters the output register
   * - ``ifu_literal_store``
     - each wave's 32 in-use bits
     - 2 x 16 x 32
     - the S3 wave needs literals and has none allocated, or a release read
       issues, on that wave (wider)
   * - ``ifu_decode``
     - held literal pointers
     - 20
     - an allocation request (wider)
   * - ``ifu_csr``
     - each byte of WEIGHT0 to WEIGHT3
     - 16 x 8
     - a write of that word with that byte's strobe
   * - ``ifu_csr``
     - THRESH0 to THRESH5
     - 30
     - any register write (wider)
   * - ``ifu_csr``
     - DROPPED
     - 16
     - a dropped fill below saturation, or a write to DROPPED
   * - ``ifu_csr``
     - each slot counter
     - 6 x 32
     - a slot accepted into that queue
   * - ``ifu_csr``
     - each snapshot copy of the slot and cycle counters
     - 7 x 32
     - a write to SNAPSHOT
   * - ``ifu_csr``
     - core side's read data
     - 32
     - an access starts on the core side
   * - ``ifu_csr``
     - AXI read data and response (``axi_clk``)
     - 34
     - a read response or a read skipped after a core reset
   * - ``ifu_refusal_count``
     - each refusal counter
     - 2 x 32
     - a refusal of that port's bundle
   * - ``ifu_refusal_count``
     - snapshot copies of the refusal counters
     - 64
     - a write to SNAPSHOT

Where the enable is the registers' load condition itself, they take their
next value without a hold multiplexer. Where it is wider (marked), the
next-state logic still holds what does not change while the gate is open.
The per-wave state gate is the wider kind because the S2 write-back's kind
comes from the template decode, which settles too late for a gate, so the
gate opens whenever the wave is in S2 and the PC keeps its select. The skid
entry also loads when a request goes straight to the output register, where
it is never read. ``ic_req_addr`` and ``ic_req_tag`` load only with a new
request, so they hold the last request while ``ic_req_valid`` is 0.

The fill input and redirect intake registers take their port inputs with no
multiplexer ahead of them. The WEIGHT bytes take the AXI write data register
and the AXI read data register takes the core side's read data in the same
way, across the boundary between the two clocks. Hold at the fast corner on
these paths rests on hold buffers and clock arrival alone.

An in-use gate opens for the S3 wave before the lane fit is known, because
the fit comes from the lane count too late for a gate. A wave waiting for
lanes therefore keeps its gate open, and its bits reload unchanged. The
bits' inputs come from registers inside the block and from ``rst``, and no
port input reaches them in one cycle, so taking away their hold
multiplexers removes no delay from an input path's hold. The request FIFO
entries, which capture ``litN_req_*`` straight from the pins, are clocked
every cycle for that reason.

Some registers stay on the free clock:

* the AXI address, write data and strobe capture registers, whose port
  inputs are the tightest hold ends of the block at the fast corner, on a
  clock at half the rate,
* FAULT, whose set term comes from the S2 checks, while the earliest wider
  condition, a bundle in S2, holds in nearly every cycle,
* the issue arbiters' round-robin masks, which load in nearly every cycle,
* the steering registers and the copies of the bundle accept,
* each wave's redirect valid and settled bits, its ready flag and its copies
  of the line bits, and the request grant, which can change in every cycle.


Floorplan
=========

The outline is a rectangle 1.2 times as wide as tall, sized from the
synthesized netlist for a starting utilization of 56% (cells, taps and macros
over the core). The outline was frozen with the RTL at 192.564 um by
160.92 um (30,987 um2). The core lies 1.08 um inside it on every side,
190.40 um by 158.76 um, and release 2.0 starts at 56.3% utilization with its
spare cells (55.7% without them).

::

                    north: ic_req_, ic_fill_ (centre)
   +------------------------------------------------------------+
   | FB0 (2x2)  |     fetch control, fill and        | FB1 (2x2) |
   | rotate0    |     request registers              | rotate1   |
   |------------+                                    +-----------|
   |LS0| decode0      steer and accept (centre)     decode1  |LS1|
   |   |   write-port registers and queues, west to east:   |   |
   |   |   valu0  valu1  sfu     |    tex  salu  exp         |   |
   +------------------------------------------------------------+
    south: lit0_ (west), q_* (centre), lit1_ (east)
    west: s_axi_, clocks, resets, scan, with the CSR beside them
    east: redir_

The data flows from north to south. Lines enter at the north centre and fan
out to the fetch buffers in the north-west and north-east corners. Each
port's bundle flows down its own side through decode, and the two meet at the
steering accept in the centre. Slots then spread along the south band to the
queues, whose outputs leave through the south edge below them.

=======  =========================  ==============  =========================
group    contents                   size (um)       place (lower-left, die)
=======  =========================  ==============  =========================
FB0      4 ``fakeram7_128x64``      46.42 x 43.20   (1.08, 116.10)
FB1      4 ``fakeram7_128x64``      46.42 x 43.20   (144.56, 116.10)
LS0      2 ``fakeregfile_128x64``   8.36 x 67.20    (1.08, 35.37)
LS1      2 ``fakeregfile_128x64``   8.36 x 67.20    (182.63, 35.37)
=======  =========================  ==============  =========================

* Each fetch-buffer group is a 2 by 2 block of macros in a north corner,
  against the core's north and side edges. The pins of both macro types lie
  on one edge in M4, so the west column is mirrored about the vertical axis
  and the two columns face each other across a 12.98 um channel that holds
  the rotate and R2. The two rows abut.
* The literal-store macros stand one above the other at the west and east ends
  of the middle band, reaching down into the ends of the south band, with
  their pins facing the decode logic (LS0 mirrored).
* The queues and their write-port registers fill the south band, west to
  east in the order valu0, valu1, sfu, tex, salu, exp, each queue above its
  own output pins.
* Every macro has a 1.08 um halo and sits on the placement grid, against the
  core edge, so no short rows are left between a macro and the edge. The
  macros' clock pins join the register tree after clock tree synthesis.
* Every signal pin stands where the pin table puts it (Ports and
  Registers, section Pin table), on M5 on the north and south edges and M4
  on the east and west edges. The floorplan places them from the table, and
  none is left to the pin placer.
* Signals route on M1 to M7, and M8 and M9 carry power only. One in three M7
  tracks over the whole outline is blocked for the top's writeback buses
  before the power grid is built. No clock rule widens M7 wires.

Left alone, the placer pulled the tex queue into the middle of the die, let
sfu and salu cross, and left some output registers 25 um from their pins.
Each queue's 65 output registers (``q_data`` and ``q_valid``) are therefore
held in a region along its pin span, 4.32 um deep at the south edge and
1 um wider than the span on either side. The queue's other registers start
in a 20 um by 30 um column above that region, which placement releases after
the scan stitch, so that they begin in span order and settle where timing
puts them. The placer reserves a region for its members alone, which is why
the regions hold registers only and are no larger than they need.

The reserved M7 tracks are one phase of every three on the 0.064 um M7
pitch. Of the 3,001 M7 tracks over the outline, 1,001 are blocked.

The power grid has M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps
with the block's supply pins on M9.

=====  ===========  ========  ===================  ==========================
layer  direction    width     pitch of one net     place
=====  ===========  ========  ===================  ==========================
M1 M2  horizontal   0.018 um  every row            cell rails
M5     vertical     0.12 um   2.688 um (42 M7      centred between the two
                              tracks)              block M7 tracks of a set
M6     horizontal   0.288 um  5.4 um               offset 0.513 um
M8     horizontal   1.0 um    5.4 um               midway between M6 straps
M9     vertical     1.6 um    10.8 um              supply pins
=====  ===========  ========  ===================  ==========================

M6 and M8 both run horizontally, and the grid generator cannot join two
parallel layers, nor place a stack whose M6 landing would meet an M6 strap.
Each M8 strap therefore lies midway between two M6 straps and joins the M5
straps it crosses through single-cut V5, V6 and V7 stacks. Each M5 strap is
centred between two of the block's own M7 tracks, so the stacks stand on
those tracks and stay clear of the reserved one. Wider M7 pads would break
the spacing to the reserved tracks. M6 joins M5 at their crossings, and the
macros' M4 supply pins join the M5 straps that cross them.

Spare cells
-----------

Spare cells let a later fix be made in the metal layers alone. They stand
in 68 groups of 20 cells on a grid of 21.6 um by 20.52 um, so no point of
the standard-cell area is farther than 15.0 um from a group (20 um is the
aim). A group is a block of 2.484 um by 1.08 um (four rows), placed and
FIXED at the floorplan before any logic is placed. Where a grid point falls
on a macro or its halo, the group moves to the nearest free rows, and four
that would then stand beside another group are dropped.

=================  =====  =============================================
cell (RVT)         count  use
=================  =====  =============================================
``TIELOx1``        1      drives every spare input of its group
``INVx1``          3
``BUFx2``          2
``NAND2x1``        3
``NOR2x1``         3
``AOI22x1``        1
``OAI22x1``        1
``XOR2x1``         1
``AO22x1``         2      2:1 select, with a spare inverter, since the
                          kit has no MUX2 cell
``SDFHx1``         2      scan flops on the ``core_clk`` chains
``ICGx1``          1      clock gate
=================  =====  =============================================

Every spare logic input is tied to the group's tie cell and every output is
left open. The spare flops and the clock gate take ``core_clk`` before the
clock tree is built, so the tree clocks them like any register and a later
change finds them on a balanced leaf. The flops take D from the tie cell and
their scan enable from ``scan_en``, and the stitch and reorder put them on
the ``core_clk`` chains, about nine to a chain, so that a flop taken into
use later is already scanned. The spares are named ``spare_gNN_MM`` (group,
cell). No spare cell is marked dont_touch, since the tree builder would then
stop on the spare flops. Instead the floorplan writes a spare map, every
later stage compares each spare's cell, place, orientation, status and tie
connections with it before it saves, and a difference stops the stage. The
tie nets alone are dont_touch, because repair otherwise gives most spare
inputs a tie cell of their own.

Metal-only changes
------------------

A metal-only change starts from the routed database of the base release,
whose DEF must be the signed-off one. Its logic is written as a module whose
ports are cut points of the base netlist: register outputs, or a net of
their buffer tree with the same sense, and the present next state of each
register that the change takes over. Synthesis maps that module onto the
spare cell types alone. Each input's cut net is the one nearest to the cells
that read it, a buffer level counting as 20 um of detour, and a register
that repair has already buffered keeps its own output free, since its other
paths then carry the new load. Each patch cell is wanted on the line from the
cut nets that feed it to the registers that it reaches, as far along as its
logic level, and takes the nearest free spare of its type. Where another
spare type gives the same function with inputs doubled or tied low (NAND2 as
OAI22 or AOI22, NOR2 as AOI22, an inverter as NAND2 or NOR2, a NAND2 and its
inverter as one AO22) and stands more than 4 um nearer, it is taken instead.
A used spare keeps its name and place, its inputs leave the tie net and its
output drives the new net. A cell that the change leaves without load keeps
its place with its inputs tied, and becomes a spare. No cell is added,
removed, moved or resized. The tie nets of the groups in use lose
dont_touch for the edits and get it back. The touched nets lose their wires
and are routed again incrementally, and the spares are compared with the
base map and the change's own file of used pins before routing.


Sizes and margins
=================

Outline
-------

The macro area is 8 x 16.72 x 21.6 = 2,889 um2 of fetch buffer plus
4 x 8.36 x 33.6 = 1,124 um2 of literal store, 4,013 um2 in all.

The plan's first estimate of 12,000 um2 of cells gave a core of about 185 um
by 154 um. The floorplan script replaces it with the synthesized netlist's
area, which at ``QUEUE_DEPTH`` 17 is 12,690 um2 of cells, with every flop
counted at the size of the scan flop that replaces it. With about 130 um2
allowed for tap cells, the core needs (12,690 + 4,013 + 130) / 0.56 =
30,059 um2. At 1.2:1, rounded to whole sites and rows, this gave 189.92 um
by 158.22 um (30,049 um2) and 55.9% utilization at the floorplan. The
netlist at RTL freeze set the frozen outline, whose core is 190.40 um by
158.76 um (30,229 um2), and that outline is the slot that the top
reserves, so releases 2.0 and 3.0 keep it.

Pins
----

=====  ===================================  ======  =====  ==============
edge   interfaces                           pins    layer  pitch length
=====  ===================================  ======  =====  ==============
north  ``ic_req_``, ``ic_fill_``            369     M5     70.8 um
south  ``q_*`` (396), ``lit0_`` and         552     M5     106.0 um
       ``lit1_`` (78 each)
east   ``redir_``                           54      M4     10.4 um
west   ``s_axi_`` (106), clocks, resets,    143     M4     27.5 um
       scan (37)
=====  ===================================  ======  =====  ==============

Pins are placed every fourth track (0.192 um), in the spans of the pin
table (Ports and Registers, section Pin table). The north spans fit in the
95.4 um between the halos of the two fetch-buffer groups, and every other
edge has more than twice the length it needs.

Timing budget
-------------

The budgets use the reviewed SDFH figures at SS: clock to output 73 ps and
setup 24 ps for LVT, 97 ps and 36 ps for RVT. Data paths carry a 5% late
derate, and the clock paths lose about 15 ps to the 5% derates on the part of
a roughly 300 ps tree that launch and capture do not share. Macro figures
include their 10% derate and are estimates. The logic and wire left on a path
is what remains of the period after uncertainty, setup, the clock derate loss
and any macro delay, divided by 1.05 for the data derate, less the launching
flop's clock to output and any hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - path
     - fixed items
     - logic and wire
   * - register to register, LVT
     - 30 + 24 + 15, clock to output 73
     - 689 ps
   * - register to register, RVT
     - 30 + 36 + 15, clock to output 97
     - 653 ps
   * - S0 select to fetch-buffer address, and literal write
     - 30 + 55 (macro setup) + 15, 73, hold buffers about 100
     - 559 ps
   * - S1 read, macro to R2 (also literal read to response)
     - 30 + 24 + 15, macro 240
     - 533 ps
   * - accept to R2 to R4 clock-gate enables
     - 30 + 50 (ICG setup) + 15, 73, gated branch about 80
     - 588 ps
   * - ``axi_clk`` to ``core_clk`` and back
     - 55 + 24 + 15, 73, one ``core_clk`` period
     - 665 ps
   * - ``axi_clk`` register to register
     - 55 + 24 + 15, 73, 1.738 ns
     - 1,493 ps

The S1 read leaves 533 ps, of which 451 ps is given to the rotate and its
wiring across the channel and the rest to the macro clock pin's skew against
R2 and the macro output slew. The macros need 55 ps of hold at every corner
(an estimate), which about four hold buffers on each input give at the fast
corner and which costs about 100 ps at the slow one. The accept is the
tightest path in the design. From R4 and the free flags it must settle the fit
of six queues and the priority, and each port's copy of it must reach the R2
clock gates of its fetch-buffer group about 120 um away, within 588 ps. The
S0 selection depends on registered state only, so neither the accept nor the
literal wait reaches the macro address pins. A trial placement at ``QUEUE_DEPTH`` 16 in which the
arbiter reselected the held wave missed by 99 ps on that path.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers. An
input path has the period less the input delay, uncertainty, setup and 15 ps
of capture-clock derate, divided by 1.05. An output path has the period less
the output delay, uncertainty and 15 ps of launch-clock derate, divided by
1.05 and less 73 ps of clock to output.

==================  ==========  ==============  ===============
interface           delay       input left      output left
==================  ==========  ==============  ===============
``ic_``             380 ps      400 ps          350 ps
``q_*``             475 ps      310 ps          259 ps
``lit*``            430 ps      352 ps          302 ps
``redir_``          520 ps      267 ps          217 ps
``s_axi_``          760 ps      842 ps          792 ps
==================  ==========  ==============  ===============

The redirect inputs therefore go straight into a register, ``redir_ready`` is
a flop, and a queue's ready input is only the select of the last 2:1
multiplexer ahead of each register that a pop changes (see Unit queues).
Every valid and ready output is its flop ANDed with the inverted
synchronized reset of its domain, so that no port completes a transfer while
the logic behind it is in reset.

Release 3.0 timing changes
--------------------------

Release 3.0 runs the function of revision 2 at 0.869 ns, 83 ps (8.7%) less
than the 0.952 ns of the earlier releases, in the outline, pins, macros and
spare grid of release 2.0. The budgets above are at 0.869 ns. The RTL
was changed for timing at these causes:

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - module
     - cause
     - change
   * - ``ifu_literal_store``
     - The free-lane count and the row group choice read the S3 wave's
       in-use bits through a 16-way select on that wave, about 280 ps of the
       27-level path into the in-use flags.
     - A registered copy of the S3 wave's in-use bits (Literal store,
       Allocation).
   * - ``ifu_unit_queue``
     - ``q_NAME_ready`` selected ahead of the accept count and reached the
       body count and read pointer through their load logic.
     - The accept count selects first, and ``q_NAME_ready`` is only the
       select of the last 2:1 multiplexer ahead of each register that a pop
       changes (Unit queues).
   * - ``ifu_steer``
     - One accept net reached both pipes, all six queues and the counters.
     - One copy of the accept for each group of registers that it enables
       (Bundle accept).
   * - ``ifu_fetch_ctrl``
     - Each wave's line request waited on the request OR over all 32 waves,
       the intake's head match on its read select, and the redirect's window
       test on a 40-bit incrementer.
     - Each wave forms its own request from its one-hot grant, the head
       match compares both intake entries, and the window test compares
       each bit against its carry.
   * - ``ifu_fetch_ctrl``
     - The redirect's window test read the wave's ``top`` and slot bits
       through a 32-way select, and the fill check decoded the tag's wave
       into about 1,800 select inputs.
     - ``top`` and the target slot's present or pending bit are registered
       as the redirect leaves the intake, a cycle ahead, and the fill input
       register holds a one-hot copy of the tag's wave.
   * - ``ifu_issue_arb``
     - The pick read each wave's credit through a 4-bit OR on its way to the
       macro address pins.
     - A flop per wave holds whether the credit is nonzero, loaded with the
       credit.

Every cycle stated in Ports and Registers is unchanged, so the revision 2
testbench passes unmodified. The RTL is frozen again for release 3.0 at
commit 80f9691, whose last change keeps the in-use copy known in a
four-state simulation and changes no function. The utilization and instance counts given in this
specification for release 2.0 are that release's figures. Those of release
3.0 are in the run records, section Release 3.0.

Release 3.1 power changes
-------------------------

Release 3.1 keeps every register of revision 2 and every cycle of Ports and
Registers, and changes only how registers and memories are clocked. Release
3.0's power table (run records, Release 3.1) put 69.3 of its 110.3 mW in the
macros, of which 49.5 mW was the 16 memory clock pins toggling in every
cycle, and 10.2 mW of the rest in 7,364 registers that load under an
enable and held their value through a multiplexer on a free clock. The
memory clock gates (section Memory clocks) stop the clock pins of every
memory that is not read or written in a cycle. The register clock gates
(section Clock gates) stop the clocks of the enable-loaded groups of fetch
control, the literal store, the CSR, the refusal counters and decode, and
remove the hold multiplexer wherever the gate's enable is the registers' own
load condition. The one change seen at a port is that ``ic_req_addr`` and
``ic_req_tag`` hold the last request while ``ic_req_valid`` is 0, a case
that Ports and Registers does not specify.

The RTL is frozen again for release 3.1 at commit 2e0e859, which joins the
memory clock gates and the register clock gates. The revision 2 testbench
passes unmodified on it, and the RTL assertions check that every memory
gate is open whenever its memory's enable is asserted.

Release 3.2 line-request order
------------------------------

Release 3.2 changes only the choice of line requests in fetch control. The
grant stays on a wave that still wants a line while the skid entry is full,
and the next grant is searched after the grant when it issues and after the
last issued wave otherwise (section Line requests). The RTL is frozen for
release 3.2 at commit bd7020e.

IR drop
-------

The block is one level, so it takes the whole limit of 3% on VDD and on VSS.
Sign-off computes the drop at the typical corner (0.7 V), where 3% is 21 mV.
The grid is planned for 60 mW, an estimate until the workload's power is
measured, of which 18 mW is the 12 macros at 1.5 mW each, so each net
carries about 86 mA over 30,000 um2 (about 2.9 uA/um2).

===========================================  ===========
part of the grid                             allotment
===========================================  ===========
M9 pins and M8 straps                        4 mV
V7, V6 and V5 stacks from M8 to M5           4 mV
M5 and M6 straps                             5 mV
M5 to M2 stacks, M2 and M1 rails             5 mV
margin                                       3 mV
===========================================  ===========

Each net has 29 M8 straps and 70 M5 straps, and a single-cut stack at each
crossing of the same net, about 2,000 stacks per net. The stacks are the
largest share of the drop near the macros, whose supply pins reach M8 only
through the stacks on the M5 straps that cross them. The first grid had half
these straps in both layers and the whole sign-off run read 3.67% on VDD and
3.54% on VSS, worst at the east literal store; the grid in the table read
1.63% (11.4 mV) at 99 mW of workload power (65 mW of it in the macros, as
their Liberty and the 1.5 mW allowance give it). Both figures rest on macro
power that is an estimate. Run records, section IR drop, gives the runs.

Flops and instances
-------------------

The estimate at ``QUEUE_DEPTH`` 17:

==========================================================  ========
register group                                              flops
==========================================================  ========
queue entries (6 x 17 x 64) and queue control               6,720
per-wave fetch state (32 x 119)                             3,810
pending redirects (32 x 48)                                 1,540
decode R3, R4, allocation and literal write, both ports     1,570
literal in-use bits and read ports, both ports              1,260
write-port registers R5 and priority                        780
fetch buffer R1 and R2, both ports                          730
fill input and write stage, request register                650
control registers, both sides                               840
redirect intake, arbiter credits and pointers               300
total                                                       about 18,200
==========================================================  ========

The per-wave state is the PC (45), state (2), top (43), window valid (1),
present, pending and error bits (24), epoch (3) and wait-next (1). The
queue entries are the largest group and grow by 384 flops and about 1,000
cells for each step of ``QUEUE_DEPTH``, so it is the parameter that sets the
size.

The first synthesis at the planned depth of 24 gave 82,716 cells (21,427
registers), against an estimate of 72,000, mainly because fetch control
alone is about 31,000 cells. Synthesis and placement at several depths then
set ``QUEUE_DEPTH`` to the value nearest 85,000 placed instances. The run
records (Setting QUEUE_DEPTH) hold the survey.

==============  ==================  ==========  ==================
QUEUE_DEPTH     synthesized cells   registers   placed instances
==============  ==================  ==========  ==================
16              75,344              18,355      83,132
17              75,214              18,739      84,316
18              77,507              19,123      86,597
24              82,716              21,427      92,922
==============  ==================  ==========  ==================

Depth 17 is 684 instances below 85,000 and depth 18 is 1,597 above it. At
depth 17 the placed design has 84,316 instances (61,795 RVT, 22,521 LVT,
taps counted apart) and 3,438 tap cells, and its flops take about 6,800 um2
as SDFHx1. The clock tree and hold repair have not been run and will add
instances.

Revision 1 adds the refusal counters (130 registers), and release 2.0 adds
the spare cells. Its floorplan holds 75,233 cells and 1,360 spares, 56.3%
utilized with the spares and 55.7% without, against the 56% start. As
placed, it has 84,920 cells and 12 macros, of which 1,360 (1.6%) are spares,
so 83,560 without them. The plan allowed for about 86,700 placed instances
and a start near 57% with the spares.

Vt mix
------

LVT is used where slack needs it and RVT everywhere else. The queue entries
and their input selection, the pending redirects, the per-wave state, the
control registers and the hold buffers need no LVT, and they alone are about
40% of the instances, against the floor of 30% RVT (clock and hold buffers
included, tap and filler cells counted apart). No SLVT cell is used anywhere.
The placed design of the depth survey at ``QUEUE_DEPTH`` 17 is 73.3% RVT,
before the clock tree and hold repair.
