Allocator: the second chance in the RTL (release 1.2)
=====================================================

Release 1.2 takes the second chance of the trial record (Allocator: a second
chance for refused ports) into ``bre_xbar`` as a functional change of the
spine, for review finding C5. The logic is that of the trial patch. Only
the comment on the retried port's pointer changed, since the proof below
showed the old wording to be wrong. The RTL is commit f846bc5, and the
slice's files are untouched.

The reference model predicts no grant. It checks each copy against the port
set that the map gives its neighbor, the order of copies for one neighbor,
one copy per neighbor per edge and the copy data, and it never predicts the
cycle of a copy or which of a neighbor's copies goes first across ports. It
is therefore unchanged, and the ECO's bench patch still applies to it.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make lint``
     - clean at both levels
   * - ``make bench THREADS=4``, N = 4, 3 and 5
     - 10 of 10 runs pass at each count
   * - ``make bench-eco-all THREADS=4``, N = 4 and N = 3
     - 12 of 12 pass at each count
   * - ``FIGURE`` lines of ``+test=workload``, N = 3, 4 and 5
     - 2,000 lookups and 4,000 copies per 1,000 cycles, first copy after 8 cycles
   * - ``make prove-granted-term``
     - proved by k-induction, three covers reached
   * - the same with ``tests/cases/granted_term_bad.patch``
     - assertion fails at step 5
   * - ``make prove-return-valid``, and with its bad case
     - proved, and fails at step 5
   * - ``make check-invariants-bad THREADS=4``
     - 30 of 30 (15 cases, each in both simulators)
   * - ``make synth-top THREADS=4``
     - 25,413 cells, 440 more than the frozen RTL's 24,973

The loaded case of ``+test=disable +seed=6`` now sends 4,000 copies in 1,000
cycles (1,000 on every port) at N = 4, against 3,992 on the frozen RTL.

Granted term
------------

The frozen proof held that ``~granted[i]`` in ``eligible_upper_free`` never
changes that net, because a grant moves the port pointer past its neighbor. A
retry leaves the pointer on the refused pick, so that is no longer true. The
cover of the reworked proof reaches neighbor 8 at or after port 3's pointer
with a count of one and a grant in the register at step 5, where the term
masks it.

The term still changes no register. A neighbor can only be masked in the
cycle after its retry. The refused pick is then still pending, at or after
the pointer and in a lower slice, so the port's pick does not move to the
masked neighbor. The slice pointer has put the port first or second at the
refused slice, so it is not refused there again, and it cannot retry at the
masked neighbor's slice. The bench agrees. We built the bench of ``make
bench`` with the mutant (``~granted[i]`` stuck at 1) in a copy of the RTL
outside the repository, and all 10 runs passed, so the bench does not kill
it. In the trace runs of the last section, the mutant's logs and probe
records of seeds 1 to 12 at N = 4 were identical to the design's.

``make prove-granted-term`` now compares the crossbar with that mutant, made
by the target from the crossbar under test. Both instances get the same free
inputs, and from the first reset their registers and outputs must agree. The
counts come from a model of the neighbor queues, which a grant pops at the
next edge, and the map is written only while every count is zero. The steps
of the argument above are asserted on the crossbar, with a register of each
port's last retry, so that the whole set is inductive. The mode is
k-induction at depth 8 with yices, and it took 2 min 15 s.

- Proved: every register of the two crossbars and their grant, load and idle
  outputs agree.
- Reached: neighbor 8 granted through port 3 (step 5), neighbor 8 upper on
  port 3 with a count of one and no grant (step 3), and the same with the
  grant, where the term masks it (step 5).
- Bad case (the pointer keeps the neighbors that it passed): the assertion
  that a granted neighbor at or after the pointer was retried fails at step
  5. With the steps' assertions taken out, a bounded run of the comparison
  alone on the bad case, made by hand and not kept, failed at step 7 on the
  grant, pointer and select registers.

The copy data is left out of the comparison, because both muxes select it
by ``select_delay_q``, which is compared. With it in, the induction took
over ten minutes. As before, the map write condition rests on intake's wait
for an empty engine, which the bench's ``map_write`` checker watches.

Allocator invariants
--------------------

The allocator checker of ``make bench`` still holds as written, since a
neighbor is mapped to one port and a port gets at most one grant. A retry
can land on a slice that other ports picked, so the checker now also fails a
run when a slice's return lane carries two grants in one cycle
(``allocator_lane``) or when the grants differ in number from the builder
credits taken (``allocator_credit``). Each has a bad case in
``tests/cases``: a retry that takes lane 0 of a slice another port holds,
and a retry that takes no credit. Both fire first in both simulators. The
lanes case and the allocator and return-valid cases that no longer applied
without an offset were rebased.

