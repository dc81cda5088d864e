Copy rate in exact order: leaving ports filled, urgent queues first, full slices keep due ports (taken)
=====================================================================================================

The copy-rate mend of 5cb07cf met 99 % on every rotation that the benches
offered, but the benches topped both lanes up from one queue of patterns, so
the engine could take a rotation slightly out of order. Offered in exactly
its order (both lanes raise a descriptor for the same pattern, and the next
pair comes once both were taken), a rotation that asks one slice for two
copies in every lookup still missed. The test that shows it,
``+test=step_rotation``, was written from the interface apart from the RTL
and fails on the allocator of 5cb07cf:

.. list-table:: ``step_rotation`` alone, seeds 21 to 36, allocator of 5cb07cf
   :header-rows: 1

   * - N
     - runs failed
     - worst port
     - engine
   * - 3
     - 0 of 16
     - 1.000
     - 1.000
   * - 4
     - 16 of 16
     - 0.976 to 0.982
     - 0.977 to 0.983
   * - 5
     - 16 of 16
     - 0.970 to 0.986
     - not recorded

Drawn rotations of the same kind in exact order (``+test=step_rotations``)
and with each pattern twice on free lanes (``+test=doubled_rotations``)
missed 1 and 1 of 180 draws at N = 4 and 12 and 16 of 180 at N = 5 on the
same RTL.

Cause
-----

We traced the allocator at N = 4 with the fixed rotation of the test (slice
2 asked for two copies by every lookup), seed 1, in its worst 1,000-cycle
window. Slice 2 returned one copy in 36 cycles. In 31 of them a port in its
turn, holding two copies or more in slice 2, made its round-robin request in
another slice, and no other port took the lane it left: the ports with one
copy in slice 2 were not pulled, since a neighbor pulled only at two copies.
In 3 more a port whose refusal flag was set did the same. A slice with no
spare lane never gets such a cycle back, so its queues stay full and intake
waits.

At N = 5, on a variant with the pull from one copy and slower turns, a trace
of a drawn rotation in exact order found a second cause in 29 of 37 such
cycles: a pulled port started its urgent pick in another slice that was
also urgent, while it held copies in the full one, because the start was
the first pulling neighbor after its pointer.

Change
------

All in ``bre_xbar``; the slices and intake are unchanged.

- A neighbor pulls its port from one copy (was two) while its slice has an
  urgent queue.
- A pulled port that leaves its slice in the next cycle (its turn, or its
  refusal flag) marks that slice, and the other ports that the slice pulls
  start their urgent pick there, so one of them takes the lane.
- Among the starting candidates, neighbors whose queue was urgent at the
  last edge come first.
- A slice granted two copies at each of the last three edges is full. A due
  port that a full slice pulls together with another port still makes an
  urgent request, at most four times in a row; a turn stays due until the
  port's next round-robin request. Urgent requests in a row rise from three
  to seven, so R = 11k and B = 462k + 24 (1,872 cycles at N = 4, plan, Port
  allocation).
- The leaving slices, full flags and deferrals come from registers, the
  pulls of the last edge included (``pull_q``), so that the slices' late
  counts reach only the pull term of the start.

Variants
--------

Each variant changed only ``bre_xbar`` and was first run on a scratch copy
of the ECO bench with the lanes in step (the issue's fixed rotations with
16 seeds at each N, 120 drawn rotations with the lanes in step and 120 on
free lanes at each N, 180 draws of ``random_rotations`` at each N, and
``+test=fairness,slice_share``), then on the project's benches:
``make bench`` and ``make bench-eco-all`` at N = 5 and N = 4, and for the
last candidates at N = 3 too. The scratch bench is not in the tree.

