Release 1.2: one make signoff from a clean checkout
===================================================

Release 1.2 is commit 3f9b1b2: release 1.1 with the allocator's second chance
(review C5) in the spine, the top implemented again on the released
floorplan, and the disable stage that keeps the frozen clock's timing. We
cloned it into an empty folder, linked an empty ``build/`` and ran
``make signoff SIGNOFF_FLAGS=--record`` with an empty ``HOME`` and no other
flag (sign-off command 1.6d, eight threads for the sign-off runs, four for
the layouts). It took 2 h 43 min. ``runs/signoff.csv`` is the one that run
recorded. The frozen slice's DEF, the ECO'd slice's DEF and the top's DEF are
byte for byte those of the main build of the same commit.

Every routed stage ended within the plan's overflow bound and with no
marker of the router's rule check::

  global route: overflow 6 tracks on M2 to M5, bound 9
  global route, repaired: overflow 9 tracks on M2 to M5, bound 9
  route check: 0 markers                 (slice, routed ECO stage)
  route check: 0 markers                 (top, routed ECO stage)
  route check: 0 markers                 (disable ECO stage)
  disable: 134 cells added, 0 cells moved, 227 nets routed again

Verdicts
--------

::

  SIGNOFF PASS bre_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bre_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS bre_slice-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN bre_top-eco (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, faults, record
  own checks: 5 passed, 1 failed
  FAIL  RAM clock: 2 of 16 RAM clock pins outside the window, worst gen_neighbor[1].u_ram_even.u_macro at slow -72.2 ps, 2.2 ps outside
  PASS  flat timing: worst setup 10.8 ps, worst hold 1.7 ps over 4 corner and mode sessions
  FAIL  flat timing interfaces: 15 of 40 interface corners outside the window (u_slice0 broadcast, u_slice0 count, u_slice0 return, u_slice1 count, u_slice1 credit, u_slice1 return, u_slice2 count, u_slice2 return, u_slice3 count, u_slice3 return)
  EQUIVALENT (the ECO'd routed netlist against the patched RTL)
  PASS  scan shift bre_slice: 4 chains, 9972 scan flops, 2816 shift cycles at 10 ns      (ECO'd slice)
  PASS  four-state reset: control outputs known in 687 clk and 53 pclk cycles after reset, 3 APB reads
  PASS  flat timing: worst setup 5.9 ps, worst hold 1.1 ps over 4 corner and mode sessions      (ECO'd design)
  FAIL  flat timing interfaces: 11 of 40 interface corners outside the window (...)            (ECO'd design)
  PASS  ECO clock arrival: register means within 2.0 ps of the frozen slice at slow and fast
  signoff: 7 passed, 3 failed

``bre_slice``, ``bre_top`` and ``bre_slice-eco`` sign off. ``bre_top-eco``
passes every layout, timing, equivalence and power check and is open on its
bench: the run ``+test=disable_reset,disable_patterns +seed=7 +patterns=21``
fails the copy rate (16 rate errors; the first, port 0 in 933 of the 1,000
cycles offered to it in a window), and coverage, mutants and the gate-level
runs cannot pass while it fails. All four open items stand in
``signoff/pending`` under ``copy_rate``. The three failed steps of the
project's checks (own-checks, check-flat-timing and checks-eco) are the RAM
clock window and the flat timing window of both designs, also listed there.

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
     - IR drop 0.40%, clock slew 37.9 ps, mutants 28 of 30 (one more
       proved equivalent) and 19 of 20, coverage 100 % and 100 %
   * - ``bre_top``
     - SIGNOFF PASS, 28 passed
     - +8.4 (minimum period at the slices' clock pins +7.1)
     - +9.4
     - IR drop 1.00%, clock slew 32.3 ps, power 249.9 mW with the slices,
       bench 16 of 16 (copy rate worst port 0.991, engine 0.992 over its
       runs), mutants 30 of 30 and 18 of 20, coverage 100 % and 99.4 %
   * - ``bre_slice-eco``
     - SIGNOFF PASS, 28 passed
     - +7.9
     - +1.1
     - 134 cells added, 0 moved, 233 nets rerouted, clock slew 38.0 ps,
       mutants 28 of 30 and 19 of 20
   * - ``bre_top-eco``
     - SIGNOFF OPEN, 24 passed
     - +7.4 (minimum period at the slices' clock pins +3.7)
     - +9.4
     - IR drop 1.00%; bench 15 of 16, the pattern run failing

The slice's mutant survivors are the three of
``runs/mutant-slice-survivors.rst`` in both slice configurations: the two
that change only the timing of a RAM write, which the write-wait checker of
``make bench`` kills, and ``u_drain.lane_valid[1]`` stuck at 1, which
``make prove-return-valid`` proves equivalent.

The ECO'd slice's register clock, on the sign-off's parasitics (``make
check-eco-clock``): mean 320.4 ps against the frozen slice's 319.8 ps at SS
(+0.6 ps), 198.4 against 198.0 ps at FF (+0.4 ps).

Against the README of the release
---------------------------------

The README of 3f9b1b2 gave these figures, from release 1.1 and from the runs
on the main build that came after it. The run of the release gave:

.. list-table::
   :header-rows: 1

   * - item
     - README of 3f9b1b2
     - run of 3f9b1b2
   * - ``bre_slice``
     - SIGNOFF PASS, setup +10.0 ps, hold +1.7 ps (release 1.1; the slice is
       frozen)
     - the same
   * - ``bre_top``
     - every layout and timing check of its sign-off run passes, setup
       +8.4 ps, hold +9.4 ps, the allocator its worst path
     - SIGNOFF PASS with the same setup and hold, minimum period at the
       slices' clock pins +7.1 ps (+7.1 ps in release 1.1's README)
   * - ``bre_slice-eco``
     - SIGNOFF PASS on a copy of the main build, setup +7.9 ps, hold
       +1.1 ps, 134 cells added, none moved, 227 nets routed again
     - the same verdict and slacks; 233 nets rerouted by the sign-off's
       count (227 by the stage's)
   * - ``bre_top-eco``
     - a partial run: setup +7.4 ps, hold +9.4 ps, its pattern run open
     - the same slacks, SIGNOFF OPEN on the pattern run and the three checks
       that need it
   * - ECO'd slice's register clock against the frozen one
     - +0.6 ps at SS, +0.3 ps at FF (``make check-eco-clock`` on the stage's
       parasitics)
     - +0.6 ps at SS, +0.4 ps at FF, on the sign-off's
   * - copy rate under load
     - loaded and slice-disabled runs pass (worst port 0.991); random
       disable patterns miss, worst port 0.931 in the ECO sign-off run
     - loaded runs pass in the top's sign-off bench (worst port 0.991,
       engine 0.992); the pattern run fails with 16 rate errors
   * - mutants and coverage of the top
     - 30 of 30 and 18 of 20; 100 % and 99.4 %
     - the same
   * - flat timing of the frozen design
     - setup +10.8 ps, hold +1.7 ps, 15 of 40 interface corners outside
     - the same
   * - flat timing of the ECO'd design
     - not run
     - setup +5.9 ps, hold +1.1 ps, 11 of 40 outside (14 in release 1.1)
   * - RAM clock arrival
     - 2 of 16 pins outside, 2.2 ps at most
     - the same
   * - SLVT share
     - top 6.6 % placed, 10.0 % routed
     - the same; slice 6.8 % placed, 31.3 % routed
   * - scan
     - slice 4 x 2,490, 2,490 to 2,496 after the ECO; top 5 chains
     - the same; the top's 5 chains hold 7,951 flops
   * - size at synthesis
     - slice 29,553, top 25,413
     - the same

The run agrees with the README except for the ECO'd design's flat timing,
which the README gave as not run. On the ECO'd design 11 of 40 interface
corners lie outside the window, fewer than the 14 of release 1.1, since the
disable stage now leaves the frozen slice's clock within 0.6 ps. On the
frozen design the new top takes the window from 6 to 15 of 40: its tree
brings each slice's clock pin to the view's latest register, 13 ps after
the slice's registers' mean, so the slices' port registers come early
against the flat mean and the spine's late. Setup and hold of the flat
design pass on both designs.

Against release 1.1
-------------------

- Sign-off: the three configurations that passed in release 1.1 pass
  again. ``bre_top-eco`` passed in release 1.1 and is open now: the rate
  runs that the release 1.2 bench added (item 2 of the change) fail on the
  random disable patterns, with the second chance in and after four
  allocator variants (``runs/allocator-variants.rst``). The same runs fail
  on release 1.1's RTL, by more (worst port 0.846).
- Top setup at SS +31.4 to +8.4 ps, the minimum period at the slice pins
  +7.1 ps as before; hold +12.5 to +9.4 ps. The allocator's second chance
  takes the difference (``runs/top-second-chance.rst``).
- ECO'd slice: setup +7.6 to +7.9 ps, hold +1.3 to +1.1 ps, cells added 139
  to 134, nets rerouted 240 to 233.
- Flat timing window: frozen 6 to 15 of 40 (worse), ECO'd 14 to 11 of 40.
- RAM clock, scan, four-state, SLVT, utilization and equivalence as before.

Hand-off
--------

``make handoff`` on the run's databases (the ECO's folders) wrote all 24
views, with the manifest naming each file's source.
