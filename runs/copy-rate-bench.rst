Copy rate in the bench
======================

The interface now bounds the copy rate under load (Bayard-BRE interface,
section Throughput and latency). Each port must transfer a copy in at least
99 % of the cycles offered to it, and the engine at least 99 % of the copies
offered to it, over every window of 1,000 cycles. We added a measurement of
both to the top-level bench and runs that load the engine with it. On the
frozen RTL they fail, as review C5 expects, and they stay in as the check of
the allocator change that follows.

Measurement
-----------

The bench samples every rising edge of a measured phase at the ports. It
needs nothing from inside the design.

- A copy for neighbor g is pending from 8 cycles after its descriptor's
  acceptance edge until its transfer edge. The bench takes the copies from
  its model's record of accepted descriptors and their masks, and counts only
  copies that the model expects for certain. A copy that a mask write, a
  disable write or a reset may have removed is not pending.
- Port p is offered the cycle when it is ready and a neighbor that the map
  gives to p has a pending copy. The port is served when it also transfers.
- The engine is offered the largest assignment of offered ports to slices
  that hold a pending copy for them, two ports a slice. The bench takes it
  from max-flow min-cut, as the least over every group of offered ports of
  the ports outside the group plus two for each slice that the group
  reaches. The engine is served as many copies as the offered ports
  transfer, at most the offered count.
- Every window of 1,000 consecutive edges inside a phase is checked, so a
  phase of 4,000 cycles gives 3,001 windows. A window is named by the cycle
  of its first edge. A phase that ends before one full window fails the run.
