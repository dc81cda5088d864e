Runs
====

Every layout run that decided something, in order. Slack is setup at SS
(WNS, TNS) and hold at SS, from placement estimates with ideal clocks. From
the clock tree on the clocks are propagated, hold is the worse of SS and FF,
and routed runs give slack on extracted wires. The area is that of cells and
macros (slices included at the top). Overflow is from global route. The DRC
count is the detailed router's. Commits name the RTL and flow that the run
used; runs marked "+" used the flow changes that their record describes,
before they were committed.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 8 8 8 9 6 9 10

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow (tracks)
     - DRC
     - area (um2)
     - commit
   * - `14 um channels <slice-channel-width.rst>`_
     - slice
     - global route
     - +26.6
     - 0
     - not measured
     - 720
     - none
     - not kept
     - before a82ffa8
   * - `24 um channels <slice-channel-width.rst>`_
     - slice
     - global route
     - +49.7
     - 0
     - not measured
     - 0
     - none
     - 18,090
     - a82ffa8
   * - `first top placement <top-first-placement.rst>`_
     - top
     - global route
     - -385.9
     - -5,479
     - not measured
     - 0
     - none
     - 140,255
     - a82ffa8, scratch constraints
   * - `six-deep queues, 24 um <slice-band-mouths.rst>`_
     - slice
     - global route
     - +41.7
     - 0
     - -5.4
     - 0
     - none
     - 18,758
     - aa4bfae
   * - `hard channel keep-outs <slice-band-mouths.rst>`_
     - slice
     - global route
     - +60.6
     - 0
     - -5.3
     - 0
     - none
     - 18,729
     - aa4bfae +
   * - `waist at 80 %, 18 um <slice-band-mouths.rst>`_
     - slice
     - global route
     - -28.9
     - -28.9
     - not measured
     - 0
     - none
     - 18,762
     - aa4bfae +
   * - `waist closed, 18 um <slice-band-mouths.rst>`_
     - slice
     - global route
     - -50.4
     - -97.6
     - not measured
     - 0
     - none
     - 18,788
     - aa4bfae +
   * - `waist closed, 20 um <slice-band-mouths.rst>`_
     - slice
     - global route
     - +44.2
     - 0
     - not measured
     - 0
     - none
     - 18,800
     - aa4bfae +
   * - `waist closed, 22 um, 10 um gaps <slice-band-mouths.rst>`_
     - slice
     - global route
     - +64.6
     - 0
     - not measured
     - 0
     - none
     - 18,797
     - aa4bfae +
   * - `waist closed, 22 um <slice-band-mouths.rst>`_
     - slice
     - global route
     - +6.4
     - 0
     - -5.3
     - 0
     - none
     - 18,738
     - aa4bfae +
   * - `gated scan, one repair round <top-placement-repair.rst>`_
     - top
     - global route
     - -59.4
     - -59.4
     - -5.3
     - 0
     - none
     - 145,491
     - dfd8cdb +
   * - `two repair rounds <top-placement-repair.rst>`_
     - top
     - global route
     - +7.9
     - 0
     - -0.1
     - 0
     - none
     - 145,548
     - dfd8cdb +
   * - `two repair rounds <top-placement-repair.rst>`_
     - top
     - global route
     - -9.9
     - -17.2
     - +0.1
     - 0
     - none
     - 145,512
     - a712bb2 +
   * - `committed constraints <top-placement-repair.rst>`_
     - top
     - global route
     - -474.9
     - -9,483
     - 0.0
     - 0
     - none
     - 145,430
     - a712bb2 +
   * - `slice chains gated <top-grant-band.rst>`_
     - top
     - global route
     - -43.8
     - -510
     - +0.03
     - 0
     - none
     - 145,544
     - e2d1dab +
   * - `grant registers in the spine <top-grant-band.rst>`_
     - top
     - global route
     - +14.8
     - 0
     - +0.6
     - 0
     - none
     - 145,547
     - e2d1dab +
   * - `LVT clock tree <top-back-end.rst>`_
     - top
     - clock tree
     - -77.9
     - -1,858
     - +7.9
     - not routed
     - none
     - 146,000
     - e2d1dab +
   * - `SLVT clock tree, grant band <top-back-end.rst>`_
     - top
     - clock tree
     - -0.6
     - -0.6
     - +7.6
     - not routed
     - none
     - 145,940
     - e2d1dab +
   * - `routed, margins open <top-back-end.rst>`_
     - top
     - detailed route
     - +17.8
     - 0
     - +8.2
     - 0
     - 0
     - 146,196
     - e2d1dab +
   * - `M2 and M4 closed beside the slices, ECO <top-back-end.rst>`_
     - top
     - ECO
     - +23.7
     - 0
     - +11.4
     - 0
     - 0
     - 146,254
     - e2d1dab +
   * - `all horizontal layers closed beside the slices, ECO <top-back-end.rst>`_
     - top
     - ECO
     - +7.8
     - 0
     - +11.2
     - 0
     - 0
     - 146,247
     - e2d1dab +
   * - `slices' clock pins balanced in the ECO <top-back-end.rst>`_
     - top
     - ECO
     - +21.7
     - 0
     - +11.2
     - 0
     - 0
     - 146,247
     - e2d1dab +
   * - `first route pass, committed flow <slice-routability.rst>`_
     - slice
     - detailed route, 8 rounds
     - -236.4
     - -319,033
     - +3.3
     - 5
     - 36,633
     - 19,789
     - before 4a20658
   * - `band density 0.50, routing capacity cut <slice-routability.rst>`_
     - slice
     - detailed route, 8 rounds
     - -240.0
     - -714,681
     - -0.8
     - 2 gcell edges
     - 189
     - 19,589
     - 4a20658 +
   * - `first whole sign-off, slice <slice-first-signoff.rst>`_
     - slice
     - sign-off
     - -74.9
     - not kept
     - +0.2
     - 0
     - 45,213
     - 19,789
     - 4a20658, RTL f26209f
   * - `first full pass, slice <first-full-pass.rst>`_
     - slice
     - sign-off
     - -302.0
     - -439,100
     - -1.7
     - 0
     - 275
     - 19,589
     - 3aac5a2, RTL c826edb
   * - `first full pass, top <first-full-pass.rst>`_
     - top
     - sign-off
     - -59.0
     - -1,782
     - +12.2
     - 0
     - 0
     - 160,105 (die)
     - 3aac5a2, RTL c826edb
   * - `RAM columns at a 4:1 strip <slice-strip-aspect.rst>`_
     - slice
     - clock tree
     - +31.9
     - 0
     - +1.5
     - 2
     - none
     - 19,419
     - 7534572 +, RTL fe5ea2e
   * - `repeaters across the inner slices, margins obstructed <top-closure.rst>`_
     - top
     - sign-off slack, electrical
     - -3.9
     - -3.9
     - +10.8
     - 0
     - 5
     - 146,298
     - ec81f70 +, netlist and slice views of 3aac5a2
   * - `grant crossings widened, scan_en tree kept <top-closure.rst>`_
     - top
     - sign-off slack, electrical, ir
     - +9.9
     - 0
     - +12.8
     - 0
     - 0
     - 146,209
     - 19ca1e2, netlist and slice views of 3aac5a2
   * - `A: write wait, scan by clock leaf <slice-closure.rst>`_
     - slice
     - detailed route, stopped
     - -273.0
     - -908,341
     - +2.9
     - 10
     - 6,538 (5 rounds)
     - not kept
     - c31e887, RTL 51a0d55
   * - `B: RAM columns, route stage <slice-strip-aspect.rst>`_
     - slice
     - global route, stopped on overflow
     - not reached
     - not reached
     - +27.5
     - 2,697 nets on 2,485 tracks
     - none
     - not kept
     - 95db8c6, RTL 51a0d55
   * - `C: run A to the end of the flow <slice-closure.rst>`_
     - slice
     - timing views
     - -88.6
     - -215,089
     - +2.1
     - 10
     - 2,138
     - 19,657
     - 95db8c6, RTL 51a0d55
   * - `D: RAM clock drivers in pockets <slice-closure.rst>`_
     - slice
     - global route
     - -238.5
     - -630,996
     - +4.4
     - 7
     - not run
     - not kept
     - 1c1f8d7, RTL 51a0d55
   * - `E: D with read gate regions <slice-closure.rst>`_
     - slice
     - global route
     - -319.5
     - -915,985
     - -23.8
     - 30
     - not run
     - not kept
     - 2d87786, RTL 51a0d55
   * - `F: pockets, RAM clocks 35 ps early <slice-closure.rst>`_
     - slice
     - timing views
     - -109.5
     - -39,023
     - +2.2
     - 9
     - 159
     - 19,552
     - bc23876, RTL 51a0d55
   * - `top on the slice views of run C <top-closure.rst>`_
     - top
     - timing, ECO
     - -39.8
     - -486
     - +12.3
     - 0
     - 0
     - 146,269
     - c0e4637, RTL c826edb
   * - `F after its routed ECO, sign-off <slice-closure.rst>`_
     - slice
     - sign-off
     - -108.3
     - -13,170
     - +2.2
     - 9
     - 46 (sign-off markers)
     - 19,552 + 44 cells
     - 94d01a0, RTL 51a0d55
   * - `disable ECO on run F <slice-eco.rst>`_
     - slice
     - ECO'd layout, timing views
     - -114.0
     - -43,315
     - +2.3
     - none
     - 50 (router)
     - 132 cells added
     - 61ac8e4, RTL 51a0d55 + eco/
   * - `disable ECO on run F, sign-off <slice-eco.rst>`_
     - slice
     - sign-off (bre_slice-eco)
     - -111.8
     - -14,520
     - +2.1
     - none
     - 171 (sign-off markers)
     - 132 cells added
     - 61ac8e4, RTL 51a0d55 + eco/
   * - `top with the ECO'd slice, sign-off <top-closure.rst>`_
     - top
     - sign-off (bre_top-eco)
     - -87.0
     - -1,036
     - +11.4
     - 0
     - 0
     - 160,105 (die)
     - 61ac8e4, RTL c826edb
   * - `G: grant split at placement, RAMs abutted <slice-closure.rst>`_
     - slice
     - routed ECO stage
     - -238.4
     - -392,840
     - +2.5
     - 6
     - 405
     - 19,548
     - a branch from 4b69903, not merged
   * - `Q: queue regions, best of three tries <slice-closure.rst>`_
     - slice
     - placement
     - -54.9
     - not kept
     - not measured
     - 11,145
     - none
     - not kept
     - a branch from 4b69903, not merged
   * - `F with the grant loads at the root, sign-off <slice-closure.rst>`_
     - slice
     - sign-off (bre_slice)
     - -62.4
     - -13,750
     - +1.8
     - 9
     - 68 (sign-off markers)
     - 19,552 + 43 cells
     - cbfb532, RTL 51a0d55
   * - `top on the slice of commit cbfb532, sign-off <top-closure.rst>`_
     - top
     - sign-off (bre_top)
     - +22.6 (minimum period -77.0)
     - 0
     - +11.4
     - 0
     - 0
     - 160,105 (die)
     - 746ca9d, RTL c826edb
   * - `disable ECO on commit cbfb532, sign-off <slice-eco.rst>`_
     - slice
     - sign-off (bre_slice-eco)
     - -65.0
     - -16,560
     - +1.7
     - 9
     - 154 (sign-off markers)
     - 128 cells added
     - cbfb532, RTL 51a0d55 + eco/
   * - `top with that ECO'd slice, sign-off <top-closure.rst>`_
     - top
     - sign-off (bre_top-eco)
     - +22.0 (minimum period -78.3)
     - 0
     - +11.4
     - 0
     - 0
     - 160,105 (die)
     - 746ca9d, RTL c826edb
   * - `H: stage pointer copies <slice-closure.rst>`_
     - slice
     - routed ECO stage
     - -19.3
     - -300
     - +2.4
     - 9
     - 406
     - 19,645
     - 4716ac3, flow of run F
   * - `H1: H, every mouth corner kept free <slice-closure.rst>`_
     - slice
     - routed ECO stage
     - -84.0
     - -61,400
     - +1.9
     - 9
     - 47
     - 19,336
     - dfb80e1
   * - `H3: H1, RAMs a site apart <slice-closure.rst>`_
     - slice
     - routed ECO stage
     - -80.3
     - -6,200
     - +2.9
     - 7
     - 72
     - 19,414
     - dfb80e1 +
   * - `H5: H3, higher effort, area priced lower <slice-closure.rst>`_
     - slice
     - routed ECO stage
     - -128.7
     - -285,400
     - +1.0
     - 10
     - 1,544
     - 19,570
     - dfb80e1 +
   * - `H6: H, east mouth corners kept free <slice-closure.rst>`_
     - slice
     - routed ECO stage
     - -70.4
     - -27,500
     - +0.9
     - 9
     - 8
     - 19,448
     - 4a568dd
   * - `H7: H6, RAMs a site apart <slice-closure.rst>`_
     - slice
     - routed ECO stage
     - -105.7
     - -152,100
     - +2.3
     - 8
     - not measured
     - 19,394
     - 4a568dd +
   * - `H6b: H6, routed timing repair, route to its end (taken) <slice-closure.rst>`_
     - slice
     - routed ECO stage
     - +6.0
     - 0
     - +1.4
     - 9
     - 0
     - 19,454
     - 0e48805 (merged as c6c5d2d)
   * - `H6b, sign-off <slice-closure.rst>`_
     - slice
     - sign-off (bre_slice), SIGNOFF PASS
     - +10.0
     - 0
     - +1.7
     - 9
     - 0
     - 6,930 cells
     - c6c5d2d, RTL 4716ac3
   * - `top on run H6b, sign-off <top-closure.rst>`_
     - top
     - sign-off (bre_top), SIGNOFF PASS
     - +31.4 (minimum period +7.1)
     - 0
     - +12.5
     - 0
     - 0
     - 160,105 (die)
     - 14d2d22
   * - `disable ECO on run H6b, sign-off <slice-eco.rst>`_
     - slice
     - sign-off (bre_slice-eco), goals missed
     - +7.5
     - 0
     - +1.3
     - 9
     - 0
     - 143 cells added
     - c6c5d2d + eco/
   * - `top with that ECO'd slice, sign-off <top-closure.rst>`_
     - top
     - sign-off (bre_top-eco)
     - +30.9 (minimum period +5.0)
     - 0
     - +12.5
     - 0
     - 0
     - 160,105 (die)
     - 14d2d22
   * - `flat window trials <top-flat-window.rst>`_
     - top
     - routed ECO stage, trials not kept
     - +10.8 (flat)
     - 0
     - +1.7 (flat)
     - not run
     - not counted
     - 160,105 (die)
     - 8f55934 + trial edits
   * - `copy rate: second chance <copy-rate-second-chance.rst>`_
     - top
     - placement, trial not kept
     - +72.2 (allocator +74.9)
     - 0
     - not measured
     - not run
     - not run
     - 145,686
     - 8f55934 + patch
   * - `release 1.0, clean make signoff <release-1.0.rst>`_
     - both
     - sign-off, all four configurations
     - slice +10.0, top +31.4; ECO'd slice +0.4
     - 0
     - +1.7, +12.5; ECO'd slice +1.4
     - global route 6 to 9 (dirty route allowed)
     - 0
     - 34,880 and 160,105 (die)
     - 8f55934
   * - `disable stage with leaf copies <slice-eco.rst>`_
     - slice
     - sign-off (bre_slice-eco) on the main build
     - +9.0
     - 0
     - +0.7
     - global route 6 to 9 (dirty route allowed)
     - 0
     - 139 cells added
     - 9e307dd, c769f68
   * - `disable stage, held wires, trial <slice-eco.rst>`_
     - slice
     - ECO'd layout, stage's own extraction
     - -0.9
     - -2.4
     - +0.7
     - global route 6 and 9 (bound 9)
     - 0 (route check)
     - 139 cells added, 240 nets with new wires
     - a15995b
   * - `release 1.1, clean make signoff <release-1.1.rst>`_
     - both
     - sign-off, all four configurations SIGNOFF PASS
     - slice +10.0, top +31.4; ECO'd slice +7.6, top +24.0
     - 0
     - +1.7, +12.5; ECO'd slice +1.3, top +12.5
     - global route 6 and 9 (bound 9, no dirty-route flag)
     - 0
     - 34,880 and 160,105 (die)
     - e06dd56
   * - `copy-rate windows in the bench <copy-rate-bench.rst>`_
     - top
     - RTL bench, 10 of 12 sign-off runs pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - c589ea1 on RTL 03846f1
   * - `top with the second chance <top-second-chance.rst>`_
     - top
     - sign-off (own folder), every layout check passes
     - +8.4 (sign-off), +12.6 (routed ECO stage)
     - 0
     - +9.4 (sign-off)
     - 0 (M2 to M7)
     - 0
     - 160,105 (die)
     - 2bd9841, flow d8c0b2a
   * - `allocator variants <allocator-variants.rst>`_
     - top
     - RTL bench, three variants against the rate runs
     - V1 +6.7 (routed ECO stage)
     - not run
     - not run
     - not run
     - not run
     - not run
     - on 2bd9841
   * - `disable stage keeping the frozen clock, sign-off <slice-eco.rst>`_
     - slice
     - sign-off (bre_slice-eco) on the main build, SIGNOFF PASS
     - +7.9
     - 0
     - +1.1
     - global route 6 and 9 (bound 9)
     - 0
     - 134 cells added, 233 nets rerouted
     - 1247adf
   * - `release 1.2, clean make signoff <release-1.2.rst>`_
     - both
     - sign-off: bre_slice, bre_top, bre_slice-eco SIGNOFF PASS, bre_top-eco
       open on its pattern run
     - slice +10.0, top +8.4; ECO'd slice +7.9, top +7.4
     - 0
     - +1.7, +9.4; ECO'd slice +1.1, top +9.4
     - global route 6 and 9 (bound 9, no dirty-route flag)
     - 0
     - 134 cells added, 233 nets rerouted
     - 3f9b1b2
   * - `slice clocks set for the flat window <top-flat-window.rst>`_
     - top
     - sign-off (bre_top) on the main build, every check but levels and
       record; flat timing 3 of 40 frozen, 4 of 40 ECO'd outside the window
     - +1.5; ECO'd top +0.4 (partial run)
     - 0
     - +9.4
     - 0 (M2 to M7)
     - 0
     - 160,105 (die)
     - after 3f9b1b2
   * - `allocator: a winner moved on <allocator-winner-move.rst>`_
     - top
     - RTL bench and synthesis, attempt 5 on the copy rate, not taken
     - -23.6 (synthesis, ideal clocks; +0.45 without it)
     - -478
     - not run
     - not run
     - not run
     - not run
     - on 8b34d99
   * - `top with the reset and answer fixes <top-reset-answer.rst>`_
     - top
     - sign-off (bre_top) on the main build, --only parasitics,slack
     - +10.0 (sign-off), +25.3 (routed ECO stage)
     - 0
     - +12.5 (sign-off)
     - 0 (M2 to M7)
     - 0
     - 160,105 (die)
     - 84fa4f8, flow 9364f17
   * - `copy rate, step one: one-lookup beats, held and urgent order <copy-rate-mend.rst>`_
     - top
     - routed ECO stage on the main build (layout-top)
     - +40.0 (routed ECO stage, extracted); synthesis -4.0 (ideal clocks)
     - 0
     - +11.2
     - 0 (M2 to M7)
     - not run
     - 160,105 (die)
     - 6931f59
   * - `copy rate, step two: pulled ports, turns, ranked order <copy-rate-mend.rst>`_
     - top
     - sign-off (bre_top) on the main build, --only parasitics,slack
     - +6.6 (sign-off), +1.8 (routed ECO stage)
     - 0
     - +12.0 (sign-off)
     - 0 (M2 to M7)
     - not run
     - 160,105 (die)
     - 3d88f68
   * - `copy rate, step two with due turns and the order formed from registers <copy-rate-mend.rst>`_
     - top
     - routed ECO stage on the main build (layout-top)
     - +34.0 (routed ECO stage, extracted); +21.7 with the order formed after the alone flags
     - 0
     - +13.5
     - 0 (M2 to M7)
     - not run
     - 160,105 (die)
     - 5cb07cf
   * - `release 1.3, clean make signoff <release-1.3.rst>`_
     - both
     - sign-off: all four configurations SIGNOFF PASS
     - slice +10.0, top +10.0; ECO'd slice +7.9, top +8.9
     - 0
     - +1.7, +12.5; ECO'd slice +1.1, top +12.5
     - global route 6 and 9 (bound 9, no dirty-route flag)
     - 0
     - 134 cells added, 233 nets rerouted
     - 9364f17
   * - `slice pointer fault and the slice share test <mutant-slice-pointer.rst>`_
     - top
     - RTL bench, the fault against every bench run, two probes and the new
       test
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 6ef8158 on RTL 5cb07cf
   * - `copy rate in exact order: leaving ports filled, urgent queues first, full slices keep due ports <copy-rate-exact-order.rst>`_
     - top
     - whole sign-off of bre_top and bre_top-eco on the main build (levels
       and record fail, no slice runs there)
     - +11.2, with the ECO'd slice +10.2 (sign-off); +16.2 (routed ECO stage)
     - 0
     - +11.1 (sign-off)
     - 0 (M2 to M7)
     - 0
     - 160,105 (die)
     - ad09951, flow 5e84cca
   * - `copy rate: load picks and overdue neighbors <copy-rate-load-picks.rst>`_
     - top
     - routed ECO stage on the main build, sign-off's ``parasitics`` and
       ``slack``
     - -11.3 (setup margin 15 ps), +9.6 (35 ps), with the ECO'd slice +8.7
       (sign-off); +26.4 (routed ECO stage)
     - 0
     - +11.1 (sign-off)
     - 0 (M2 to M7)
     - 0
     - 160,105 (die)
     - 56181f9, flow 90c616c
   * - `release 1.5, clean make signoff <release-1.5.rst>`_
     - both
     - sign-off: all four configurations SIGNOFF PASS
     - slice +10.0, top +9.6; ECO'd slice +7.9, top +8.7
     - 0
     - +1.7, +11.1; ECO'd slice +1.1, top +11.1
     - 0 at the top (M2 to M7)
     - 0
     - 160,105 (die)
     - 90c616c

