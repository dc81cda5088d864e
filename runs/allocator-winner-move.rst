Allocator: a winner moved on for a port refused at its only slice (trial, not taken)
====================================================================================

With the second chance, a port refused at its slice is still granted in
another slice where it has a candidate. A port whose copies all lie in the
refusing slice idles, even when a port accepted there has a candidate in
another slice. We saw this under a fixed rotation of targets that loads
every port evenly and asks no slice for more than two copies a lookup:

- N = 4, default map, every port ready in every cycle, both lanes valid in
  every cycle
- masks for sets 62 and 63, each neighbor's mask a disjoint block
- disable bits 0x0, 0x5, 0xa and 0x7 in slices 0 to 3
- descriptors hitting, in turn, neighbors {8, 1, 10, 7}, {0, 5, 2, 15},
  {8, 1, 10, 3}, {0, 5, 2, 7} and {8, 1, 10, 15}, so that each lookup
  brings every port one copy and slice 0 gets 1.6 copies a lookup

These runs used a copy of the ECO bench outside the repository, with a test
that writes the disable bits, fills the engine for 200 cycles and measures
12,000 cycles with the bench's own rate windows. With each descriptor
taking the next entry of the rotation in the order in which the
descriptors are made, the worst port took 936 of the 1,000 cycles offered
to it (port 2) and the engine 3,746 of 4,000 on every seed from 1 to 8.
With the entry chosen by the cycle in which the descriptor is made, the
worst port took 948 or 949. With each lane taking the entries in turn on
its own, every port took all of its cycles. A checker bound into
``bre_xbar`` compared each cycle's grants with the largest assignment of
the ports that had a credit to the slices that held a copy for them in
their queues. It found 1,125 cycles of the 12,000 one grant short.
Ports 1, 2 and 3 went without a grant while holding a queued copy in 750,
375 and 375 cycles, and ports 0, 2 and 3 had nothing in their queues in
750, 375 and 375 cycles.

Change
------

When a port is refused at slice s and has no candidate in another slice,
a port accepted at s that has one moves on to its next slice with a
candidate, exactly as a retry would, and the refused port takes its lane
at s in the same cycle. With one port left stuck the lane 1 winner moves
first, and with two stuck both winners move if they can. The moved port
keeps its port pointer on the pick it gave up, as a retried port does, and
the slice pointer moves as it would have without the move. No port,
register or interface changes. The diff is
``allocator-winner-move.patch`` (``bre_xbar`` only, 106 lines in and 14
out).

The target slice always has a lane free. A refusal at s means that three
or four ports picked s, so every other slice holds at most one request,
and none when all four picked s. With the move, an idle port with a
credit and a queued copy is left only where both lanes of its slice went
to ports with no other slice, and the grants of every cycle form a
largest assignment. The checker found no cycle short of it in the runs
it watched at N = 4 (94,500 cycles of disable patterns, the rotation above
and ``loaded_rate`` seed 21).

In every case a move serves the same set of ports as the first variant
of the allocator's record of variants (V1), in which ports with no other
candidate come first in the slice's order and the displaced winner takes
its retry. Only the lanes and the slice pointer differ. We built that form
too, with the slice pointer taken from the order without the preference.
Its rate figures equaled those of the move in all 384 rotation runs by
descriptor and by lane and in every run of ``make bench-eco-all`` at
N = 3, 4 and 5, and ``make bench`` failed the same runs.

Rates
-----

The random rotations are 64 per N (N = 3, 4 and 5), each with random
disable bits, 2 to 8 entries and one copy a lookup for every port that
keeps an enabled neighbor, at most two in any slice. 24 of the 64 ask
their busiest slice for at least 1.5 copies a lookup. Each ran three
times, with the entries taken by descriptor, by lane and by cycle. The
pattern lists run every pattern that the rate runs of both RTLs drew at
that N, one after another in one run, through the bench's own pattern
measurement.

