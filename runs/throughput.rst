==============================
Sustained rate on mixed traffic
==============================

The first whole sign-off measured 5,999 slots per 1,000 cycles on the
balanced mix, where every bundle names four of the six queues, against the
specification's six slots per clock. The figure had been moved to a mix whose
ports name disjoint queues. It now comes from the mixed workload again
(Verification, workload run), over a 10,000-cycle window, and this record
gives the cause and the fix.

Trace
=====

The trace below comes from the balanced mix of the bench at commit 6ae2f00,
with a monitor of the accept's signals added to a copy of the bench for this
run only. Each line gives the cycle, each port's demand (two bits a queue,
valu0 in the low bits: ``055`` names valu0, valu1, sfu and tex, ``505``
valu0, valu1, salu and exp, ``550`` sfu, tex, salu and exp), whether the port
was refused, the priority port, ``free2``, the occupancy of valu0, valu1,
sfu, tex, salu and exp, and the head valid bits (exp first)::

   1036 p0 d550 st0 | p1 d505 st1 | pr0 | f2 001111 | occ 12 12  5  5 16 16 | qv 111111
   1037 p0 d550 st1 | p1 d505 st0 | pr1 | f2 001111 | occ 11 11  5  5 16 16 | qv 111111
   1040 p0 d550 st0 | p1 d505 st1 | pr0 | f2 001111 | occ  9  9  4  4 16 16 | qv 111111
   1049 p0 d550 st0 | p1 d550 st1 | pr0 | f2 001111 | occ  7  7  7  7 16 16 | qv 111111
   1054 p0 d550 st1 | p1 d550 st0 | pr1 | f2 001111 | occ  4  4  9  9 16 16 | qv 111111
   1056 p0 d055 st0 | p1 d550 st0 | pr1 | f2 001111 | occ  2  2  9  9 16 16 | qv 111111
   1057 p0 d055 st0 | p1 d055 st0 | pr1 | f2 001111 | occ  2  2 10 10 16 16 | qv 111100

salu and exp sat at 16 of their threshold of 17 with ``free2`` low, although
each popped an entry every cycle: the pop reached the occupancy only a cycle
after it happened, so a queue at 16 that was popping never showed room for
two. Both ports' heads
named salu and exp in most cycles, so the accept took one bundle a cycle
and refused the other port, which kept priority and took the next cycle.
The valu0, valu1, sfu and tex bundles waited behind the refused ones, the
valu queues drained from 16 to 2 in 40 cycles, and in cycle 1057 both ran
empty. Over the window the refusals were exactly every other cycle (5,000 in
10,000 cycles, 15,000 bundles accepted), so the two ports run at the drain
rate and any loss of room at a full queue shows up as a lost slot.

Change
======

A pop now counts in the cycle in which it happens (commit a095e1f). The
occupancy and both flags are computed from registers with and without the
pop, ``q_NAME_valid && q_NAME_ready`` selects between them, and the late
accept count selects last, so ``q_NAME_ready`` meets only two multiplexers
before the flag registers. The accept rule, the priority and the reservation
are unchanged.

The first form of the change put the subtraction of the pop behind
``q_sfu_ready``, and placement ended at -64.3 ps on that port's path into
the STATUS flag. With the counts computed ahead, resynthesis moved two deep
paths of fetch control: the fill check's window test (a 43-bit subtraction
behind the 32-way wave select, -90.3 ps at placement, with no repair taken)
and the same test on a redirect's target (-81.8 ps before repair). Both now
compare the upper 40 bits with top's or with top's less one, chosen by the
three slot bits (commit ec7a9db). A solver proved the new test equal to the
old ``top - line < 8`` for every 43-bit value, and the bench's fill and
redirect runs pass.

Results
=======

.. list-table::
   :header-rows: 1

   * - run
     - before (6ae2f00)
     - after (ec7a9db and 4ac1de1)
   * - ``FIGURE slots_per_kcycle``, mixed workload, 10,000 cycles
     - 5999.8 (valu0 and valu1 starved in one cycle)
     - 6000.0 (no starved cycle)
   * - balanced mix over 100,000 cycles, monitor copy of the bench
     - 599,998 slots
     - 600,000 slots
   * - placed setup at SS, repair's final slack
     - +20.7 ps
     - +17.9 ps
   * - synthesized cells
     - 76,362
     - 75,299

The mixed-workload figures are from ``signoff run --only design,bench``
on each RTL with the bench of commit 4ac1de1. The placement figures are from
``make place`` at 6 threads.

What it does not fix
====================

The accept still takes each port's bundle whole or not at all, and a refused
bundle holds its port. The same monitor copy of the bench ran a mix in which
each wave's six bundles leave out the queue pairs of a random six-cycle, so
every queue still gets a sixth of the slots but the queue sets differ from
wave to wave. Over 100,000 cycles and six seeds it lost 13 to 57 slots
before the change and 4 to 10 after it. Each loss came when one queue sat
at its threshold and both ports' heads named it, so the other queues were
fed at the rate of the bundles that did not name it. A second hunger-aware
priority (the port whose bundle feeds a nearly empty queue goes first) was
tried in the same copy and changed nothing, since the blocked bundles are
the ones that would feed those queues. Only a second candidate per port or
a replay of refused bundles would remove this blocking, and the
specification keeps the single-bundle accept (review table R24, R27).
