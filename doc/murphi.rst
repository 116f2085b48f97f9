Model checking of the fetch control
===================================

The line request, fill and redirect protocol of the fetch control, and the
fetch control pipeline that reads its state at S0 and writes it back at S2,
are checked with two Murphi models in ``model/``. Both are compiled with rumur
and checked exhaustively at a reduced size. ``make model`` runs them outside CI
(the target is in ``model/model.mk``). It fails when a model reports an error,
when a run takes more than 300 s, and when one of the rule variants listed
below does not fail on its own property, so that every property is seen to
fail once.

Models
------

.. list-table::
   :header-rows: 1

   * - model
     - holds
     - size
     - states
     - run time
   * - ``fetch_protocol.m``
     - one wave's window (present, pending and error bits, line held and its
       program image per slot), epoch, pending-redirect register, redirect
       intake, ic_req register, an instruction cache that keeps two fills and
       returns them in any order and at any time, core reset, program image
       changes, fill errors, branch parking
     - 1 wave, 4 slots, 2 words a line, 6 lines, prefetch 2 lines ahead,
       4 epochs, 1 intake entry, at most 1 bundle in S1 to S4; at most
       2 launches, 1 core reset, 1 image change and 1 fill error
     - 5,189,616
     - 75 s
   * - ``fetch_pipeline.m``
     - one port cycle by cycle: S0 selection with the hold reselection, R1 with
       the presence copies and the words read, R2, the S2 check and
       write-back, R3, R4, the in-flight tracking, the accept stall and the
       literal wait, the fill input register, the check in f+1, the write in
       f+2 with priority over the S0 read, line requests and redirect
       application
     - 2 waves, 2 slots, 2 words a line, 4 lines, prefetch 1 line ahead,
       2 epochs, 1 fill outstanding, both waves launched at PC 0 at the
       start, at most 1 further launch
     - 1,749,010
     - 139 s

Run times are wall-clock times with four threads (rumur ``--threads 4``, C
compiled with ``-O2 -mcx16``) and include the liveness phase.

The program is fixed. In the protocol model the bundles at word addresses 1, 7
and 9 straddle two lines, and 4, 9 and 11 are branches. Launch and taken
targets are 0 and 4. In the pipeline model 1 and 5 straddle, 4 and 7 are
branches, and the targets are 0 (launch, taken) and 5 (taken). The scalar unit
sends a taken or not-taken redirect only for the branch or fault that parked
the current path, and launches and stops at any time.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - model
     - check
   * - ownership
     - protocol
     - A slot has at most one live request (in ic_req or at the cache). A live
       request's slot is pending, its line is in range and its epoch is the
       wave's. A present slot holds a line in range with the slot's index.
   * - data
     - both
     - A bundle that issues without a fault holds the words of its own lines
       (and, in the protocol model, of the current program image), checked on
       the words read at S1 and carried to S2.
   * - order
     - both
     - Bundles of a wave reach R5 in program order, none is lost or delivered
       twice across holds, and the first after a redirect is at its target.
   * - unexpected message
     - protocol
     - A fill whose request is still live must be written. A stale fill may be
       dropped, and may be written only when its data is that of the current
       image.
   * - deadlock
     - both
     - A running wave without a pending redirect always has a way to get its
       lines (present, pending with a live request, or the next request).
       From every state, fills, intake and pending redirects can drain (and in
       the pipeline model R1 to R4 can empty). No state is stuck.

Rule decisions
--------------

The specification must state each of the following. Rules 1 to 4 change or
complete the working rules, and a model with the rule turned off fails with
the counterexample given under Counterexamples.

1. A window clear (launch, taken outside the window, core reset) clears the
   present, pending and error bits of all eight slots, not only the window
   valid bit. Constant ``CLEAR_SLOTS``.
2. A taken redirect keeps the window only when the line of its target is in
   the range top-7 to top and its slot is present or pending. A line in range
   that was never requested (below the line of the last launch) clears the
   window. Constant ``KEEP_NEEDS_SLOT``.
3. The program image at an address may change only while no line request is
   outstanding at the instruction cache, which the loader ensures by
   draining or invalidating the cache. The epoch alone cannot keep an old
   image out, because core reset returns epochs to 0 and a 3-bit epoch wraps
   after eight window clears. Constant ``DRAINED_CHANGE``.
4. The fill write at the end of f+2 takes place only when, after every other
   update at that edge, the slot is still pending for the fill's line with the
   fill's epoch. A window clear or a new request for that slot at the end of
   f+1 or f+2 cancels the write. A fill that the check in f+1 refuses counts
   in DROPPED; one whose slot is taken at the write edge is not counted.
   Constant ``RECHECK_WRITE`` in the pipeline model.
5. After a bundle that ends on the last word of line top, the PC's line is
   top+1. This is not a window clear: the wave requests top+1 at once
   (top < line + 2) and is selectable when it arrives.
6. Wait-next is cleared by a launch, by any taken redirect and by an advance.
7. A taken redirect to a wave whose window is invalid increments the epoch.
   Either choice is safe; this one keeps the rule "epoch += 1 on every
   clear" without an exception.
8. After a core reset or an epoch wrap, a fill requested earlier can match a
   new request for the same line (same tag and address). It is written, the
   new request's own fill is then dropped and counted in DROPPED. Under rule 3
   the data is the same.
