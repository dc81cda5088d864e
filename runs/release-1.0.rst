Release 1.0: one make signoff from a clean checkout
===================================================

Release 1.0 is commit 8f55934. We cloned it into an empty folder, linked an
empty ``build/`` and ran ``make signoff ALLOW_DIRTY_ROUTE=1
SIGNOFF_FLAGS=--record`` with an empty ``HOME`` (sign-off command 1.6d, eight
threads for the sign-off runs, four for the layouts). It took 2 h 48 min. The
layouts came out as those of the runs before it: the slice's synthesis and
placement databases are byte for byte those of the main build of the same
commit. ``runs/signoff.csv`` is the one that run recorded.

Verdicts
--------

::

  SIGNOFF PASS bre_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bre_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  FAIL  clocks       10 of 11 items passed, 2804 s
          fail pending/*: nothing fails under the pending row bre_slice-eco:clocks: remove the row
  OPEN  goals        3 of 4 items passed, 0 s
          fail nets_rerouted: 628 (at most 600) [open: ...]
  SIGNOFF FAIL bre_slice-eco (not signed off): 26 passed; failed: clocks; open: goals; ...
  FAIL  slack        35 of 36 items passed, 330 s
          fail min_period/func/SS: -0.031244 ns (at least 0), u_slice0/clk; 4 of 4 endpoints miss, by 0.125 ns in all
  SIGNOFF FAIL bre_top-eco (not signed off): 25 passed; failed: slack; open: frozen, levels, goals; ...
  own checks: 5 passed, 1 failed
  FAIL  RAM clock: 2 of 16 RAM clock pins outside the window, worst gen_neighbor[1].u_ram_even.u_macro at slow -72.2 ps, 2.2 ps outside
  PASS  flat timing: worst setup 10.8 ps, worst hold 1.7 ps over 4 corner and mode sessions
  FAIL  flat timing interfaces: 6 of 40 interface corners outside the window (u_slice0 broadcast, u_slice1 broadcast, u_slice2 broadcast, u_slice3 count, u_slice3 credit, u_slice3 return)
  FAIL  flat timing: worst setup -15.5 ps, worst hold 1.4 ps over 4 corner and mode sessions     (ECO'd design)
  FAIL  flat timing interfaces: 6 of 40 interface corners outside the window (...)               (ECO'd design)
  signoff: 5 passed, 5 failed

Against the README of the release
---------------------------------

The README of 8f55934 quoted the clean run of 8f6d228, since the two differ
only in the ECO stage's choice of clock leaves. The run of the release
differs from it in these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - README of 8f55934 (run of 8f6d228)
     - run of 8f55934
   * - ``bre_slice-eco`` clock slew at TT
     - 64.8 ps (limit 60 ps), clocks failed
     - 42.9 ps; clocks failed only on the pending row, which no longer
       named a miss
   * - ``bre_slice-eco`` nets rerouted
     - 663 (a scratch count)
     - 628 (limit 600)
   * - ``bre_slice-eco`` setup at SS
     - +9.8 ps
     - +0.4 ps
   * - ``bre_top-eco`` slack
     - passed
     - failed: minimum period at the slices' clock pins -31.2 ps, from the
       ECO'd slice's view (919.2 ps)
   * - flat timing of the ECO'd design
     - setup +9.1 ps, hold +1.3 ps, 10 of 40 interface corners outside
     - setup -15.5 ps, hold +1.4 ps, 6 of 40 outside

The frozen levels, the own checks and the flat timing of the frozen design
gave the figures that the README quoted.

Cause of the new misses
-----------------------

Choosing each new flop's leaf by its slowest edge after legalization put
``u_rx.gen_entry[3].disable_q[1]`` on a leaf 42 um from its place. The leaf's
wire grew and clocked that leaf's registers late, and their paths into the
neighbor queues lost setup: -31.5 ps on the ECO stage's own extraction,
+0.4 ps at sign-off of the slice, -15.5 ps in flat timing. The slice's
timing view takes its minimum period from the stage's extraction, 919.2 ps
against the 888 ps clock, and the top's check of its slices' clock pins
fails on it. The fix after the release (``runs/slice-eco.rst``) gives each
new flop a copy of its leaf buffer.

The README's tables of the release
----------------------------------

The README gives the status of release 1.0 in short. These are its tables
of that release, from the run above.

.. list-table:: Sign-off configurations
   :header-rows: 1

   * - configuration
     - verdict
     - passed
     - failing or open checks
   * - ``bre_slice``
     - SIGNOFF PASS
     - 27
     - None. Setup +10.0 ps at SS, hold +1.7 ps at FF.
   * - ``bre_top``
     - SIGNOFF PASS
     - 28
     - None. Setup +31.4 ps at SS, hold +12.5 ps at FF.
   * - ``bre_slice-eco``
     - SIGNOFF FAIL
     - 26
     - ``clocks`` failed because the pending row ``bre_slice-eco:clocks``
       no longer named a miss (clock slew 42.9 ps against 60 ps).
       ``goals`` was open with 628 nets rerouted against at most 600, 128
       cells added and none moved. Setup +0.4 ps and hold +1.4 ps, with
       routing, LVS and DRC clean.
   * - ``bre_top-eco``
     - SIGNOFF FAIL
     - 25
     - ``slack`` failed on the minimum period at the slices' clock pins,
       -31.2 ps at SS, because the ECO'd slice's view asks 919.2 ps.
       ``levels`` was open because the ECO'd slice's run said FAIL.
       ``frozen`` and ``goals`` were open on two ``tool:`` rows, which were
       removed later together with the top's ``[frozen]`` table, since the
       ECO changes nothing of the top's layout. Setup +30.9 ps, hold
       +12.5 ps.

The run ended ``signoff: 5 passed, 5 failed``, and the failed steps were
signoff-slice-eco, signoff-top-eco, own-checks, check-flat-timing and
checks-eco.

.. list-table:: The project's own checks in the same run
   :header-rows: 1

   * - check
     - result
   * - ``make own-checks``
     - 5 of 6 pass (scan shift of both levels, four-state reset, SLVT
       share and utilization). The RAM clock arrival misses the plan's
       window on 2 of 16 pins, by 2.2 ps at most.
   * - ``make check-flat-timing``
     - Setup +10.8 ps at SS and hold +1.7 ps at FF pass. 6 of 40 interface
       corners lie outside the port-register window (a miss).
   * - ``make checks-eco``
     - The ECO'd routed netlist is equivalent to the patched RTL, its four
       chains shift and the four-state reset passes. The top's layout under
       the ECO equalled its frozen start, a comparison that was removed
       later for the same reason as the ``tool:`` rows. Flat timing of the
       ECO'd design misses setup by 15.5 ps at SS (hold +1.4 ps), and 6 of
       40 interface corners lie outside the window.

On the main build of the same databases, outside that run, ``make handoff``
rebuilt all 24 views and ``.ci/run`` passed 7 of 7 steps with an empty
``HOME``.

After the release
-----------------

The disable stage of commit 9e307dd, which puts each new flop on a copy of
its nearest leaf buffer, was judged on the main build with the
configuration of commit c769f68 for the frozen check. These runs are not a
clean ``make signoff``. This is the README's table of them.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``bre_slice-eco``, whole run (configuration before c769f68)
     - SIGNOFF FAIL with 28 passed. ``frozen`` failed only on the twelve
       leaf copies, which c769f68 lists as exceptions with their reason.
       ``goals`` was open with 657 nets rerouted against 600, 139 cells
       added and none moved. Setup +9.0 ps, hold +0.7 ps, clock slew
       50.2 ps.
   * - ``bre_slice-eco --only frozen,goals`` (c769f68)
     - ``frozen`` passes, and ``nets_rerouted`` (657) stays open.
   * - ``bre_top-eco --only slack``
     - Passes with setup +30.6 ps, hold +12.5 ps and the minimum period at
       the slices' clock pins +4.1 ps.
   * - ``make check-flat-timing`` on those runs
     - Setup +8.3 ps and hold +0.8 ps pass. 9 of 40 interface corners lie
       outside the window (a miss).
   * - ``make eco-disable-eq-slice``, ``make eco-disable-scan-slice``
     - The routed netlist is equivalent to the patched RTL, and the four
       chains shift.
