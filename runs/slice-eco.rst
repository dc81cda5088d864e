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

Clock arrival after the ECO
---------------------------

In release 1.1 the registers of the ECO'd slice were clocked 7.6 ps later on
average at SS than those of the frozen slice (327.4 against 319.8 ps), which
took the ECO'd design from 9 to 14 of 40 interface corners outside the flat
timing window. ``make check-eco-clock`` now measures this. It times the
frozen routed slice and the ECO'd one, each on its own parasitics, in one
session per corner, and compares the mean clock arrival over every register
clock pin (the RAM clock pins apart). The ECO must keep the mean within 2 ps.
On the sign-off's parasitics of release 1.1's databases (partial sign-off
runs ``--only slack`` of both configurations) it reproduces the figures of
the release and fails::

  frozen  slow    register    9960    319.8    307.7     333.6
  eco     slow    register    9972    327.4    313.9     342.8
  slow: register mean +7.6 ps (limit 2.0); 9960 registers in both move +7.6 ps on average (+5.0 to +17.8), 9960 later and 0 earlier by over 0.5 ps; RAMs +6.7 ps on average
  fast: register mean +4.9 ps (limit 2.0); 9960 registers in both move +4.9 ps on average (+3.1 to +11.5), 9960 later and 0 earlier by over 0.5 ps; RAMs +4.1 ps on average
  FAIL  ECO clock arrival: the ECO'd slice's register mean differs from the frozen one's by more than 2.0 ps (slow +7.6 ps, fast +4.9 ps)

With the late case of ``tests/cases`` (the ECO'd slice's clock 5 ps late at
its source) on a passing layout it fails as well, by 5.8 ps at SS.

Cause
~~~~~

Every frozen register moved later, by 5.0 ps at least, and so did the RAMs,
so the shift starts above the ten nets on a changed pin. The 834 registers
below those ten nets moved +10.7 ps and the other 9,126 moved +7.3 ps, so
the ten nets add 3.4 ps to their own registers and 0.3 ps to the mean.
Along the tree the second buffer from the port is already 3.4 ps late,
although its net keeps its wires. Its capacitance grew by new coupling:

.. list-table:: Clock nets of release 1.1's ECO'd slice against the frozen slice, sign-off's parasitics, SS
   :header-rows: 1

   * - net
     - wire (um), frozen and ECO'd
     - capacitance (fF), frozen and ECO'd
     - driver's output, later by (ps)
   * - ``clknet_0_clk`` (trunk)
     - 73.3, 73.3
     - 10.8, 12.0
     - 0.1
   * - ``clknet_1_0__f_clk`` (trunk)
     - 111.9, 111.9
     - 17.1, 20.3
     - 3.4
   * - ``clknet_2_0__f_clk`` (trunk)
     - 72.6, 72.6
     - 10.8, 11.9
     - 6.3
   * - ``clknet_5_5__f__12036_`` (changed pin)
     - 29.9, 56.5
     - 5.7, 10.3
     - its stage 4.8 more
   * - ``clknet_4_4__f__12034_`` (changed pin)
     - 62.8, 88.7
     - 9.9, 15.3
     - its stage 1.0 more

The 4.5 fF of new coupling on ``clknet_1_0__f_clk`` comes from the ECO's own
nets: a slew repair buffer's net (``net23382``, 2.4 fF), another repair net
(1.1 fF), two copied gates' outputs (1.1 fF) and a rerouted net on a changed
pin. The 77 trunk nets gained 21.8 fF in all. They carry the tree's
non-default rule ``CTS_NDR_0``, twice the least spacing on M2 to M5, and the
frozen route kept other nets that far away. Held as special nets for the
detailed route, they show no rule to the router, which then lays new wires at
the least spacing beside them.

The ten nets on a changed pin feed the leaf buffer copies. Each copy stood at
its flop, up to 25 um outside its net's frozen box, so the net grew by the
way there, and each copy of a ``BUFx12f`` leaf added 2.3 fF of input.

Fix
~~~

Five changes in the disable stage (commits 402b7e8, 824f5ca and 1247adf):

- For the first detailed route each held net with a non-default rule gets a
  second special wire, each segment widened across by the rule's spacing
  less the layer's (18 nm on M2 and M3, 24 nm on M4 and M5). It is removed
  before the rule check and the routes that mend its markers.
- Each leaf copy is placed beside the buffer that it copies, and flops on the
  same leaf share one copy (10 copies for 12 flops).