9. The scalar unit sends taken or not taken only for the branch or fault that
   parked the wave's current path, and never after it has sent a launch or
   stop for that wave. Redirects of one wave are applied in arrival order, so
   an outcome queued behind a launch would be applied to the new path.
10. A fill error stays in its slot until the window is cleared or the slot is
    requested again. A not-taken redirect to a wave parked by a fault, or a
    taken redirect to a line still in the window, reissues the bundle and
    faults again. Only a launch or a taken redirect outside the window fetches
    the line again.
11. A bundle held in R1 whose wave gets a pending redirect is not selected
    again. It has not written back, so the wave's PC is unchanged and the
    redirect applies once R2 to R4 hold nothing of that wave.

Counterexamples
---------------

Each counterexample is given at full size (eight slots, four words a line,
3-bit epoch) as a directed test. PCs are word addresses, lines are
``pc[44:2]``. Every test checks each delivered slot against the reference
model and reads DROPPED at the end.

Stale slot after a window clear (rule 1)
  Launch wave 0 at 0x1000 (line 0x400, slot 0) and let line 0x400 fill. The
  bundle at 0x1000 is a branch. Send taken to 0x2030 (line 0x80C, slot 4),
  which clears the window, and let the wave run up to a branch in line 0x80C.
  Send taken to 0x2020 (line 0x808, slot 0). Lines 0x400 and 0x808 must hold
  different bundles. Expected: a line request for 0x808 after the second
  taken, and the bundle at 0x2020 delivered with line 0x808's words. With the
  valid bit cleared alone, slot 0 still looks present and line 0x400's words
  are delivered as the bundle at 0x2020.

Backward branch below the launch line (rule 2)
  Launch wave 0 at 0x1000 (line 0x400). The bundle at 0x1000 is a branch.
  After it parks, and after lines 0x401 and 0x402 have been requested, send
  taken to 0x0FFC (line 0x3FF, inside top-7 to top but never requested).
  Expected: the window is cleared, the epoch advances, line 0x3FF is
  requested and the bundle at 0x0FFC is delivered. With the range test alone
  the window is kept, no request is made and the wave never issues again.

Old image through a reused tag (rule 3)
  Launch wave 0 at 0x1000 (epoch 1) and hold ic_fill for the line request
  of 0x400 (tag epoch 1, wave 0, slot 0). Assert core reset and release it.
  Launch wave 0 at 0x1000 again (epoch 1 again). Return the first request's
  fill, then the second. Expected under rule 3 (image unchanged): the first
  fill is written, the bundle is delivered with the right words, the second
  fill is dropped and DROPPED reads 1. The test must not change the image
  between the launches, because the design then delivers the old image's
  bundle; the same holds after eight window clears with a fill outstanding.

Fill write racing a clear or a request in f+1 and f+2 (rule 4)
  Launch wave 0 at 0x1018 (line 0x406) and let the wave request lines 0x407
  and 0x408 (slot 0). Hold the fill of 0x408. Park the wave on a branch so
  that it has no bundle in R1 to R4, and send launch to 0x1000 (line 0x400,
  slot 0). Return the fill of 0x408 so that its handshake cycle f is the
  cycle before the launch is applied (the launch is applied at the end of
  f+1 and the request for 0x400 enters ic_req at the end of f+2). Sweep the
  fill handshake from three cycles before to three cycles after that point.
  Expected: the fill of 0x408 is dropped and counted, and the bundle at 0x1000
  is delivered with line 0x400's words. With the check of f+1 alone, slot 0
  is marked present with line 0x408's words and they are delivered as the
  bundle at 0x1000.
  A second form of the race follows from the same rule, although the model
  run did not reach it. It needs no redirect: line X = top-7 is still pending
  (a branch skipped it) when the request for top+1 takes its slot in f+1. The
  test requests 0x408, branches over it from 0x101C to 0x1024, runs to line
  0x40E with the fill of 0x408 held, and returns that fill in the cycle in
  which the request for 0x410 is made. Expected: the fill is dropped and
  0x410's words are delivered at 0x1040.

Redirect outcome behind a launch (rule 9)
  This came from the model's environment, not from the design. Send launch
  for wave 0 while its previous path is running, then a taken redirect for a
  branch of the previous path. The taken redirect is applied after the launch
  and moves the new path. The testbench's scalar-unit model must not do this,
  and the specification states it as a requirement on the scalar unit.

What the models leave out
-------------------------

The protocol model has one wave, so the wave field of the tag, the round robin
among waves for ic_req and the blocking of other waves' redirects behind a
second redirect at the intake head are not covered. S0 to S2 are one step,
so pipeline timing, holds and drops are left to the pipeline model.

The pipeline model has no core reset, no fill errors, no program image change,
one outstanding fill (reordering is in the protocol model), one port and no
credits (the S0 pick is free among selectable waves). Literal allocation and
the queues are free inputs: the literal wait of R3 and the accept of R4 may
take either value in any cycle. The redirect intake is left out, so a
redirect goes straight into the pending-register of its wave.

Both models use a window of fewer than eight slots, fewer than four words a
line and a smaller epoch. Larger runs exceeded the 300 s limit: the protocol
model with two waves passed 20 million states without finishing, and the
pipeline model with two fills outstanding has about 44 million states. The properties do not depend on the
number of slots beyond the eviction of the oldest line, which both sizes
reach.
