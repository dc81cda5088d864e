Release 1.5: one make signoff from a clean checkout
===================================================

Release 1.5 is commit 90c616c: release 1.3 with the allocator's load picks
and overdue neighbors (RTL 56181f9, ``copy-rate-load-picks.rst``), which
replace both copy-rate mends made since, and the top laid out again on the
released floorplan with the frozen slices and a setup margin of 35 ps in the
top's repairs. The slices are those of release 1.3. The name 1.4 went to a
clean run of f6d5249 that did not finish. We cloned 90c616c into an empty
folder, linked an empty ``build/`` and ran ``make signoff
SIGNOFF_FLAGS=--record`` with an empty ``HOME`` and no other flag (sign-off
command 1.6d, eight threads for the sign-off runs, four for the layouts).
It took 3 h 45 min. ``runs/signoff.csv`` is the one that run recorded.

Verdicts
--------

::

  SIGNOFF PASS bre_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bre_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS bre_slice-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bre_top-eco: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  FAIL  RAM clock: 2 of 16 RAM clock pins outside the window, worst gen_neighbor[1].u_ram_even.u_macro at slow -72.2 ps, 2.2 ps outside
  PASS  flat timing: worst setup 10.8 ps, worst hold 1.7 ps over 4 corner and mode sessions
  FAIL  flat timing interfaces: 9 of 40 interface corners outside the window (u_slice0 broadcast, u_slice1 broadcast, u_slice2 broadcast, u_slice3 broadcast, u_slice3 count, u_slice3 credit, u_slice3 return)
  PASS  scan shift bre_slice: 4 chains, 9972 scan flops, 2816 shift cycles at 10 ns      (ECO'd slice)
  PASS  four-state reset: control outputs known in 687 clk and 53 pclk cycles after reset, 3 APB reads
  PASS  flat timing: worst setup 5.9 ps, worst hold 1.1 ps over 4 corner and mode sessions      (ECO'd design)
  FAIL  flat timing interfaces: 9 of 40 interface corners outside the window (the same corners, ECO'd design)
  PASS  ECO clock arrival: register means within 2.0 ps of the frozen slice at slow and fast
  signoff: 7 passed, 3 failed

All four configurations sign off. The three failed steps of the project's
checks (own-checks, check-flat-timing and checks-eco) are the RAM clock
window, unchanged since release 1.3, and the flat timing window of both
designs, both listed in ``signoff/pending``. The other own checks passed:
scan shift of both levels (the top's 5 chains hold 8,197 flops), four-state
reset, SLVT share and utilization. Flat timing has 9 of 40 interface
corners outside the window on the frozen design, against 5 in release 1.3:
the broadcast capture of every slice and ``u_slice3``'s count, credit and
return lanes, which the new top's clock delay cells and repairs moved. Flat
setup and hold pass on both designs.

.. list-table:: Sign-off configurations
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS (ps)
     - hold at FF (ps)
     - other figures
   * - ``bre_slice``
     - SIGNOFF PASS, 27 passed
     - +10.0
     - +1.7
     - IR drop 0.40%, power 61.7 mW, mutants 28 of 30 (one more proved
       equivalent) and 19 of 20, coverage 100 % and 100 %
   * - ``bre_top``
     - SIGNOFF PASS, 28 passed
     - +9.6
     - +11.1
     - IR drop 1.00%, clock slew 36.3 ps, power 250.4 mW with the slices,
       bench 16 of 16 (copy rate worst port and engine 1.000 over its runs),
       mutants 28 of 30 and 17 of 20, coverage 100 % and 99.5 %
   * - ``bre_slice-eco``
     - SIGNOFF PASS, 28 passed
     - +7.9
     - +1.1
     - IR drop 0.40%, mutants 28 of 30 (one more proved equivalent) and 19
       of 20, coverage 100 % and 100 %, no frozen item changed
   * - ``bre_top-eco``
     - SIGNOFF PASS, 28 passed
     - +8.7
     - +11.1
     - IR drop 1.00%, power 250.5 mW, bench 16 of 16 (worst port and engine
       1.000), mutants 28 of 30 and 18 of 20, coverage 100 % and 99.5 %

The top's four surviving mutants: ``load_start_next[61]`` inverted and
``~starved_q[p]`` stuck at 1 in slice 2's order for port 0 (all draw),
``count_many[14]`` stuck at 1 in the allocator's queued term and a receive
FIFO's ``head_write`` stuck at 0 in slice 1 (control draw). The first
changes only where port 3's load pick starts when the map gives it neighbor
13, which the sign-off bench's maps do not; the third is caught by
``+test=four_copies`` in ``make bench-eco-all`` (6 of 6 seeds at N = 4), a
run that the sign-off bench does not hold. The second is the survivor of
release 1.4's run, and the fourth a RAM-write survivor of the slice.

Against the README of the release
---------------------------------

The README before the run ended (commit 7d5cb26, which changed only
documents after 90c616c) gave the main build's figures for the top:

.. list-table::
   :header-rows: 1

   * - item
     - README before the run (7d5cb26)
     - run of 90c616c
   * - ``bre_top``
     - setup +9.6 ps, hold +11.1 ps (``--only parasitics,slack``)
     - SIGNOFF PASS with the same slacks
   * - ``bre_top-eco``
     - setup +8.7 ps, hold +11.1 ps (``--only parasitics,slack``)
     - SIGNOFF PASS with the same slacks
   * - top mutants and coverage
     - not run on this top
     - 28 of 30 and 17 of 20, 100 % and 99.5 %
   * - power and IR drop with the slices
     - not measured on this top
     - 250.4 mW, 1.00 %
   * - project's own checks
     - not run on this top
     - RAM clock 2 of 16 outside (as release 1.3), flat timing 9 of 40 outside on both designs, the rest pass
   * - clean ``make signoff`` and ``make handoff``
     - not run yet
     - this run; all 24 views

Hand-off
--------

``make handoff`` in the clean checkout, on the run's databases (the ECO's
folders), wrote all 24 views, with the manifest naming each file's
source.
