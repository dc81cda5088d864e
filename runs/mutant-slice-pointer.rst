Top: a slice pointer fault that every bench run passed
======================================================

A one-line fault in the crossbar passed every test of CI on commit ef27851
(RTL of 5cb07cf):

.. code-block:: text

   rtl/bre_xbar.sv, line 405
     old: if (refused[s]) begin
     new: if (!(refused[s])) begin

With it, a slice's pointer moves in the cycles in which the slice refused no
port and stands still in those in which it refused one. The RTL is not
changed for it. This record gives what we ran on the fault, where it shows
at the ports, and the test that now fails on it.

Runs on the fault
-----------------

The bench runs are those of ef27851. The probes are scratch benches that
were not kept. Each draws its configurations from its own seed, so the
faulted and the unfaulted RTL see the same traffic.

.. list-table::
   :header-rows: 1

   * - run
     - unfaulted RTL
     - fault
   * - ``make bench``, N = 3, 4, 5
     - 12 of 12 pass at each N
     - 12 of 12 pass at each N
   * - ``make bench-eco-all``, N = 3, 4, 5
     - 0 failed, worst judged window 0.999, 0.997, 0.994
     - 0 failed, worst judged window 0.998, 0.998, 0.996
   * - probe, 30 drawn maps and target sets at each N, every port with
       neighbors in two slices or more, 2,000 cycles each
     - 4,661 to 8,000 copies
     - within 20 copies of the unfaulted RTL in 89 of 90 cases, 31 more in
       one
   * - probe, one slice hit alone, every three ports with one copy each,
       all four, every pair with two copies each, 2,000 cycles, seeds 1 to 3
     - 4,000 copies in every case
     - 3,874 to 3,916 copies in 4 of 16 cases at N = 3, 8 of 44 at N = 4
       and 6 of 44 at N = 5, at every seed; 4,000 in the others

So the fault leaves the copy rate under load as it was, and loses return
lanes only where three ports share a slice that the traffic hits alone.

Cause
-----

Three ports that ask one slice are ordered by their flags and then by the
slice pointer. The refusal flag puts the refused port first at its next
request, and the pointer decides between the other two. With the fault, the
pointer keeps the value of the last cycle that refused nobody, so that
choice falls the same way through a run of refusals. One port then loses more
often than one time in three, and its queue fills to six copies while those
of the other two empty. The receive FIFO pops its head only when no
neighbor's count is above two, so intake stops until the full queue drains.
In the probe at N = 4, slice 0 with ports 0, 1 and 2, this repeats every 72
cycles. Three cycles of each have a request from the full port's queue only,
and the slice returns one copy in each of them (3,916 copies in 2,000
cycles). Moving the pointer past the lane 1 port at each refusal, as the
plan gives it, turns the lost tie round the ports.

Test
----

The interface said only that one slice returns at most two copies a cycle,
while the requirements ask that each slice drains two copies per cycle. The
Throughput table of the interface now gives two copies a cycle, sustained,
from a slice that the traffic hits alone, while the traffic reaches two
ports or more, each ready in every cycle and given the same number of copies
by every lookup. The bench checked this only for two ports with one copy
each (``+test=workload``).

``+test=slice_share`` checks the row in every slice for every three ports
with one copy each, and, where N is 4 or more, for all four ports and every
pair of ports with two copies each: 16 cases at N = 3 and 44 at N = 4 and 5.
Each case maps one neighbor of the slice to each copy, writing only the map
entries that change, runs both lanes on sets of both parities, and counts
the copies of a 1,000-cycle window after 50 cycles. It fails below 99 % of
two a cycle. The test is chained behind ``+test=fairness`` in both sign-off
benches, so each list keeps its 12 runs. It adds about 57,000 cycles, 1.3
to 1.9 s of run time at N = 4.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make bench`` at N = 3, 4, 5 (commit 6ef8158)
     - 12 of 12 pass at each N, every case 2,000 copies in 1,000 cycles
   * - ``make bench-eco-all`` at N = 3, 4, 5 (commit 6ef8158)
     - 25, 26 and 25 runs, all pass
   * - ``make check-slice-share-bad`` (the fault, ``+test=slice_share``
       alone, N = 4)
     - fails as it must, 7 cases at 1.937 and 1.958 a cycle
   * - the fault by hand at N = 3 and N = 5
     - BENCH FAIL with 6 and 8 errors, 1.937 and 1.958 a cycle
   * - the fault in the chained run ``+test=fairness,slice_share``, N = 4
     - BENCH FAIL, 8 cases
   * - local ``.ci/run`` with an empty ``HOME`` (commit 6ef8158)
     - 8 passed, 0 failed, 13 min 31 s; the top's sign-off bench 16 of 16,
       mutants 2 of 2 items

Weak points
-----------

- Only the three-port cases fail on the fault. The four-port and pair cases
  give 2.000 on it and have no bad case of their own.
- The fault's best failing case, 1.958 a cycle, lies only 22 copies below
  the floor of 1,980 in a window. The probe gave the same figures at seeds
  1, 2 and 3, and the test was run at its default seed only.
- Which three-port cases fail depends on the state that the run starts in.
  Alone at N = 4, slice 0 fails for ports 0, 2 and 3 only, and chained
  behind the fairness test for ports 0, 1 and 2 as well.
- The sign-off command's mutant check draws its own faults, and no draw
  holding this one was run. No layout or sign-off run was made for the
  test, since the RTL did not change.
