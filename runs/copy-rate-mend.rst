Copy rate under load: one-lookup beats, held and urgent order (taken)
====================================================================

Release 1.3 missed the specified 99 % copy rate on traffic inside the load
definition, which it listed as a miss. ``+test=rotation_rate`` judged against
99 % is the test that shows it. On the RTL of release 1.3 (9364f17) with the
bench of this change, at N = 4:

- ``+test=rotation_rate +seed=41``: worst port 0.936 (port 2), engine
  0.9365, five rate errors.
- ``+test=disable_patterns +seed=32``: pattern ``1011 0111 1000 0101``,
  which asks its busiest slice for exactly two copies a cycle and no slice
  for more than two in any lookup, worst port 0.962.
- ``+test=disable_patterns,rotation_rate +seed=7 +patterns=21`` (the sign-off
  bench's pattern run, no longer judged against 0.80): fails on the rotation.

Cause
-----

We traced the rotation on the allocator's and slices' signals. Every lookup
there brings each port one copy, so the engine runs at one lookup a cycle
and every lost port cycle is lost for good. Two effects feed each other:

- Slice 0 refuses port 1, whose copies then lie in slice 0 alone, in about
  72 cycles of 1,000. In about half of them a port accepted at slice 0 had a
  copy in another slice, but the second chance moves only the refused port.
- The refused port's queue in slice 0 grows to 4 or 5 entries. The slice's
  pop rule charges every lookup ahead to every queue (four with two-lookup
  beats), so it stops the receive FIFO at a count of three. Intake then waits
  for slice 0's credit, and the other ports idle with nothing in their
  queues while their copies wait in the receive FIFO, where they count as
  pending.

The same two effects held ``disable_patterns`` below 99 % where a slice is
loaded to 1.83 or 2.00 copies a cycle.

Change
------

All in the spine (``bre_intake``, ``bre_xbar``); the slice is unchanged.

- Intake issues one lookup a beat while some neighbor queue held four copies
  or more at the last edge. With two lookups ahead instead of four, a queue
  can fill to five before its slice stops popping. The ports set the rate
  then, and one lookup a cycle keeps every port busy when each lookup brings
  each port a copy.
- The slice step puts first the ports that have no held copy in another
  slice (a copy that is certain to be there in this cycle, from the count of
  the last edge less the grants since), so a refused port is one that can
  retry. A port whose round-robin pick was refused comes first as well, so
  it keeps its turn.
- A queue with four copies or more at the last edge is urgent. A port with
  an urgent neighbor makes every other request there, starting at the first
  urgent neighbor at or after its pointer, without moving the pointer. A
  port whose round-robin pick was refused makes no urgent request until the
  pick is accepted.

The order and urgency terms come from registers, so the count path into the
grant registers keeps its depth: the urgent pick only moves the start of the
upper mask, which is formed before the counts arrive. The fairness bound of
the interface was derived again for the urgent requests and the new order
(plan, Port allocation): B = 132 k², 2,112 cycles at N = 4 with the default
map (656 before).

Variants
--------

Each was run with ``make bench-eco-all`` at N = 3, 4 and 5 on a copy of the
tree, with the bench as it then stood, which judged every drawn pattern of
``disable_patterns``, inside the load definition or not.

.. list-table::
   :header-rows: 1

   * - variant
     - rotation (N = 4)
     - what failed
     - synthesis, worst path
   * - release 1.3
     - 0.936
     - the rotation, drawn patterns (0.962 inside the load at N = 4)
     - +7.6 ps
   * - one-lookup beats alone, while a queue held three or more
     - 0.997
     - ``workload``: 1,998 lookups per 1,000 cycles (1,952 at two or more);
       drawn patterns down to 0.916 at N = 4
     - not run
   * - urgent picks alone, among urgent neighbors on every request
     - 0.907
     - ``fairness``: a probe copy never left
     - not run
   * - one-lookup beats and the winner move of
       ``allocator-winner-move.rst``
     - 1.000
     - ``disable`` at N = 3 with slice 1 disabled: 2.72 copies a cycle of 3.0
     - -24 ps (recorded for the move)
   * - one-lookup beats and held ports first
     - 1.000
     - ``disable`` at N = 3 as above
     - not run
   * - the above, and urgent picks among urgent neighbors on every other
       request, with a retry mask of their own
     - 1.000
     - none
     - -3.3 ps; routed ECO stage +6.4 ps
   * - taken: the above, with the urgent pick as the start of the port's
       round-robin search
     - 1.000
     - none
     - -4.0 ps; routed ECO stage +40.0 ps

Without the one-lookup beats, the taken allocator passes the rotation but
the drawn patterns ``011 011 000 011`` (N = 3, seed 33) and
``1011 0111 1000 0101`` (N = 4, seed 32), both inside the load with a slice
returning two copies a cycle, fall to a worst port of 0.964.

In the ``disable`` failure at N = 3, port 2 has three neighbors and takes
three copies a lookup. It served its other two slices while its queue in
slice 3 stood at six, and that slice's pops, and with them intake, stopped.
Urgent picks serve such a queue first.

The restricted form needed a second candidate mask for the urgent port's
retry. The counts then fed three masks instead of two, and on the top of that
form the allocator's path was +22.6 ps after routing against +48.0 ps in
release 1.3, and +6.4 ps after the ECO stage's slice clock cells. In the
taken form the urgent pick moves only the start of the port's round-robin
search, which a register holds, and a retry uses the port's own order as
before. The synthesis figures of both forms are set by the mask registers
against the counts' assumed arrival (147 ps after the clock), which the
layout does not see: on the routed top the counts reach the spine about
195 ps after its registers' clock.

Fairness
--------

With held ports first, a port with a copy in another slice could be refused
at a slice for as long as two ports whose copies lay there alone kept asking.
A new probe in ``+test=fairness`` loads neighbors 0 and 1 of slice 0 on
ports 0 and 1 and port 2 in another slice, then sends single copies for
neighbor 2 (port 2, slice 0). Without the refused port's priority no probe
copy left within 400 cycles (six errors); with it each left within 11
cycles. The probe passes on release 1.3's RTL as well.

Layout
------

``make layout-top`` on the main build, with the released floorplan and flow.
Synthesis gives 26,223 cells for the top's own logic (25,468 in release 1.3).

.. list-table:: Worst slack, ps (setup at SS, hold at FF)
   :header-rows: 1

   * - stage
     - setup
     - hold
     - allocator setup
   * - placement (one corner, placement parasitics)
     - +87.8
     - not measured
     - +87.8
   * - clock tree, after repair (placement parasitics)
     - -30.2
     - +7.5
     - +14.7
   * - global route, after repair
     - +13.5
     - +10.2
     - +64.5
   * - routed ECO stage, before the slice clock cells
     - +30.3
     - +8.8
     - not reported
   * - routed ECO stage, extracted
     - +40.0
     - +11.2
     - +40.0

Global routing had no overflow. The sign-off figures are those of the
release run (``release-1.4.rst``).

Rates
-----

``make bench-eco-all`` at N = 3, 4 and 5 passes every run, and ``make
bench`` passes at each N. The judged runs' worst windows:

.. list-table::
   :header-rows: 1

   * - run
     - release 1.3
     - this change
   * - ``rotation_rate`` (N = 4)
     - 0.936
     - 1.000
   * - ``loaded_rate`` seeds 21 and 22 (N = 4, ECO bench)
     - 0.996, 0.991
     - 1.000, 0.999
   * - drawn patterns inside the load, N = 3, 4, 5
     - misses (0.962 at N = 4, seed 32)
     - every pattern 0.99 or above

A drawn pattern whose turns ask one slice for three copies or more in a
lookup lies outside the load definition. The bench reports such patterns and
does not judge them. The lowest seen are 0.870 (N = 3, seed 7, bits
``000 100 101 110``), 0.924 (N = 4, seed 7) and 0.925 (N = 5, seed 7).

Mutants
-------

``signoff run signoff/bre_top.toml --only bench,coverage,mutants`` on the
RTL of 6931f59 (before its comments were finished, same logic) passed with
28 of 30 and 18 of 20. The two control survivors are the slice's
``head_write`` mutants of earlier releases. The two new survivors are both
in the held flags:

- ``held_two_q`` reset to 1 instead of 0. The flag is read only while its
  neighbor's grant register is set, which reset clears, and the first edge
  after reset loads it from the count. The mutant's registers and outputs
  equal the design's from that edge on, so no bench can kill it.
- ``held_two_q[1]`` stuck at 0. It changes only which port comes first at a
  slice, which the ports cannot see within the free order of copies. The
  new ``allocator_held`` checker of ``make bench`` holds every held flag to
  the counts and grants of the last cycle and this one, and fails the
  mutant in every run of ``make bench`` at N = 4 (first at ``workload``:
  neighbor 1 held 0, expected 1). Its bad case
  ``tests/cases/invariant_allocator_held.patch`` passes in
  ``make check-invariants-bad`` on both simulators.

The crossbar's granted term in ``eligible_upper_free``, which earlier draws
left alive and ``make prove-granted-term`` proved redundant, is needed now:
an urgent pick's start can lie before a neighbor granted at the last edge.
``make bench`` at N = 3, 4 and 5 fails its mutant through ``allocator_grant``
(copy granted twice), so the proof and its bad case are removed.

Not run
-------

- Rotations other than that of ``rotation_rate``; the random rotations of
  ``allocator-winner-move.rst`` were not run again.
- A bench run that measures the fairness bound B; it is derived.
