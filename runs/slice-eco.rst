Slice: the neighbor disable ECO on run F
========================================

The disable ECO (``doc/eco.rst``) ran as a scripted stage
(``flow/bre_slice/disable_eco.tcl``, ``make layout-eco``) on the routed slice
of run F after its routed ECO stage (``runs/slice-closure.rst``), with the
patched RTL's synthesis (``make synth-slice-eco``) as the source of the new
registers' names and of the logic in front of them. Flow commit 61ac8e4.

::

  disable: 20 groups of lookup loads to gate, 3 loads kept, 3 shared gates gated at their outputs
  disable: 132 cells added (12 flops, 36 copied gates, 18 inverters, 20 lookup gates, 25 source buffers, 21 repair cells)
  disable: 132 cells added, 0 cells moved, 217 nets routed again
  disable after setup slow: worst -114.3 ps, total -43319.6 ps
  disable after hold fast: worst 2.3 ps, total 0.0 ps
  disable after: paths through new cells, setup 12.7 ps, hold 22.7 ps

Every existing cell was locked while the new ones were legalized, so none
moved. The three loads of ``stage_lookup`` that were kept feed the receive
FIFO's room check. Three gates shared by all four queues (the entry clock
enables) were gated at their outputs rather than copied, since their outputs
are fixed while no lookup is in the stage.

The paths through the new cells meet setup and hold. The frozen paths lose a
little, because new loads and source buffers sit on nets that they share:

.. list-table:: Worst slack from the slice's inputs, extracted wires, SS (setup) and FF (hold)
   :header-rows: 1

   * - from
     - run F
     - after the ECO
   * - ``bc0_*``, setup
     - +47.3 ps
     - +44.7 ps
   * - ``bc1_*``, setup
     - +15.5 ps
     - +10.4 ps
   * - ``grant*``, setup
     - -108.8 ps
     - -114.0 ps
   * - ``bc*``, hold
     - +41.1 ps
     - +42.7 ps

The broadcast inputs keep their margin (review E1). The grant's miss is run
F's own, 5.2 ps worse.

The routed netlist is proved equal to the patched RTL (``make
eco-disable-eq-slice``)::

  Verdict: EQUIVALENT (exit 0)

and the scan check shifts its four chains, 2,486 to 2,489 flops with the
twelve new flops spliced in by place (``make eco-disable-scan-slice``)::

  PASS  scan shift bre_slice: 4 chains, 9952 scan flops, 2809 shift cycles at 10 ns

The scan check first failed here, and on run F too: it took any net whose
name begins with ``scan_out`` for the output port, and the buffers that the
routed ECO stage puts at the scan ports have inner nets named so. It now
matches the port names exactly, and still fails on its bad case. The whole sign-off runs of the ECO's
configurations are in ``runs/README.rst`` and the README.

The ECO on the slice of commit cbfb532
--------------------------------------

The frozen slice's routed ECO stage moved the grant loads and swapped SLVT
cells (``runs/slice-closure.rst``), so the disable ECO was run again on its
database, unchanged (``make layout-eco``)::

  disable before setup slow: worst -77.0 ps, total -42052.8 ps
  disable: 128 cells added, 0 cells moved, 213 nets routed again
  disable: 128 cells added (12 flops, 36 copied gates, 18 inverters, 20 lookup gates, 25 source buffers, 17 repair cells)
  disable after setup slow: worst -78.3 ps, total -47616.5 ps
  disable after hold fast: worst 2.5 ps, total 0.0 ps
  disable after: paths through new cells, setup 5.5 ps, hold 15.7 ps

``make eco-disable-eq-slice`` again says EQUIVALENT, and the scan check
shifts the four chains (9,952 scan flops). The whole sign-off run of
``bre_slice-eco``::

  PASS  frozen       7 of 7 items passed, 174 s
  OPEN  slack        35 of 36 items passed, 192 s
          fail setup/func/SS: -0.065043 ns (at least 0), u_rx.stage_pointer[2]$_SDFF_PP0_/QN to gen_neighbor[0].u_queue.gen_entry[1].data_q[65]$_DFF_P_/D; 1078 of 22040 endpoints miss, by 16.56 ns in all
  OPEN  lvs          6 of 7 items passed, 242 s
          fail shorts: 39 shorts: _09948_ to net12495, _09956_ to net22197, _10122_ to net244, _16259_ to net22110, _11772_ to _14029_ and 34 more
  OPEN  drc          3 of 6 items passed, 894 s
  OPEN  goals        3 of 4 items passed, 0 s
          fail nets_rerouted: 4130 (at most 600)
  SIGNOFF OPEN bre_slice-eco (not signed off): 20 passed; open: bench, coverage, mutants, gatesim, routing, drc, lvs, slack, goals, record; not applicable: antenna, rebuilt, levels, faults

