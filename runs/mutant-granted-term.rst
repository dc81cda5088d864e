Top: the surviving mutant of the second draw
============================================

We ran the sign-off command's mutant check on ``bre_top`` with the second
draw (``--only mutants --seed 2``) on the RTL and bench of commit fe5ea2e.
It took 765 s on two cores and passed, with one survivor::

  PASS  mutants      2 of 2 items passed, 765 s
          note: survivor 16 (all): rtl/bre_xbar.sv:84: '~granted[i]' stuck at 1,
          in the logic of u_spine.u_xbar.eligible_upper_free

The draw caught 29 of 30 mutants over all modules and 20 of 20 in control
logic, one of them by a hang. The same draw on commit 84a8ac6 also left one
survivor, a redundant term, and in that version of the crossbar this term
stood at line 86.

Cause
-----

The mutant drops the grant register from the upper candidates of one port
and neighbor: port 3 and neighbor 8 in the flattened netlist. With it, port 3
would take neighbor 8 as an upper candidate while the neighbor's last copy is
still in the grant register, and would grant that copy a second time.

That state is never reached. Neighbor 8 can only have been granted by the
port it is mapped to, and at the grant edge that port's pointer moved past
it, because the pointer's next value clears the chosen neighbor and every
neighbor before it. So ``eligible_upper`` is already low for a neighbor in
the grant register, and ``~granted[i]`` in ``eligible_upper_free`` masks
nothing. The only way round is a map write that moves a granted neighbor to
a port whose pointer has not passed it. Intake writes the map only after the
engine has been empty for two cycles, so no copy is pending or granted then.
No test can kill the mutant, and the term is redundant.

Proof
-----

``make prove-granted-term`` runs SymbiYosys on ``bre_xbar`` with a bound
property module. After the crossbar's reset, with ``scan_en`` low and
``req_count`` zero whenever ``map_write`` is high, it asserts
``eligible_upper_free[p][i] == eligible_upper[p][i]`` for every port and
neighbor, which covers the survivor and every other stuck-at-1 of the same
term. Every other input is free. The clock gate of the map is modelled as a
latch and an AND, and the clock as a free signal.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - property, ABC's PDR, 64 assertions
     - proved in 4 s
   * - cover: neighbor 8 granted through port 3
     - reached at step 5
   * - cover: neighbor 8 upper on port 3 with one copy, not granted
     - reached at step 3
   * - bad case (``tests/cases/granted_term_bad.patch``, the pointer keeps
       the neighbors it passed)
     - assertion fails at step 5
   * - without the map write condition
     - assertion fails (run by hand, not kept)

.. list-table:: Before and after
   :header-rows: 1

   * - mutant
     - sign-off verdict
     - now
   * - 16, ``rtl/bre_xbar.sv:84``, ``~granted[i]`` stuck at 1
     - survived, undecided by the command's prover
     - equivalent to the design under the map write condition

What is left unchecked
----------------------

The map write condition is not proved. It rests on intake's wait for an
empty engine, which the proof takes as given. The bench's ``map_write``
checker, which ``make bench`` binds into every run, reports a map write while
a copy is pending or granted, and fired on none of the ten runs. The sign-off
command still counts the mutant as a survivor, which its bar of 26 of 30
allows.