The pictures show the routed slice of run F by cell kind, clock nets and
each routing layer (``make picture-slice-routed``), its congestion on the
global route of its clock-stage database with the route stage's settings
(``make picture-slice-congestion``), and the routed strip with the slices as
blocks (``make picture-top-routed``), all from the databases of
``runs/slice-closure.rst`` and ``runs/top-closure.rst`` at commit 61ac8e4.
``slice-routed-second-eco.png`` and ``top-routed-second-eco.png`` show the
same after the slice's routed ECO stage of commit cbfb532 and the top's of
commit 746ca9d. ``slice-routed-run-h6b.png``, ``slice-congestion-run-h6b.png``
and ``top-routed-run-h6b.png`` show run H6b (commit 7fd3140), the slice of
the sign-off runs of release 1.0 (``release-1.0.rst``), and the strip built
on it. ``top-routed-second-chance.png`` shows the top implemented again with
the allocator's second chance (``top-second-chance.rst``), and
``top-routed-reset-answer.png`` the top of release 1.3
(``top-reset-answer.rst``), and ``top-routed-copy-rate.png`` the top with
the copy-rate mend (``copy-rate-mend.rst``, commit 5cb07cf), and
``top-routed-exact-order.png`` the top of ``copy-rate-exact-order.rst``
(RTL ad09951, flow 5e84cca, main build), and ``top-routed-load-picks.png``
the top of ``copy-rate-load-picks.rst`` (RTL 56181f9, flow 90c616c, main
build). The pictures of
earlier runs stay beside them under their own names.

.. image:: slice-routed-run-f.png
.. image:: slice-congestion-run-f.png
.. image:: top-routed-run-f.png
.. image:: slice-routed-second-eco.png
.. image:: top-routed-second-eco.png
.. image:: slice-routed-run-h6b.png
.. image:: slice-congestion-run-h6b.png
.. image:: top-routed-run-h6b.png
.. image:: top-routed-second-chance.png
.. image:: top-routed-reset-answer.png
.. image:: top-routed-copy-rate.png
.. image:: top-routed-exact-order.png
.. image:: top-routed-load-picks.png