.. list-table::
   :header-rows: 1

   * - variant
     - fixed rotation, worst port N = 4, N = 5
     - drawn in step, missed at N = 5
     - fairness test
     - ``make bench-eco-all`` at N = 5
   * - 5cb07cf
     - 0.978, 0.970
     - 15 of 120
     - passes
     - 11 runs fail (tests of 232f772)
   * - pull from one copy
     - 0.990, 0.984
     - 9 of 120
     - passes
     - not run
   * - pull outranks a due turn
     - 0.997, 0.990
     - 2 of 120
     - 36 to 40 errors
     - not run
   * - a due port kept up to 16 times by any slice that pulls another port
     - 0.995, 0.992
     - 0 of 120
     - passes
     - N = 4: ``slices_disabled``, the disable chain and one
       ``step_rotations`` run fail
   * - the same, only by a slice granted two copies at the last edge
     - 0.997, 0.991
     - 2 of 120
     - passes
     - with the kept port ranked last at the slice, N = 4:
       ``slices_disabled``, the disable chain and one ``random_rotations``
       run fail
   * - longest pulling queue first, pull from one copy
     - 0.992, 0.990
     - 9 of 120
     - passes
     - not run
   * - the same, and leaving ports filled (1d9b768 before its deferral)
     - 0.992, 0.992
     - 2 of 120
     - passes
     - 2 runs fail
   * - the same, and a due port kept up to four times by a full slice
       (three edges), longest queue over every count level (1d9b768)
     - 0.996, 0.992
     - 1 of 120
     - passes
     - all pass (and at N = 3 and 4)
   * - 1d9b768 with the start formed from registered counts
     - 0.995, 0.992
     - 1 of 120
     - passes
     - 4 runs fail
   * - the same with urgent queues first in place of the count levels
     - 0.995, 0.988
     - 2 of 120
     - passes
     - 3 runs fail
   * - taken (ad09951): that, with this cycle's pulls in the start
     - not run
     - not run
     - passes (``make bench``)
     - all pass (and at N = 3 and 4)

With the longest-queue start, a due port kept up to 8 or 16 times by a slice
granted two copies at the last edge failed the fairness test's sweep probes
(4 to 31 errors), as did one kept up to 62 times by any slice without it (4
and 5 errors). Changing the deferral's count or the full flag's edges moved
single misses of ``make bench-eco-all`` at N = 5 between runs (1 to 4 runs),
without a setting that removed them all, apart from the two marked as
passing above.

Layout
------

``make layout-top`` on the main build with the released floorplan and
slices, then the sign-off command on the main build with ``--only
parasitics,slack`` for the top. The flow of the last two rows keeps 15 ps of
setup margin in the route and routed ECO stages' repairs; the last row also
gives u_slice3's clock pin one delay buffer in place of two (commit
5e84cca).

.. list-table:: Worst setup slack at SS, ps (hold at FF in the last column)
   :header-rows: 1

   * - RTL
     - placement
     - after the tree
     - global route, repaired
     - routed ECO stage
     - sign-off
     - sign-off hold
   * - 1d9b768 (count levels on late counts)
     - -48.3
     - -142.0
     - stopped
     - stopped
     - not run
     - not run
   * - start from registered counts
     - +41.2
     - -35.6
     - +0.2
     - -2.4
     - -7.9
     - +10.8
   * - urgent queues first, registered pulls (setup margin)
     - not recorded
     - not recorded
     - +32.6
     - +32.7
     - +22.1
     - +11.3
   * - ad09951, flow before 5e84cca
     - not recorded
     - not recorded
     - +5.0
     - +3.8
     - -19.5
     - +10.9
   * - ad09951, setup margin
     - not recorded
     - not recorded
     - +5.1
     - +16.2
     - -3.5
     - +11.1
   * - ad09951, flow of 5e84cca
     - +38.8
     - not recorded
     - +5.1
     - +16.2
     - +11.2
     - +11.1

With the setup margin the three paths left at sign-off all launched from
u_slice3 into the builder credits and grants, behind the two delay buffers
that the routed ECO stage puts on its clock pin for the flat timing window.
With one, as the inner slices have, they pass. Global routing had no
overflow in any of these runs, and the router's rule check gave no marker.
Synthesis gives 27,228 cells for the top at ad09951 (26,293 at 5cb07cf).
The RTL of cd15f8b with the setup margin read +14.6 ps at sign-off, against
+23.0 ps without it in release 1.4's run, so the margin alone does not
explain the gain.

Results
-------

On ad09951, at N = 3, 4 and 5:

- ``make bench``: 12 of 12 runs pass at each N.
- ``make bench-eco-all``: 35, 36 and 35 runs, all passing, with
  ``step_rotation`` seeds 23 to 26, ``step_rotations`` seeds 81 to 83 and
  ``doubled_rotations`` seeds 84 to 86.
- ``make prove-return-valid`` passes.
- A wider probe of the ECO bench, 12 seeds of each drawn test (720 draws
  each): ``random_rotations`` seeds 65 to 76 miss no draw at any N (one at
  N = 5 on 5cb07cf). ``step_rotations`` and ``doubled_rotations`` seeds 87
  to 98 miss no draw at N = 3 and 4, and 7 and 7 of 720 at N = 5 (worst
  port 0.987 and 0.985).

Sign-off on the main build
--------------------------

After ``make layout-slice``, ``make layout-top`` and ``make layout-eco`` on
the main build of 5e84cca, ``make signoff-top`` and ``make
signoff-top-eco`` ran the whole sign-off command on both top
configurations, one after the other (34 and 35 minutes at eight threads).
The slices' own runs were not made on that build::

  SIGNOFF FAIL bre_top (not signed off): 28 passed; failed: levels, record
  SIGNOFF FAIL bre_top-eco (not signed off): 26 passed; failed: power, ir, levels, record
  levels  fail bre_slice: no run of its own has judged this GDS
  power   error run: macro.report: there is no file build/signoff/bre_slice-eco/report.json
  record  fail synth_cells: 27224, recorded as 25468 (within 509)

.. list-table::
   :header-rows: 1

   * - figure
     - ``bre_top``
     - ``bre_top-eco``
   * - setup at SS, ps
     - +11.2
     - +10.2
   * - hold at FF, ps
     - +11.1
     - +11.1
   * - bench
     - 16 of 16, worst port 0.997, engine 0.9985
     - 16 of 16, worst port 0.997, engine 0.999
   * - mutants, all and control draws
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - coverage, lines and branches
     - 100 %, 99.5 %
     - passed
   * - DRC, LVS
     - pass, pass
     - pass, pass
   * - power, IR drop
     - 3.5 mW, 0.70 % (spine only)
     - not run

The power and IR figures of ``bre_top`` count no power for the slices,
whose own run gives it, so they are not comparable with release 1.3's
249 mW and 1.00 %. The survivors of the all and control draws are two new
ones in the allocator, ``'pulled[s] & full[s]'`` inverted in port 1's
deferral (27) and ``due_next[2]`` inverted (94), and two in the slices'
receive FIFO write (93, 109). The allocator's two are in ``tests/cases`` as
patches. A probe bench of about 1,100 rotations from the load definition
(exact order and free lanes, shifted and shuffled maps, one or two copies a
port), the step rotation under every map shift and port permutation, and
fairness probes at every neighbor gave the same figures on both mutants as
on the RTL; no test that kills them was found.

Not run and open
----------------

- No clean ``make signoff`` of this commit has run, so neither top
  configuration is signed off, the project's own checks (flat timing, RAM
  clock, scan, four-state, SLVT, utilization, ECO equivalence and clock)
  are not measured on this top, and no hand-off views were built from it.
  The flat timing window of u_slice3, now behind one buffer, is not
  measured.
- At N = 5 about one drawn rotation in a hundred in exact order still
  misses 99 % (0.985 at worst), and the fixed rotation's worst port in
  ``make bench-eco-all`` at N = 5 is 0.990, at the bound.
- At N = 3 the fixed rotation of ``step_rotation`` passes on 5cb07cf as
  well, so the test shows the fault at N = 4 and 5 only.
- The same probe bench found a fixed rotation in exact order at N = 4 on a
  shifted map (neighbor g on port (g + shift) mod 4) that misses 99 % on 3
  of 12 seeds (worst port 0.987 to 0.989): by port position {11, 0, 1, 6}
  {11, 0, 1, 10} {11, 0, 1, 14} {11, 0, 5, 2} {3, 12, 1, 10} {11, 0, 13, 2}.
  No bench run offers rotations on a shifted map in exact order.
- The two allocator survivors above have no test that kills them.
