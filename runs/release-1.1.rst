Release 1.1: one make signoff from a clean checkout
===================================================

Release 1.1 is commit e06dd56. We cloned it into an empty folder, linked an
empty ``build/`` and ran ``make signoff SIGNOFF_FLAGS=--record`` with an
empty ``HOME`` and no other flag (sign-off command 1.6d, eight threads for
the sign-off runs, four for the layouts). It took 3 h 2 min.
``runs/signoff.csv`` is the one that run recorded. The ECO'd slice's DEF,
the frozen slice's DEF and the top's DEF are byte for byte those of the
main build of the same flow.

Without ``ALLOW_DIRTY_ROUTE`` the slice's route stage went on within the
plan's overflow bound, and every routed stage ended with no marker of the
router's rule check::

  global route: overflow 6 tracks on M2 to M5, bound 9
  global route, repaired: overflow 9 tracks on M2 to M5, bound 9
  route check: 0 markers                 (slice, routed ECO stage)
  route check: 0 markers                 (top, routed ECO stage)
  route check: 0 markers                 (disable ECO stage)
  disable: nets routed anew: 234 taken by this stage (139 new, 95 on a changed pin), 6 untouched nets moved by the router

Extraction ran without leave for connection faults at every stage. Both
stops were seen to act on bad inputs: the bound stopped a stand-in overflow
of 10.2 tracks (``global route overflow of 10 tracks is above the bound of
9``), and the route check stopped the first trial of the held-wire stage on
eight markers between two RAMs' obstructions before it was made to count
only markers that name a net (``runs/slice-eco.rst``), and counts 311 such
markers in a rule-check report of the stage before the held wires.

Verdicts
--------

::

  SIGNOFF PASS bre_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bre_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS bre_slice-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bre_top-eco: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  own checks: 5 passed, 1 failed
  FAIL  RAM clock: 2 of 16 RAM clock pins outside the window, worst gen_neighbor[1].u_ram_even.u_macro at slow -72.2 ps, 2.2 ps outside
  PASS  flat timing: worst setup 10.8 ps, worst hold 1.7 ps over 4 corner and mode sessions
  FAIL  flat timing interfaces: 6 of 40 interface corners outside the window (u_slice0 broadcast, u_slice1 broadcast, u_slice2 broadcast, u_slice3 count, u_slice3 credit, u_slice3 return)
  EQUIVALENT (the ECO'd routed netlist against the patched RTL)
  PASS  scan shift bre_slice: 4 chains, 9972 scan flops, 2815 shift cycles at 10 ns      (ECO'd slice)
  PASS  four-state reset: control outputs known in 687 clk and 53 pclk cycles after reset, 3 APB reads
  PASS  flat timing: worst setup 5.8 ps, worst hold 1.4 ps over 4 corner and mode sessions      (ECO'd design)
  FAIL  flat timing interfaces: 14 of 40 interface corners outside the window (...)            (ECO'd design)
  signoff: 7 passed, 3 failed

All four configurations sign off. The three failed steps (own-checks,
check-flat-timing and checks-eco) are the RAM clock window and the flat
timing window, both listed in ``signoff/pending``.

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
     - IR drop 0.40%, clock slew 37.9 ps
   * - ``bre_top``
     - SIGNOFF PASS, 28 passed
     - +31.4
     - +12.5
     - IR drop 1.00%, clock slew 35.6 ps
   * - ``bre_slice-eco``
     - SIGNOFF PASS, 28 passed
     - +7.6
     - +1.3
     - 139 cells added, 0 moved, 240 nets rerouted, clock slew 38.6 ps
   * - ``bre_top-eco``
     - SIGNOFF PASS, 28 passed
     - +24.0 (minimum period at the slices' clock pins +4.2)
     - +12.5
     - IR drop 1.00%

Against the README of the release
---------------------------------

The README of e06dd56 gave these figures, from release 1.0 and from the
trial and partial runs on the main build that came after it. The run of the
release gave:

.. list-table::
   :header-rows: 1

   * - item
     - README of e06dd56
     - run of e06dd56
   * - ``bre_slice`` and ``bre_top``
     - SIGNOFF PASS, setup +10.0 and +31.4 ps, hold +1.7 and +12.5 ps
       (release 1.0)
     - the same
   * - nets rerouted by the disable ECO
     - 240 in a trial of the stage (139 new, 95 on a changed pin, 6 moved),
       not yet judged by the sign-off command
     - 240 at sign-off, with 139 cells added and none moved
   * - ECO'd slice's setup at SS
     - -0.9 ps on the stage's own extraction
     - +7.6 ps at sign-off, hold +1.3 ps
   * - ``bre_top-eco``
     - minimum period at the slices' clock pins +4.1 ps (the stage before
       the held wires, judged on the main build)
     - +4.2 ps, setup +24.0 ps, hold +12.5 ps, SIGNOFF PASS
   * - flat timing of the frozen design
     - setup +10.8 ps, hold +1.7 ps, 6 of 40 interface corners outside
     - the same
   * - flat timing of the ECO'd design
     - setup +8.3 ps, hold +0.8 ps, 9 of 40 outside (the stage before the
       held wires)
     - setup +5.8 ps, hold +1.4 ps, 14 of 40 outside
   * - RAM clock arrival
     - 2 of 16 pins outside, 2.2 ps at most
     - the same
   * - route stage without ``ALLOW_DIRTY_ROUTE``
     - no clean run made without it
     - 6 and 9 tracks of overflow within the bound of 9, no router marker,
       no connection fault

The ECO'd design's flat window is worse than the README said. The held wires
make the clock nets on a changed pin (the ten parent nets of the leaf buffer
copies) route round the frozen wires, and the ECO'd slice's registers are
clocked later on average: 327.4 ps at SS against 319.8 ps in the frozen
slice. The spine's launching registers then lie early against the mean, and
the grant interfaces of all four slices join the broadcast ones outside the
window. Setup and hold of the flat design still pass. A fix rebuilds part of
a frozen level's clock tree or routes those clock nets with the held wires
released around them, and is left for a later release.

Hand-off
--------

``make handoff`` on the run's databases (the ECO's folders) wrote all 24
views, with the manifest naming each file's source.