.. list-table:: Worst port and engine share over 1,000-cycle windows
   :header-rows: 1

   * - run
     - second chance
     - with the move
   * - rotation above, seeds 1 to 8, by descriptor
     - 0.936, engine 0.9365
     - 1.000, engine 1.000
   * - rotation above, seeds 1 to 8, by cycle
     - 0.948 to 0.949, engine 0.950 to 0.9505
     - 0.998 to 0.999, engine 0.999
   * - random rotations, N = 3, runs below 99 % of 192
     - 41, worst 0.888
     - 0, worst 0.999
   * - random rotations, N = 4
     - 63, worst 0.888
     - 2, worst 0.888
   * - random rotations, N = 5
     - 60, worst 0.800
     - 5, worst 0.908
   * - pattern lists, N = 3, 4 and 5, patterns below 99 %
     - 11 of 62, 14 of 63, 13 of 63
     - 1, 1, 6
   * - ``make bench-eco-all N=3``
     - 2 fail (seed 7 at 0.903, seed 33 at 0.916)
     - 20 of 20 pass (seed 7 at 0.990)
   * - ``make bench-eco-all N=4``
     - 3 fail (seed 7 at 0.931, seed 32 at 0.903, seed 34 at 0.979)
     - 2 fail (seed 7 at 0.938, ``loaded_rate`` seed 21 at 0.989)
   * - ``make bench-eco-all N=5``
     - 3 fail (seed 7 at 0.955, seed 32 at 0.983, seed 33 at 0.856)
     - 3 fail (seed 7 at 0.927, seed 33 at 0.874, ``loaded_rate`` seed 21
       at 0.989)
   * - ``make bench``, N = 3, 4 and 5
     - 12 of 12 at each N
     - 12, 11 and 11 (``loaded_rate`` seed 21 at 0.989 at N = 4 and 5)

The seed 7 run of the ECO bench draws its patterns after ``disable_reset``,
whose draws follow the engine, so the two RTLs measure different patterns
there. The pattern lists compare them on the same ones.

The move closes every pattern miss at N = 3 and most at N = 4, but it
breaks ``loaded_rate`` seed 21 at N = 4 and 5, which passes today (0.996
and 0.993 in the ECO bench). In that run and in the pattern misses at
N = 4, the allocator granted a largest assignment in every cycle. The
lost cycles are those in which the bench counts a copy as pending while
it has not reached its neighbor queue, which we read as the slice's room
rule holding the copy in its receive FIFO.
One random rotation at N = 4 fell from 0.922 to 0.888 in this way. Serving
the largest assignment now changes which queues fill, and the room rule in
the frozen slice decides the rest.

Timing at synthesis
-------------------

``make synth-top THREADS=4`` on each RTL, with the slice as a black box.
Synthesis moves its guess of the slice outputs' arrival earlier where the
count path would otherwise set the worst slack, so the count path is
compared by that arrival and by its length.

.. list-table::
   :header-rows: 1

   * - figure
     - second chance
     - with the move
     - slice order form
   * - worst path, ideal clocks (all in ``u_xbar``)
     - +0.45 ps, 20 cells
     - -23.6 ps, 25 cells, TNS -478 ps
     - +13.4 ps, 21 cells
   * - arrival of ``req_count`` that synthesis assumed
     - 147.3 ps
     - 36.8 ps
     - 133.0 ps
   * - count path, from ``req_count`` to the register
     - 678.3 ps
     - 788.9 ps
     - 691.2 ps
   * - cells of the top
     - 25,413
     - 25,678
     - 25,604

The worst paths of the move start at ``has_credit_q`` and end at
``grant_out_q`` and ``credit_q``, where the move's choice comes after the
refusal. The slice order form puts the preference before the slice
step and adds about 13 ps to the count path. The top had about +8 ps of
setup after layout with the second chance alone, so the move does not
fit, and the slice order form may not.

Not run
-------

- Placement, routing and sign-off timing of either form.
- ``make prove-granted-term`` fails at step 5 on both forms, on the
  proof's own invariants for a retried port. With the move, a granted
  neighbor at or after a port's pointer need not be a retried one. In the
  slice order form, a displaced winner can have two ports ahead of it at
  its pick. Those invariants describe the retry alone and would need the
  new case, and we did not find out whether the mutant's grants then
  differ. ``make prove-return-valid`` passes with the move.
- Equivalence, mutants, coverage and gate-level runs.

Result
------

The move makes the allocator grant a largest assignment of the queued
copies in every cycle, and the rotation above passes at 1.000. It is not
taken: ``loaded_rate`` seed 21 fails at N = 4 and 5, the sign-off pattern
run still fails at N = 4 and 5, and the allocator's path at synthesis
grows by about 24 ps. What is left lies in the frozen slice's room rule.