- A copy of a buffer is a ``BUFx4`` of the leaf's threshold voltage (0.53 fF
  of input against 2.26 fF for ``BUFx12f``).
- Each flop takes its leaf once the new cells are legal, by the leaf buffer
  nearest its legal place, and the copies are then legalized alone
  (commit 824f5ca, after the first sign-off run below).
- The slew repair of the new nets keeps 20% of the limit in hand (commit
  1247adf, after the second sign-off run below).

The nets that feed the copies now grow by 0.1 to 10.6 um, against 2.7 to
30.6 um. On the sign-off's parasitics the 77 trunk nets gain 0.6 fF in all
and the ten nets that feed the copies 7.9 fF, against 21.8 and 28.4 fF in
release 1.1.

Routing the ten nets as before needed no release of the held wires along
them once their copies stood beside the buffers they copy. Keeping their
frozen wiring and routing only the new branch was tried by leaving their
frozen wires in place for the route. The router reworked each of those nets
whole, and the layout came out identical to that of the same stage with the
wires removed, so that trial was not kept.

Trials
~~~~~~

Each trial ran the disable stage in a scratch folder of the main build's
copy, from release 1.1's inputs, at four threads. The means are those of
``make check-eco-clock`` on the stage's own extraction, and setup and hold
are the stage's own (``disable after``). The count of rerouted nets is the
stage's count of nets whose wire length changed, which matched the
sign-off's count in release 1.1.