Synthesis
---------

The top's synthesis gives 25,413 cells against 24,973 for release 1.1,
exactly the trial's figure. As in the trial, synthesis moved its guess of
the slice's count arrival earlier, and the worst path ends at the builder
credits::

  Path from u_slice2/req_count[2] to u_spine.u_xbar.credit_q[3][1]$_SDFFE_PP0P_/D: starts at 147.317, arrives at 825.662, is needed at 833.714, slack 8.052

Losses that remain
------------------

The trial left up to 7 lost copies in 1,000 on a port unexplained, with the
loaded case's target set drawn every cycle. We repeated that outside the
repository, on a copy of the ECO's RTL, bench and model after ``make
rtl-eco`` with the trial's two edits to the bench. The loaded case draws its
target set at random every cycle, and the slice-disabled rate runs for each
of the four slices. A probe bound into ``bre_xbar`` classified every cycle
of each rate window in which a port got no grant. ``+test=disable`` ran on
seeds 1 to 12 at N = 4 and N = 3, and every run passed. The rates match the
trial (N = 4: 3.986 to 4.000 copies a cycle, fewest 995 on a port, seed 9.
N = 3: 3.984 to 3.996, fewest 993). In every run the probe's grants by port
equal the bench's copies by port, so each lost copy is one grant-less cycle.

A port got no grant for one of three reasons:

- Lanes taken. It was refused and all its pending copies were in that slice,
  and both ports that won the slice's lanes had no pending copy elsewhere.
  Three ports then needed one slice's two lanes.
- Winner had another slice. It was refused with all its pending copies in
  that slice, while a port that won a lane there had a pending copy in
  another slice. A different choice of winners would have served all three,
  but the retry moves only the refused port.
- Nothing pending. Every queue of its neighbors was empty. In 41 of these 43
  cycles intake was stalled on receive credits and had issued no beat for 1
  to 6 cycles, and in the other 2 the stall had ended one cycle before. In
  each of the 41 cycles at least one slice had no receive credit, and the
  fullest queue of such a slice held 4 to 6 of its 6 entries. A slice pops
  its receive FIFO only when every queue has room for the lookups in flight,
  and intake needs a credit from every slice, so the other ports' queues ran
  dry.

.. list-table:: Grant-less cycles in the loaded case, 12 seeds each
   :header-rows: 1

   * - cause
     - N = 4
     - N = 3
   * - lanes taken by ports with no other slice
     - 13 (seeds 1, 9, 11)
     - 7 (seeds 7, 9, 11, 12)
   * - a winner had another slice
     - 5 (seeds 1, 6, 9)
     - 51 (all seeds)
   * - nothing pending, intake stalled on receive credits
     - 2 (seed 9)
     - 41 (11 seeds)
   * - no builder credit
     - 0
     - 0
   * - other candidate slice but no retry
     - 0
     - 0
   * - retries granted in the window
     - 484
     - 1,003

.. list-table:: By seed
   :header-rows: 1

   * - seed
     - N = 4: lanes, winner, empty
     - N = 3: lanes, winner, empty
   * - 1
     - 2, 1, 0
     - 0, 2, 2
   * - 6
     - 0, 2, 0
     - 0, 6, 10
   * - 9
     - 10, 2, 2
     - 1, 4, 1
   * - 12
     - 0, 0, 0
     - 2, 8, 1

None of the losses comes from the retry's rule of asking the next slice only,
since a refused port with a pending copy in any other slice was granted
every time. None comes from the count register's view of a new copy either,
because a copy is counted at the edge that writes it into its queue. The
grant-less cycles with copies pending agree with the rule of the interface's
Port allocation section: the port's pending copies all lay in the slice that
refused it. The slice-disabled windows (4 slices and 12 seeds) send 2.997 to
3.003 copies a cycle at N = 3 against the 3.0 offered, and 4.000 at N = 4.

Not run
-------

- Placement, clock tree, route and sign-off of the top with the change, so
  the allocator's routed slack at SS is not known. The trial lost 18.6 ps on
  the allocator at placement against about 20 ps that the spine has in hand.
- Equivalence of the top's netlist, the sign-off command's mutant and
  coverage checks, and flat timing.
- A design review of the change by reviewers who had no part in it.