- A port or the engine below 99 % in some window fails the run once for the
  phase, with a line such as
  ``rate: port 2 transferred in 971 of the 1000 cycles offered to it in the
  window from cycle 6507, below 99 %``. Each run that measures prints a line
  ``rate <run>: worst port <ratio> (port P, window W, C of O), engine
  <ratio> (window W, C of O)`` with its worst windows, and the two ratios as
  ``FIGURE rate_worst_port <ratio>`` and ``FIGURE rate_worst_engine <ratio>``.
  The figures below were printed in an earlier form, ``FIGURE rate <run>:
  ...``, which the sign-off command rejects once the run passes ("is not
  'FIGURE name number'").

The definition left four cases open, which we decided as a user of the block
would expect.

- The bench cannot see a builder's credits. A cycle in which the port is not
  ready is not offered to it. With the port ready in every cycle this is the
  interface's definition.
- A copy made before a disable write took effect still leaves, so it stays
  pending until it does. The model never records copies for a neighbor that
  is disabled at acceptance, so those are never pending. The measured phases
  start after the disable writes are answered, on an idle engine, so the
  first case does not arise in the runs.
- While a map write is outstanding, a neighbor whose port is not yet certain
  counts for no port. No phase contains a map write.
- Load is traffic in which every lookup brings each loaded port the same
  number of copies. With uneven loads the definition counts, as offered,
  copies that wait behind the busiest port's copies of the same lookups.
  When every lookup hit every enabled neighbor, the lightly loaded ports
  were served in 25 to 33 % of their offered cycles in random patterns at
  N = 4, and in 60 to 67 % with a slice disabled at N = 3, on the frozen RTL
  and with the trial's second chance alike. Such traffic cannot check the
  allocator.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - run
     - listed in
     - load
   * - ``+test=loaded_rate +seed=21``, ``+seed=22``
     - design.json, eco/bench_runs.txt
     - Every port leaves out one of its neighbors, drawn anew each cycle, and
       the lookups hit the rest. 4,000 cycles measured on the default map,
       then 4,000 on a shuffled map that keeps NEIGHBORS / PORTS neighbors on
       every port.
   * - ``+test=slices_disabled +seed=31``
     - eco/bench_runs.txt
     - Each slice disabled in turn. Each port with an enabled neighbor gets as
       many of its enabled neighbors as the port with the fewest has, taken
       in turn and moved on every cycle. 1,500 cycles measured a pattern.
   * - ``+test=disable_patterns +seed=32``, ``+seed=33``, ``+seed=34``
     - eco/bench_runs.txt
     - Seven patterns a run, each slice's bits drawn at random before any
       traffic, under the same load. A pattern that leaves no neighbor
       enabled, or asks a slice for more than two copies a cycle at a copy a
       cycle on every loaded port, is drawn again.

The ECO's sign-off bench already holds twelve runs, the sign-off's limit, so
its new runs and the two inherited ``loaded_rate`` runs are listed in
``eco/bench_runs.txt``, which ``make bench-eco-all`` adds to the twelve.
``make bench N=3`` and ``N=5`` and ``make bench-eco-all N=3`` and ``N=5`` run
all of them at the other neighbor counts.

The longest new run took 1.6 s in ``make bench-eco-all N=5``, against the
sign-off's 20 s a run. The two ``loaded_rate`` runs took 0.39 s and 0.42 s
each when we repeated the sign-off's own commands.

Frozen RTL
----------

The RTL is that of commit 03846f1, with ``eco/rtl.patch`` for the ECO bench.
The bench is that of commit c589ea1. Worst windows, port and engine:

.. list-table::
   :header-rows: 1

   * - run
     - N = 3
     - N = 4
     - N = 5
   * - ``loaded_rate`` seed 21
     - 0.9680, 0.9700
     - 0.9710, 0.9748
     - 0.9630, 0.9677
   * - ``loaded_rate`` seed 22
     - 0.9610, 0.9660
     - 0.9580, 0.9645
     - 0.9580, 0.9620
   * - ``slices_disabled`` seed 31
     - 0.9770, 0.9790
     - 1.0000, 1.0000 (passes)
     - 0.9420, 0.9447
   * - ``disable_patterns`` seed 32
     - 1.0000, 1.0000 (passes)
     - 0.9290, 0.9330
     - 0.8880, 0.8885
   * - ``disable_patterns`` seed 33
     - 0.9650, 0.9650
     - 0.8730, 0.9163
     - 0.8520, 0.9010
   * - ``disable_patterns`` seed 34
     - 1.0000, 1.0000 (passes)
     - 0.9670, 0.9695
     - 0.9830, 0.9842

Every other run of ``make bench`` and ``make bench-eco-all`` passes as before
at each N, except ``+test=disable +seed=6`` at N = 3, which already failed on
its slice-disabled rate.

Some lines from the runs at N = 4::

  FIGURE rate test=loaded_rate,seed=21: worst port 0.9710 (port 2, window 6507, 971 of 1000), engine 0.9748 (window 6141, 3899 of 4000)
  FIGURE rate test=loaded_rate,seed=22: worst port 0.9580 (port 1, window 14336, 958 of 1000), engine 0.9645 (window 14340, 3858 of 4000)
  ERROR 5668.548 ns cycle 6384: rate: port 0 transferred in 980 of the 1000 cycles offered to it in the window from cycle 5385, below 99 %
  FIGURE rate test=disable_patterns,seed=33: worst port 0.8730 (port 2, window 19192, 873 of 1000), engine 0.9163 (window 19228, 3494 of 3813)

The misses are of the kind that the trial found. With the target set drawn
every cycle, the worst port moves 958 to 971 copies in 1,000 offered cycles
at N = 4. A slice disabled at N = 3 misses in one of the four slices
(0.977), and at N = 5 in all four. At N = 4 no slice-disabled case misses,
as in the trial. Of the 21 random patterns, 7 miss at N = 4, 2 at N = 3 and
6 at N = 5.

Against the trial's second chance
---------------------------------

We applied the trial's allocator diff to a copy of the RTL in ``build/``,
which is not committed, and ran the same bench on it (Allocator: a second chance for
refused ports, trial, not taken).

.. list-table::
   :header-rows: 1

   * - run
     - frozen RTL, N = 3, 4, 5
     - second chance, N = 3, 4, 5
   * - ``loaded_rate``, seeds 21 and 22, worst port
     - 0.958 to 0.971, all fail
     - 0.991 to 0.996, all pass
   * - ``slices_disabled``, worst port
     - 0.977, 1.000, 0.942
     - 1.000, 1.000, 0.996, all pass
   * - random patterns missing, of 21
     - 2, 7, 6
     - 2, 3, 4

The second chance closes every ``loaded_rate`` and slice-disabled miss, but
9 of the 63 patterns still miss with it, so 5 of the 9 ``disable_patterns``
runs still fail (seeds 32 and 34 at N = 4, 33 at N = 3, 32 and 33 at N = 5).
Six of the nine patterns ask one slice for 1.83 to 2.00 copies a cycle, and
the other three for 1.25 to 1.67. A probe bound into the allocator in a scratch copy showed
why for one of them at N = 4 (bits ``1011 0111 1001 0010``). The bench
offered 6,000 copies over the phase, the best assignment of the allocator's
own candidates came to 5,662 and the grants to 5,444. So some copies that
are pending by the interface's rule have not yet reached their neighbor
queue, and the single retry also leaves some assignments unused. On the
frozen RTL the same probe on pattern ``0010 1011 0001 0100`` gave 5,905 in
the candidates and 5,623 grants, which is the refusal of C5.

Two other loads also miss with the second chance, so we did not take them
as standing runs. With each neighbor hit by half of the lookups the worst
port came to 0.802 to 0.816 on the frozen RTL and 0.818 to 0.849 with the
change. With one neighbor a port on each lookup it came to 0.937 to 0.943
and 0.984 to 0.986. We read both as lookups waiting behind a neighbor queue
that filled first, and did not trace them. With the trial's change the
bound was met only where the load spread over several neighbors of every
port.

Bad input
---------

``make check-rate-bad`` applies ``tests/cases/rate_stall_uncounted.patch`` to
a copy of the bench. Its phase hits one neighbor of each port at half a copy
a cycle and holds copy port 1 not ready for 24 cycles. As the bench counts
it the run passes. With ``+uncounted`` the offered count ignores readiness,
and the check fails the run on port 1 and on the engine::

  counted.log:FIGURE rate test=rate_stall: worst port 1.0000 (port 0, window 5385, 467 of 467), engine 1.0000 (window 5385, 1868 of 1868)
  uncounted.log:FIGURE rate test=rate_stall: worst port 0.9569 (port 1, window 5399, 466 of 487), engine 0.9889 (window 5399, 1864 of 1885)
  rate check fired on the bad case, as it must

Under full load a stall of 100 cycles backed up the lookups, and the
definition then counted misses on the other ports as well (port 0 at 0.917
of its offered cycles). The case keeps the load light and the stall short,
so that only the miscount can fail it.

Sign-off
--------

``signoff run signoff/bre_top.toml --only lock,design,bench -j 4`` passes
the design check with 12 runs, and the bench fails on the two
``loaded_rate`` runs, with 10 of 12 passing (SIGNOFF FAIL, 30 s for the
bench check). With the pending rows below the same run reports the bench
open (SIGNOFF PARTIAL). On the ECO configuration the same command passes all
12 runs with the rebased bench patch. The FIGURE lines of that form gave the
sign-off no figure on the failing runs; on passing runs it stopped on them,
and the bench now prints a name and a number.

A failing run stops more than the bench. Coverage and mutants of
``bre_top`` both stop at once, because every run must pass on the RTL first,
and the gate-level runs carry the same allocator. We therefore list the two
runs, ``bre_top:coverage``, ``bre_top:mutants`` and ``bre_top:gatesim`` in
``signoff/pending``, and the command then reports bench and coverage as open.
These rows must go once the allocator change passes the runs.

Not run
-------

- Mutants and gate-level simulation of ``bre_top`` with the new runs. They
  cannot pass on the frozen RTL, so CI's top-level bench step reports them
  open and measures neither coverage nor mutants until the change lands.
- The ECO's sign-off on the new ECO runs, which its twelve-run limit leaves
  out.
- The project's second simulator on the standing runs, but for
  ``loaded_rate`` seed 21 at N = 4, which gave the same FIGURE line as
  Verilator. ``make check-invariants-bad`` builds the new bench in both and
  passes 26 of 26.
- The second chance at sign-off. Its figures above come from a copy of the
  RTL and are not a result of the frozen design.

With the second chance in the RTL
---------------------------------

The same runs on the RTL of commit 2bd9841 (the second chance merged) with
the bench of the commit after it, ``make bench`` and ``make bench-eco-all`` at
each N on the main build. Worst port and engine ratio:

.. list-table::
   :header-rows: 1

   * - run
     - N = 3
     - N = 4
     - N = 5
   * - ``loaded_rate`` seed 21
     - 0.991, 0.995
     - 0.996, 0.999
     - 0.993, 0.998
   * - ``loaded_rate`` seed 22
     - 0.992, 0.995
     - 0.991, 0.992
     - 0.992, 0.998
   * - ``slices_disabled`` seed 31
     - 1.000, 1.000
     - 1.000, 1.000
     - 0.996, 0.998
   * - ``disable,slices_disabled,loaded_rate`` seed 6 (ECO sign-off run)
     - 0.992, 0.994
     - 0.997, 0.999
     - 0.993, 0.996
   * - ``disable_patterns`` seed 32
     - 1.000, 1.000
     - 0.903, 0.904 (fails)
     - 0.983, 0.985 (fails)
   * - ``disable_patterns`` seed 33
     - 0.916, 0.918 (fails)
     - 1.000, 1.000
     - 0.856, 0.917 (fails)
   * - ``disable_patterns`` seed 34
     - 1.000, 1.000
     - 0.979, 0.981 (fails)
     - 0.995, 0.996
   * - ``disable_reset,disable_patterns`` seed 7, 21 patterns (ECO sign-off
       run)
     - 0.903, 0.904 (fails)
     - 0.931, 0.932 (fails)
     - 0.955, 0.956 (fails)

Every other run of both benches passes at each N, ``+test=disable +seed=6``
at N = 3 included. The pattern runs stay in as listed misses
(``copy_rate`` and the ECO configuration's rows in ``signoff/pending``).