.. list-table:: Trials of the disable stage (means are the ECO'd slice less the frozen one)
   :header-rows: 1

   * - trial
     - mean at SS (ps)
     - mean at FF (ps)
     - nets rerouted
     - cells added
     - setup / hold (ps)
   * - release 1.1's stage (commit e06dd56)
     - +8.0
     - +5.2
     - 240
     - 139
     - -0.9 / +0.7
   * - clearance in every route pass, the check's markers against it
       releasing 1,237 held nets, and BUFx4 copies beside their leaves
     - +0.5
     - +0.3
     - 244
     - 139
     - -5.8 / +1.3
   * - the same, and every other held clock net at twice the least spacing
       (16,321 held nets released)
     - +0.4
     - +0.2
     - 298
     - 139
     - -5.6 / +1.4
   * - the first trial with one copy for each leaf
     - +0.5
     - +0.3
     - 251
     - 137
     - +0.6 / +1.3
   * - the same, the ten nets keeping their frozen wires for the route
     - +0.5
     - +0.3
     - 251
     - 137
     - +0.6 / +1.3 (identical layout)
   * - clearance for the first route only (commit 402b7e8)
     - +0.8
     - +0.5
     - 238
     - 137
     - +0.9 / +1.3
   * - 402b7e8 without the clearance
     - +9.7
     - +6.1
     - 238
     - 137
     - +1.4 / +0.8
   * - 402b7e8 with copies of the leaf's own size
     - +1.8
     - +1.2
     - 238
     - 137
     - +0.5 / +1.3
   * - clearance in every route pass, taken off only for the checks
     - stopped
     - stopped
     -
     - 137
     - route check: 2 markers
   * - 402b7e8 with the leaf chosen by its buffer at the first place
     - +0.8
     - +0.5
     - 238
     - 137
     - +0.9 / +1.3 (identical layout)
   * - the same, one copy for each flop
     - +0.7
     - +0.4
     - 240
     - 139
     - -5.8 / +1.3
   * - leaves and copies chosen after legalization (commit 824f5ca)
     - +0.6
     - +0.3
     - 236
     - 137
     - -0.2 / +1.3
   * - 824f5ca with 10% of the slew limit in hand
     - +0.6
     - +0.3
     - 232
     - 133
     - +0.2 / +1.3
   * - the same with 20% (commit 1247adf)
     - +0.6
     - +0.3
     - 233
     - 134
     - -0.0 / +1.4

The clearance does the most. The trials that kept it through the second
route left more untouched nets moved (11 to 94) and a worse setup, and the
last one could not mend two markers between new nets with it in place, so
the committed stage takes it off after the first route. That costs about
0.3 ps of the mean, since the mending route lays a lookup gate's net beside
``clknet_1_0__f_clk``. The full-size copies cost 1 ps of the mean.
``make eco-disable-slice`` gave the same DEF as the trial, byte for byte, on
commits 402b7e8, 824f5ca and 1247adf.

The last five rows came after the first sign-off run below, which failed
on the clock slew of two ``neighbor_disable`` flops. On the stage's
extraction at TT their clock pins read 77.6 and 74.8 ps with 402b7e8, 52.5
and 45.1 ps with one copy for each flop, and 36.0 and 33.8 ps with 824f5ca,
whose slowest new clock pin lies below the slowest frozen one (39.3 ps).

Sign-off
~~~~~~~~

The whole sign-off run of commit 402b7e8 (``signoff run
signoff/bre_slice_eco.toml -j 4`` into a folder outside the clone) failed on
one check::

  FAIL  clocks       8 of 10 items passed, 3163 s
          fail slew/func/TT: 73.501 ps (at most 60), u_rx.neighbor_disable[0]$_SDFFE_PP0P_/CLK; 2 of 9972 pins over
  SIGNOFF FAIL bre_slice-eco (not signed off): 28 passed; failed: clocks; not applicable: lock, antenna, rebuilt, levels, faults

Every other check passed, with setup +8.6 ps, hold +1.0 ps and 238 rerouted
nets. Its leaves were chosen at the flops' first places, and the legalizer
then set ``neighbor_disable[0]`` and ``[1]`` 29 um apart and 30 to 48 um
from the copy that they shared, so the copy drove 63 um of leaf wire. A
larger copy does not mend that: on the same wires a ``BUFx12f`` still
leaves 60.9 ps. Commit 824f5ca chooses the leaves after legalization.

The whole run of commit 824f5ca passed the clocks (slowest clock pin
38.0 ps at TT) and failed on one new data net::

  FAIL  electrical   7 of 13 items passed, 439 s
          fail slew/func/SS: 3 pins over; worst disable_logic_17/B2 0.3316 ns (at most 0.32), disable_logic_29/A2 0.3316 ns (at most 0.32)
  SIGNOFF FAIL bre_slice-eco (not signed off): 28 passed; failed: electrical; not applicable: lock, antenna, rebuilt, levels, faults

The net (``net23378``) runs 200 um from a slew repair buffer on the west
side to three copied gates, 9 um longer than in 402b7e8, whose run passed
this check. The stage's extraction read 341 ps there. Its slew repair had no
margin, and commit 1247adf gives it 20% of the limit. With 10% the repair
laid the nets out so that the same gates' other inputs read 360 ps, and with
20% the slowest input of a copied gate reads 264 ps. The stage now also
prints the slew and load misses on its own extraction, and there are none.
That run's other figures were setup +8.8 ps, hold +1.1 ps, 236 rerouted
nets and a register mean of 320.3 ps at SS, 0.5 ps above the frozen
slice's.

The whole run of commit 1247adf (``signoff run signoff/bre_slice_eco.toml
-j 4`` into a folder outside the clone) signs the ECO'd slice off::

  PASS  frozen       7 of 7 items passed, 135 s
  PASS  electrical   13 of 13 items passed, 417 s
  PASS  slack        36 of 36 items passed, 418 s
  PASS  clocks       10 of 10 items passed, 3038 s
  PASS  goals        4 of 4 items passed, 0 s
  figures: ... setup_slack_ns=0.007862 hold_slack_ns=0.001077 ...
  SIGNOFF PASS bre_slice-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``make check-eco-clock`` on the parasitics of that run and of the frozen
slice's partial run::

  frozen  slow    register    9960    319.8    307.7     333.6
  eco     slow    register    9972    320.4    308.4     335.1
  slow: register mean +0.6 ps (limit 2.0); 9960 registers in both move +0.6 ps on average (+0.1 to +6.0), 2955 later and 0 earlier by over 0.5 ps; RAMs +0.2 ps on average
  fast: register mean +0.3 ps (limit 2.0); 9960 registers in both move +0.3 ps on average (+0.1 to +3.1), 1522 later and 0 earlier by over 0.5 ps; RAMs +0.1 ps on average
  PASS  ECO clock arrival: register means within 2.0 ps of the frozen slice at slow and fast

``make eco-disable-eq-slice`` says EQUIVALENT and ``make
eco-disable-scan-slice`` shifts the four chains (9,972 scan flops) on the
same database.

.. list-table:: The ECO'd slice before and after, sign-off's figures
   :header-rows: 1

   * - figure
     - release 1.1 (commit e06dd56)
     - commit 1247adf
   * - mean register clock arrival at SS, frozen slice 319.8 ps
     - 327.4 ps (+7.6)
     - 320.4 ps (+0.6)
   * - the same at FF, frozen slice 198.0 ps
     - 202.9 ps (+4.9)
     - 198.3 ps (+0.3)
   * - setup at SS, hold at FF
     - +7.6 ps, +1.3 ps
     - +7.9 ps, +1.1 ps
   * - stage's own setup and hold
     - -0.9 ps, +0.7 ps
     - -0.0 ps, +1.4 ps
   * - nets rerouted (at most 600)
     - 240
     - 233
   * - cells added (at most 150), cells moved
     - 139, 0
     - 134, 0
   * - slowest clock pin at TT (at most 60 ps), clock skew
     - 38.6 ps, 29.0 ps
     - 38.0 ps, 27.3 ps
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS

The release 1.1 column takes the whole runs of that release and, for the
means at FF, the check on its databases above.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- The top was not built in this work, so ``bre_top-eco``, the flat timing of
  the ECO'd design and its window of 40 interface corners were not run on
  the new slice, nor were the slice's routed timing views and the top's
  minimum period at the slices' clock pins. Whether the window comes back
  to the frozen design's 6 of 40 is open until they are.
- The frozen slice's parasitics come from a partial sign-off run
  (``--only slack``) of ``bre_slice`` on the same build, not from a whole
  run.
- The lock check had no ``../shared/lock`` beside the clone and reported
  N/A in every run here.
- The stage's extraction and timer were left as they are (section below),
  so its own setup (-0.0 ps) stays lower than the sign-off's (+7.9 ps).

The stage's timing against the sign-off's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1 the stage read setup -0.9 ps at SS on its own extraction,
where the sign-off read +7.6 ps. The flow's extraction was thought to lack
cut resistance. It does not. The kit's technology LEF gives no resistance
for the cut layers, but the flow's RC settings store the kit's via
resistance on them (17.2 ohm for V1 to V3, 11.8 ohm for V4 and V5), and the
stage's extraction reads them. The sign-off streams the DEF into a database
of its own, whose cut layers read 0 ohm, and sets the same values before it
extracts.

We timed the stage's worst path, ``u_rx.stage_copy[1][3]`` to
``gen_neighbor[3].u_queue.gen_entry[5].data_q[260]`` (release 1.1's ECO'd
slice, SS, ``func``), on three sets of parasitics in the layout tool's timer
and on two in OpenROAD's, which the sign-off runs:

.. list-table:: The stage's worst path of release 1.1, SS, in ps
   :header-rows: 1

   * - parasitics
     - timer
     - launch clock
     - data path
     - capture clock
     - slack of the path
     - worst slack
   * - the stage's own
     - layout tool
     - 356.1
     - 785.7
     - 301.8
     - -0.9
     - -0.9
   * - the sign-off's
     - layout tool
     - 352.7
     - 778.7
     - 298.7
     - +6.1
     - +6.1
   * - the sign-off's extractor, cut layers left at 0 ohm
     - layout tool
     - 334.7
     - 766.7
     - 285.3
     - +21.3
     - +7.9
   * - the stage's own
     - OpenROAD
     - 356.2
     - 776.7
     - 301.9
     - +8.1
     - +4.9
   * - the sign-off's
     - OpenROAD
     - 352.7
     - 769.9
     - 298.8
     - +14.9
     - +7.6

The layout tool's extraction of the written database gives the stage's
figures exactly. Over all 43,246 nets it holds 169,377 fF and 31,644 kohm,
against 156,470 fF and 32,099 kohm in the sign-off's. Left at 0 ohm, the cut
layers would take 35% off the sign-off's resistance (20,753 kohm) and make
the path 15 ps faster, so a missing cut resistance would read better than
the sign-off, not worse. The gap has two parts of about the same size:

- The layout tool's extractor finds 8.2% more capacitance from the same
  rules, with more to ground and less as coupling (68,713 against
  96,534 fF). On this path that is 7.0 ps of data path and 3.5 ps and 3.1 ps
  of the launch and capture clocks, 7.0 ps of slack in all.
- The layout tool's timer reads the same data path 8.8 ps slower than
  OpenROAD's on the same parasitics (778.7 against 769.9 ps), with the
  clocks within 0.1 ps.

Both parts make the stage read lower than the sign-off, so the stage keeps
its own extraction and timer, and the sign-off's figures are the ones that
count. The sign-off's worst path in release 1.1 is the input path from
``grant[2]`` to ``u_rx.head_lookup[1]`` (+7.6 ps). It reads this one at
+14.9 ps.