Cells added 128, moved 0, resized 0, hold +1.7 ps at FF, IR 0.42 %, 154
router markers and four DRC markers at the north-east mouth. The bench,
coverage, mutants and gate simulation stay open on the copy rate of review
C4 (``+test=disable``, 3.75 copies a cycle). Every miss stands in
``signoff/pending``.

The ECO on run H6b
------------------

The ECO's RTL patch was rebased on the stage pointer copies (the disable and
older flags stay on ``stage_pointer``), and the stage ran on run H6b's
routed database, with the router's markers mended after its route::

  disable: 143 cells added (12 flops, 39 copied gates, 16 lookup gates, 13 inverters, 34 source buffers, 29 repair cells)
  disable: 143 cells added, 0 cells moved, 237 nets routed again
  route markers left after finish_route: 0
  disable after setup slow: worst 3.0 ps, total 0.0 ps
  disable after hold fast: worst 1.5 ps, total 0.0 ps

The routed netlist is equivalent to the patched RTL (``make
eco-disable-eq-slice``), the four chains hold 2,490 to 2,496 flops and
shift (``make eco-disable-scan-slice``), and the ECO bench with the corrected
rate check passes all twelve runs. One whole sign-off run with ``--record``::

  PASS  frozen       7 of 7 items passed, 119 s
  PASS  lvs          7 of 7 items passed, 193 s
  PASS  slack        36 of 36 items passed, 297 s
  PASS  routing      6 of 6 items passed, 519 s
  PASS  drc          3 of 3 items passed, 1129 s
  PASS  mutants      2 of 2 items passed, 1171 s
  PASS  clocks       10 of 10 items passed, 2528 s
  FAIL  goals        3 of 4 items passed, 0 s
          fail nets_rerouted: 1792 (at most 600)
  SIGNOFF FAIL bre_slice-eco (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

Setup is +7.5 ps at SS and hold +1.3 ps at FF, with 143 cells added (at most
150), none moved and no change of ports, pins, pin order, outline,
placement or clock tree beyond the ECO's own registers. The one miss is the
count of rerouted nets: the stage routed 237 nets again, and the router
moved the wires of neighbouring nets to make way and mended its markers in
windows around them, so 1,792 nets differ from the frozen start against at
most 600. It stands in ``signoff/pending``; keeping the router off the
frozen wires, for example by routing the ECO's nets alone with the others
held, is the next thing to try.

Two trials on the rerouted net count, in a scratch build of the same stage
(the project's DEF comparison, ``checks/def_frozen.py``, counted 1,795 nets
with other wiring for the committed stage, against the sign-off's 1,792, and
was removed later with the top's frozen check):
marking every net that the stage does not touch as dont-touch in the
database during the route, and then also leaving out the mending of the
router's markers, both gave 1,795 again, the second with 8 router violations
left. A net that the stage did not touch (``_00009_``) gains an M5 jog and M4
patches beside the new wires, so the detailed router reworks its neighbours
whatever the database's flag says. Neither trial was kept.

The rerouted net count: frozen wires put back
---------------------------------------------

Ten trials of the disable stage on run H6b's routed slice, each in a scratch
build from the same inputs at four threads, counted by comparing the DEF
with the frozen start (nets whose wiring differs, new nets included; the
sign-off counted 1,792 where this count gives 1,795). In the committed
stage's route, the first pass of the detailed router leaves 1,631 markers,
nearly all shorts of the new nets against frozen wires, and the passes that
mend them move the neighbours. Where the moved nets lie: 476 of 1,558
within 2 um of a new cell, where the cell's pins need Metal2 that frozen
wires hold, and 1,281 within 1 um of a new or touched net's wire.

.. list-table::
   :header-rows: 1

   * - trial
     - cells added
     - nets rerouted
     - setup / hold after (ps)
   * - committed stage (ee7bb42)
     - 143
     - 1,795
     - +3.0 / +1.5
   * - untouched nets routed first and giving way last
     - 143
     - 998
     - +2.8 / +1.5
   * - and the frozen wires put back where no marker names them
       (clock nets left out by mistake)
     - 143
     - 787
     - +3.4 / +1.4
   * - and free sites under 3 or more Metal2 tracks held while the new cells
       are legalized
     - 154
     - 694
     - +4.7 / +1.4
   * - the same at 2 or more tracks
     - 160
     - 530
     - +3.4 / +1.4
   * - 2 tracks, setup margin 30 ps instead of 50
     - 161
     - 623
     - +1.8 / +1.3
   * - 2 tracks, setup repair without buffers
     - 151
     - 595
     - +3.9 / +1.3
   * - 2 tracks, no buffers, each new flop spliced ahead of a scan flop on
       its own clock leaf (committed)
     - 127
     - 663
     - +2.4 / +1.3
   * - the same at 3 tracks
     - 125
     - 649
     - +3.3 / +1.4
   * - the committed stage with the two disable inverters placed at their
       flops
     - 130
     - 789
     - +3.2 / +1.4

What each step changed. Routing the untouched nets first (the router's
``-first_nets``, through a hook) halves the moved neighbours. Putting back
the frozen wires works round by round: every untouched net takes its frozen
wires again, the router's rule check (``detailed_route -check_only``, a
hook) names the nets in its markers, and those that hold frozen wires take
their routed ones again, until no marker names one; two frozen wires cannot
meet in a marker, so the nets left routed anew are exactly those forced by
the new wires and by the routed wires of other forced nets. The check is
that of the router, and the sign-off's DRC and routing checks judge the
result. Holding the busy free sites keeps the new cells off frozen Metal2:
the moved nets within 2 um of a new cell fell from about 230 to about 80.
The setup repair's buffers (eleven) left the worst new path where sizing
alone left it (-10.3 ps on global routes, +33.8 ps once routed), and 23 hold
buffers mended three scan hops whose new flop stood ahead of a flop on
another clock leaf; splicing on the same leaf needs none. Both cut cells
and new nets, and both are kept.

The counts between trials that differ in a few cells spread by about 70
nets either way (530 to 663 for the last five), as the router's first pass
and the marker passes differ. The committed stage gives 663 rerouted nets
against at most 600, with 127 cells added against at most 150. The nets
left routed anew gather round the lookup gates and the two disable
inverters in the middle of the band (116 of 443 nearest the inverters):
the band's routing is full there, and the trial that moved the inverters
to their flops moved more nets, not fewer. The miss stands in
``signoff/pending`` with this figure; the next thing to try is fewer new
nets in the band, such as lookup gates that take the disable bit from a
register beside them.

The new flops' clock leaves
---------------------------

In the clean ``make signoff`` of commit 8f6d228 one new flop's clock pin
reached 64.8 ps of slew at TT against 60 ps: the legalizer had set it some
way from the leaf chosen at its first place, and the leaf's wire grew to
reach it. Commit 19cecd4 chose each leaf again after legalization, by the
slowest edge on the leaf. Release 1.0 (``runs/release-1.0.rst``) shows what
that cost. The clock slew passed (42.9 ps), but the flop of
``u_rx.gen_entry[3].disable_q[1]`` went to a leaf 42 um from its place, that
leaf's launching registers were clocked late, and their paths into the
neighbor queues lost setup::

  disable before setup slow: worst 6.0 ps, total 0.0 ps
  disable after setup slow: worst -31.5 ps, total -7043.1 ps

At the slice's sign-off that was +0.4 ps, but the slice's timing view takes
its minimum period from the stage's extraction (919.2 ps), and ``bre_top-eco``
failed its check of the slices' clock pins by 31.2 ps.

Two trials of the choice, on the same routed start, did not hold: the leaf
whose registers kept the most setup on placement estimates gave -13.3 ps,
and the routed slack of the leaf's registers less the delay that the flop
adds on estimates gave -45.5 ps. The estimates of long routed nets are far
off (some leaves read -397 ps), and a leaf's added delay on estimates
did not match the routed one.

The stage now gives each new flop a leaf of its own: a copy of the buffer
that drives the leaf nearest its first place, fed from the same net and
placed with the flop, so that no frozen leaf's wire changes. It also
splices the flop into its chain where the flop that drives the scan input
has 30 ps of setup in hand on the routed wires, since that output is
functional too and gains the wire to the new flop (the first splice had
cost one such path 19 ps).

.. list-table::
   :header-rows: 1

   * - stage
     - cells added
     - setup at SS (ps)
     - hold at FF (ps)
     - view's minimum period (ps)
   * - 19cecd4 (release 1.0)
     - 128
     - -31.5
     - +1.4
     - 919.2
   * - leaf copies and scan splice by slack (1c37214)
     - 139
     - +1.4
     - +1.4
     - 883.9

Setup and hold are the stage's own, on its extraction. The sign-off runs of
the new stage are in ``runs/release-1.0.rst``, section After the release.

Held wires for the route
------------------------

The stage of commit 9e307dd left 657 nets with new wires at sign-off on the
main build, of which 139 were new, 95 were on a changed pin and 423 were
untouched nets that the router moved to make way and that could not take
their frozen wires back. Routing the untouched nets first and putting frozen
wires back had gone as far as it could: a net that gives way in the band
meets a new wire or another moved net wherever its frozen wires would go.

The stage now holds every untouched net for its detailed route. Each such
net becomes a special net whose wire shapes and vias are copied as special
wires, so the router only avoids them, and only the new nets and the nets
on a changed pin are routed. Where the rule check then finds a new wire
against a held one, the held nets in its markers are released to the router
with their frozen wires and the route runs again. After the route every
held net takes its frozen wires back, and a released net takes them back
wherever no marker names it. The routed database must end with no marker
that names a net and no connection fault in extraction, or the stage stops.

Trial on the main build (flow of commit a15995b on the routed slice of
release 1.0's flow, four threads, ``FLOW_ALLOW_DIRTY=0``)::

  disable: 43012 untouched nets held as special wires for the route
  [WARNING DRT-9910] 21 violations are left after 21 rounds; this call does not close the route.
  route markers left after finish_route: 4
  disable: release round 1, 11 nets in markers, 6 of them held
  route markers left after finish_route: 0
  disable: release round 2, 0 nets in markers, 0 of them held
  disable: restore round 1, 11 nets in markers, 6 take their routed wires again
  disable: 43006 of 43012 untouched nets keep their frozen wires
  route check: 0 markers
  disable: nets routed anew: 234 taken by this stage (139 new, 95 on a changed pin), 6 untouched nets moved by the router
  disable after setup slow: worst -0.9 ps, total -2.4 ps
  disable after hold fast: worst 0.7 ps, total 0.0 ps

A comparison of the NETS sections of the frozen DEF and the stage's DEF, net
by net, gives the same split:

.. list-table::
   :header-rows: 1

   * - nets with new wires
     - commit 9e307dd (sign-off's frozen check)
     - held wires (DEF comparison)
   * - new nets
     - 139
     - 139
   * - nets on a changed pin
     - 95
     - 95
   * - untouched nets moved
     - 423
     - 6
   * - total
     - 657
     - 240

The new cells' paths keep +38.8 ps of setup. The worst path, -0.9 ps on the
stage's own extraction (+1.4 ps before), has no changed net on its data
path: ten of the nets on a changed pin are clock nets that feed the new leaf
buffer copies, and their new routes, which must go round the held wires,
move the arrival at some of their leaves. Routing those clock nets first
(``-first_nets``) gave the same result to the picosecond and was not kept.
The first trial of the route check stopped on eight markers between the
obstructions of back-to-back RAMs, which name no net and which the frozen
slice has too; the check counts only markers that name a net.

The main build of commit e06dd56, made without ``ALLOW_DIRTY_ROUTE``, gave
the same stage figures, and the sign-off command's partial runs on it
(``--only frozen,goals,slack`` for ``bre_slice-eco`` and ``--only slack`` for
``bre_top-eco``, each with its own ``--out``) gave::

  PASS  frozen       7 of 7 items passed, 89 s
  PASS  slack        36 of 36 items passed, 248 s
  figures: period_ns=0.888 setup_slack_ns=0.007622 hold_slack_ns=0.001349
  cells_added 139, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 240

  PASS  slack        36 of 36 items passed, 186 s      (bre_top-eco)
  min_period/func/SS: 0.004211 ns (at least 0), u_slice0/clk
  figures: period_ns=0.888 setup_slack_ns=0.024036 hold_slack_ns=0.012533

The slice's timing view asks 883.8 ps as its minimum period (883.9 ps before
the held wires). The partial runs left out every other check; the whole runs
are those of release 1.1 (``runs/release-1.1.rst``).

A proposal to register the disable bit beside the lookup gates, which would
take fewer nets through the band, was not tried, since the held wires
already leave 240 nets against at most 600.
