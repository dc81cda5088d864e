Copy rate: load picks and overdue neighbors in place of fixed turns (taken)
==========================================================================

The allocator of ad09951 met 99 % on the rotations of its own record but
left three faults. With every port loaded by four copies a lookup, a
1,000-cycle window could hold fewer than 4,000 copies, and rotations taken
in their exact order still missed 99 % at N = 5 and on a map shifted by one
port at N = 4. Two ECO bench tests, written apart from the RTL, show them:
``+test=four_copies`` judges every 1,000-cycle window against 4,000 copies
while every port is ready with copies pending in two slices or more, and
``+test=exact_rotation`` offers a fixed rotation with the lanes in step, on
the default map at N = 5 and on the shifted map at N = 3 and 4.

.. list-table:: Runs failed on the allocator of ad09951, seeds 1 to 200
   :header-rows: 1

   * - test
     - N = 3
     - N = 4
     - N = 5
   * - ``four_copies`` (worst window 3,994 to 3,999)
     - 14
     - 133
     - 112
   * - ``exact_rotation`` (worst port 0.981 to 0.990)
     - 0
     - 28
     - 109

Cause
-----

With four copies a lookup for every port, port 2 at N = 5 had queues of
three copies or more in three slices. One of them held six copies for 20
cycles while the port's urgent picks went to the others, because an urgent
pick ranked a full queue no higher than one of three. The full queue
stopped its slice's intake, the receive buffer filled and the broadcast
stopped for every slice, until a port ran dry.

In exact order a slice that every lookup asks for two copies must return
two in every cycle, and every port must take one. On the allocator of
ad09951 such a slice lost lanes whenever a port with a copy there went
elsewhere. Most of those departures were round-robin requests in the port's
fixed turn, which came every four cycles and which the deferral could hold
back only four times, and urgent picks that started at an urgent queue in a
slice with lanes to spare.

We first kept the turns and let the urgent start go to the port's heaviest
slice (the one that held the most copies at the last edge), with every
pending neighbor pulling its port. That mended ``four_copies`` and the
drawn rotations, but the shifted-map rotation at N = 4 still missed on 5 of
64 seeds. A trace of seed 22 in its worst window had slice 0 lose a lane in
17 cycles. In 18 of the 23 cases in which a port with a copy there asked
another slice, the port was making the round-robin request of its turn.

Change
------

All in ``bre_xbar``; the slices and intake are unchanged.

- A load pick starts at a neighbor whose count is five or more, else in
  the port's heaviest slice (ties to the lower slice), at the first neighbor
  at or after the pointer.
- A pending neighbor that waits eight cycles without a grant is overdue. A
  port with an overdue neighbor makes a round-robin request from its first
  overdue neighbor at or after its pointer; so does a port whose refusal
  flag is set. Every other request is a load request.
- The fixed turns, the due and deferral counts, the full-slice history, the
  pulls and the leaving-slice start are gone.
- The bound is derived again from the waits: R = 8k + 5 and B = 336k + 234,
  1,578 cycles at N = 4 (plan, Port allocation).

Variants
--------

Each variant changed only ``bre_xbar`` and ran on a scratch copy of the ECO
bench with the new tests (seeds 1 to 16 unless stated), then the ECO and
sign-off bench lists at N = 3, 4 and 5. The scratch copy is not in the tree.

.. list-table::
   :header-rows: 1

   * - variant
     - ``four_copies`` failed, N = 4 and 5
     - ``exact_rotation`` failed, N = 4 (seeds 1 to 64) and N = 5
     - ``step_rotations`` at N = 5, draws missed of 720
     - bench lists
   * - ad09951
     - 11, 5
     - 7, 9
     - 5
     - not run
   * - queue of five first, full slices first and pulling
     - not run
     - not run
     - 3
     - not run
   * - leaving slices first, then the heaviest slice
     - not run
     - not run
     - 3
     - not run
   * - queue of five first, then the heaviest slice, every pending
       neighbor pulls, turns kept
     - 0, 0
     - 5, 0
     - 0
     - all pass at each N
   * - the same, urgent queues first within the slice
     - not run
     - 1 (seeds 1 to 16), 1
     - not run
     - all pass at N = 4 and 5
   * - the same with the weight counting queues with copies before copies
     - 0, 0 (seeds 1 to 28)
     - 3, 0 (seeds 1 to 28)
     - 2 seeds of 14 fail
     - not run
   * - taken: overdue neighbors in place of the turns, eight cycles
     - 0, 0
     - 0, 0
     - 0
     - all pass at each N
   * - the same with sixteen cycles
     - 0, 0
     - 0, 0
     - 0
     - all pass at each N

On the taken variant, and on the one with sixteen cycles, ``four_copies``
and ``exact_rotation`` fail on none of seeds 1 to 200 at N = 3, 4 and 5,
and ``step_rotations``, ``doubled_rotations`` and ``random_rotations`` miss
no draw of seeds 201 to 224 at any N (1,440 draws each; worst port 0.992 at
N = 5). The fairness test's longest probe wait is 31 cycles with eight and
40 with sixteen. We took eight for the smaller bound.

Layout
------

``make layout-top`` on the main build with the released floorplan and the
frozen slices, then the sign-off command with ``--only parasitics,slack``.
Synthesis gives 27,253 cells for the top (27,228 at ad09951).

.. list-table:: Worst setup slack at SS, ps (hold in the last column)
   :header-rows: 1

   * - commit
     - placement, allocator
     - global route, repaired
     - routed ECO stage
     - sign-off
     - sign-off hold
   * - 56181f9, setup margin 15 ps
     - +54.4
     - +26.1
     - +15.9
     - -11.3
     - +10.7
   * - 90c616c, setup margin 35 ps
     - +54.4
     - +26.1 (allocator +52.0)
     - +26.4
     - +9.6
     - +11.1

The path that missed ran from ``u_slice0/req_count[0]`` into
``grant_q[29]``. Sign-off read it 27 ps slower than the routed ECO stage,
22 ps of it on the wire from the slice's pin buffer across the strip and
13 ps on the slice's clock pin, whose two delay cells the stage times
without parasitics. The setup margin of both repairs went from 15 to 35 ps.
With the ECO'd slice the top reads +8.7 ps, hold +11.1 ps. Global routing
had no overflow. ``top-routed-load-picks.png`` shows the routed top of
90c616c on the main build.

Results
-------

On 56181f9 and the main build, at N = 3, 4 and 5:

- ``make bench``: 12 of 12 runs pass at each N.
- ``make bench-eco-all``: 51, 52 and 51 runs, all passing, with the new
  tests' seeds that fail on ad09951.
- ``make check-invariants-bad`` (30 cases), ``make check-slice-share-bad``
  and ``make prove-return-valid`` pass, with the allocator's test patches
  moved to the new lines.

Not run on this RTL: a mutation run beyond the sign-off's own and a probe
with a map that gives one port more than N neighbors under load. The
``workload`` test with seed 21 at N = 4, which no list runs, reads 1,996
lookups in 1,000 cycles against 2,000, on ad09951 and on this RTL alike.
