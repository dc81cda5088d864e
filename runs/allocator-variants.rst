Allocator: variants on the second chance against the rate runs
==============================================================

The second chance (Port allocation, in the plan) closes every ``loaded_rate``
and slice-disabled miss of the rate runs at N = 3, 4 and 5, but 9 of the 63
random disable patterns of ``disable_patterns`` seeds 32 to 34 still miss the
99 % bound (5 of the 9 runs fail). We probed five of the misses and tried
three changes of the allocator on top of the second chance, each in a copy of
``bre_xbar`` with its interfaces kept, on the ECO bench at N = 3, 4 and 5.
None was taken.

Where the cycles go
-------------------

A checker bound into a copy of the RTL (not into the repository) recorded,
for every measured cycle, the bench's offered and served ports beside the
allocator's candidates and each slice's receive FIFO. A transfer at cycle t
matched the grant logic at t - 4 in all 41,860 port-cycles sampled. The lost
port-cycles split three ways:

.. list-table::
   :header-rows: 1

   * - pattern, second chance
     - lost
     - no candidate yet, FIFO held
     - lanes taken by ports with a candidate elsewhere
     - lanes full, no larger assignment
   * - N = 4, seed 32, pattern 5
     - 555
     - 258
     - 218
     - 79
   * - N = 4, seed 32, pattern 4
     - 219
     - 109
     - 110
     - 0
   * - N = 4, seed 34, pattern 5
     - 99
     - 50
     - 42
     - 7
   * - N = 3, seed 33, pattern 2
     - 482
     - 233
     - 155
     - 93
   * - N = 5, seed 33, pattern 6
     - 818
     - 192
     - 50
     - 575

A port never idled while a slice with a candidate for it had a lane free: the
retry always finds one. The allocator's loss is of another kind. Both lanes of
the port's only slice went to ports that also had a candidate elsewhere, where
a larger assignment existed. The FIFO holds come from the slice's room rule,
which charges every lookup ahead against every neighbor's queue. A neighbor
that is its port's only enabled one, hit by every lookup, builds a backlog
from those refusals that never drains, and holds the slice's pops at a count
of 3 or 4. So most of the first column is a later effect of the second.
Seven of the nine misses ask one slice for 1.67 to 2.00 copies a cycle.

Variants
--------

- V1, only candidate first: the slice step serves first the ports whose only
  candidate lies in that slice (``runs/allocator-only-here.patch``, on top of
  the second chance). About two more gate levels on the path from the counts
  to the grant and credit registers.
- V2: V1, and the port step prefers neighbors with two or more copies
  pending.
- V3: the port pointer moves past its pick whenever the port asked, so a
  refused port does not stay on its pick.

.. list-table:: Worst port ratio over the runs at N = 3, 4, 5
   :header-rows: 1

   * - figure
     - second chance
     - V1
     - V2
     - V3
   * - patterns below 99 %, of 63
     - 9
     - 1 (N = 5, seed 33, pattern 6)
     - 1 (the same)
     - 13
   * - ``loaded_rate`` seeds 21, 22, worst
     - 0.991
     - 0.995
     - 0.992
     - 0.989
   * - rest of ``make bench`` and ``make bench-eco-all``
     - pass
     - pass
     - ``fairness`` fails at every N
     - pass
   * - sign-off ECO runs, ``+test=disable,slices_disabled,loaded_rate +seed=6``
     - 0.997, passes
     - 0.985, fails
     - not run
     - not run
   * - sign-off ECO runs, ``+test=disable_reset,disable_patterns +seed=7 +patterns=21``
     - 0.931, fails
     - 0.988, fails
     - not run
     - not run
   * - top, extracted setup at SS after the routed ECO stage (main build)
     - +12.6 ps (allocator)
     - +6.7 ps (allocator)
     - not run
     - not run

V2 starves a neighbor with one copy behind busier ones (the fairness test's
wait limit fires). V3 loses more than it gains. V1 comes closest on the
pattern runs, but in the sign-off's chained runs its loaded phase after the
disable tests falls to 0.985, where the second chance keeps 0.997, and it
takes 6 ps of the top's setup. Its last pattern miss (N = 5, seed 33,
pattern 6) asks slice 2 for exactly two copies a cycle, with port 2's only
neighbor there: 937 lost port-cycles, none of them the allocator's choice,
690 at full lanes and 244 behind the slice's room rule. A slot lost at a
slice loaded to its two lanes is never recovered, and the room rule is in the
frozen slice.

The release keeps the second chance alone. The pattern misses stand in the
pending list (``copy_rate``) with these attempts.

Not run: synthesis or timing of V2 and V3 (gate levels counted from the RTL),
equivalence, mutants, coverage and gate-level runs of any variant, the
second simulator.
