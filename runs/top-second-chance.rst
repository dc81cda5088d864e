Top: implemented again with the allocator's second chance
=========================================================

The second chance adds 440 cells on the allocator's cone, all in the top's
own logic, so the top went through its flow again from synthesis (commit
2bd9841's RTL; the layout is the same for the RTL of the trial, whose
synthesis gave a byte-identical netlist). The floorplan, outline, pins, port
budgets and clock plan are those of release 1.1, and the slices are the
frozen views, GDS and DEF, untouched. Main build, ``make layout-top
layout-eco`` with four router threads, flow commit d8c0b2a, which added the
allocator's path to each stage's report.

Flow against sign-off
---------------------

.. list-table:: Worst slack, ps (setup at SS, hold at FF)
   :header-rows: 1

   * - stage
     - setup
     - hold
     - allocator setup
   * - placement (one corner, placement parasitics)
     - +72.2
     - -5.8
     - +74.9
   * - clock tree, after repair (placement parasitics)
     - -40.4
     - +7.6
     - +10.0
   * - global route, after repair
     - +13.6
     - +10.3
     - +16.1
   * - routed ECO stage, extracted
     - +12.6
     - +9.8
     - +12.6
   * - sign-off (whole run, ``bre_top``)
     - +8.4
     - +9.4
     - +8.4

The clock stage's worst path, -40.4 ps, runs from ``grant_out_q[25]`` across
``u_slice1`` to ``u_slice3``'s ``grant[1]``, where the crossing receiver is
timed on the placement's average wire. Global routing puts it on M6, and the
route stage's repair closes it. From the route stage on the worst path is the
allocator's, from a slice's ``req_count`` to a builder credit
(``credit_q[2][1]``), which the retry now feeds. The sign-off reads it 4.2 ps
worse than the routed ECO stage, as the stage's extraction has no cut
resistance. Hold at sign-off is a builder's internal path
(``data_q[77]`` to ``head_q[91]``). The routed ECO stage added or resized
1,483 cells and routed 2,962 nets again. Global routing had no overflow,
and the router left no violation.

The sign-off run (``signoff run signoff/bre_top.toml``, its own output
folder) passed every check but these: ``levels``, since a run outside the
build finds no run of the slice; ``record``, since its setup slack and power
differ from release 1.1's record (the power leaves out the slices without
their run); and the bench, coverage, mutants and gate-level rows, which
failed on the pending rows that the old RTL needed and on the bench's first
FIGURE format. A second run of the bench, coverage and mutants with the bench
of the following commit passed: 16 of 16 bench items, lines 100 %, branches
99.4 %, mutants 30 of 30 and 18 of 20.

Equivalence of the top's netlist with the RTL (``make eq-top``) is
EQUIVALENT. ``make check-scan-top`` shifts 5 chains (7,951 flops),
``make check-fourstate`` passes, and the SLVT share is 6.6 % placed and
10.0 % after the routed ECO stage.

Flat timing
-----------

``make check-flat-timing`` on release 1.1's slice sign-off (the frozen slice
is the same) and this top's: setup +10.8 ps at SS, hold +1.7 ps at FF, both
inside the slice as before, and 15 of 40 interface corners outside the
plan's window, against 6 in release 1.1. The top's tree now brings each
slice's clock pin to the point where the view's insertion meets the spine's
registers (gaps of -4.0 to +0.1 ps at SS after the ECO stage, against +3.6 to
+32.6 ps in release 1.1). The view gives the slice's latest register,
333.2 ps at SS, while its registers' mean is 319.8 ps at sign-off, so the
slices' registers land 12 ps early against the mean and the spine's 13 ps
late. Centering them would take that skew from the allocator's path, which
launches in the slices and captures in the spine and has 8.4 ps at
sign-off, so the window and the allocator's setup cannot both be met on this
layout. Not tried here.

Not run: the top's sign-off gate-level runs with the final bench (the whole
run's passed with the earlier bench); drc was run whole, on 331 of 1,653
windows, as the sign-off draws them.
