Top: return lanes, supply grid and ports after the first full pass
==================================================================

The first full pass left four items at the top: setup at SS on the return
lanes of the outer slices, the static drop, slew and port buffers, and the
core that leaves out the outer slices. These runs take the top from its
floorplan to GDS again (``make gds-top`` on three threads), on the first
pass's slice views (routed views and GDS of commit 3aac5a2) and with the top
netlist of that pass. Each layout is judged with the sign-off command's
slack, electrical and ir checks alone (``--only slack,electrical,ir``). The
slice is being laid out again with the same outline and pins, so none of the
fixes looks inside it.

Return lanes
------------

The first pass missed by 59 ps on 57 endpoints, all behind a few nets::

  fail setup/func/SS: -0.058999 ns (at least 0), u_slice3/ret0_data[89] to
  u_spine.g_port[0].u_builder.head_q[89]$_DFF_P_/D; 57 of 18292 endpoints miss

The path left the slice at 875 ps and spent 398 ps on ten buffers and their
wires before the crossbar mux. The pin stands at y = 105 um, the mux cells at
y = 45 um. The buffers climbed the channel to its top row (y = 183 um), and
the wire across ``u_slice2`` ran in the margin above it, on M6 with jogs to
M4 and M7 (``net20308``, 204 um, 155 ps for its BUFx3 load). It came down the
spine from there to the mux. The repair had buffered the net on the
placement's average wire (32 ohm/um against 12 on M6), put the buffers over
the slice, and legalization moved them to the ends of the channel. The global
route adjustment that was meant to keep nets out of the margins left them
usable, since a margin shares its routing cells with the slice's edge.

The fix has two parts:

- Every net between an outer slice and the spine gets two fixed repeaters on
  the row of the outer slice's pin, one in the channel and one at the spine's
  edge, before global placement. A BUFx12f drives the crossing and a BUFx4f
  takes it, and repair leaves the crossing alone (2,378 nets).
- The margins beside the slices are obstructed on M2 to M6.

The slice budget is unchanged. Run 1 met the return lanes, and one grant
wire to ``u_slice3`` missed by 3.9 ps. Its crossing was straight on M6
(203.5 um) and still took 127 ps, so run 2 draws the grant, count and credit
crossings at twice the M6 width. Run 1 had marked the output lanes'
crossings on the wrong side of their receivers, and repair had added two
buffers to each. Run 2 corrects that.

Slew and port buffers
---------------------

The 12 slew faults of the first pass were all at the end of wires of 204 to
271 um that crossed an inner slice at its north or south edge. The worst,
``net15856``, ran 196 um on M2 in the margin (y = 184.6 um) behind a BUFx12,
and gave 423 ps at ``load_slew15857/A``. The obstructions removed them. Run 1
then broke the limit on 60 SE pins (up to 369 ps). The route stage's repair
had shrunk a buffer of the scan_en tree from BUFx5 to BUFx2, since the case
analysis leaves those nets without timing. Run 2 keeps the tree as placement
built it.

The 34 scan ports met their scan_en gates directly, because port buffering
passes by ports that carry constants. The clock stage now gives each
unbuffered scan port a BUFx4f; 26 needed one, the other 8 had one from
placement. Run 1 named each new buffer like its net, which stopped the
netlist's reader in the ir check, and run 2 names them apart.

Supply grid
-----------

The drop built up in the slices' own M5 strap pins. The analysis draws a
slice's current at the middle and both ends of each strap pin, and the
straps are 0.12 um wide (3.9 ohm/um). In the first pass the worst node was
the middle of a strap of ``u_slice1``, 1.9 um above the M6 via at y = 90.9
um, and the north ends lay 6.2 um from theirs. The top grid beside the
slices dropped 2 to 6 mV, the slices' nodes 15.2 mV.

The grid was tried on the floorplan database, with each slice drawing its own
run's 61.67 mW and no other cell, fed over the M9 pins (VDD; VSS within
0.1% of it):

.. list-table::
   :header-rows: 1

   * - M6 over the slices
     - M7, M8, M9 pitch (um)
     - drop
   * - pairs every 10.8 um from the core's edge (first pass)
     - 10.8, 21.6, 21.6
     - 2.16%
   * - pairs every 5.4 um
     - 10.8, 21.6, 21.6
     - 1.36%
   * - every 5.4 um, on the centre line
     - 10.8, 21.6, 21.6
     - 1.44%
   * - every 10.8 um, pairs along the north and south edges
     - 10.8, 21.6, 21.6
     - 1.22%
   * - every 10.8 um on the centre line, pairs along the edges
     - 10.8, 21.6, 21.6
     - 0.98%
   * - every 5.4 um on the centre line, pairs along the edges
     - 10.8, 21.6, 21.6
     - 0.94%
   * - every 10.8 um on the centre line, pairs along the edges
     - 5.4, 21.6, 21.6
     - 0.63%
   * - every 10.8 um on the centre line, pairs along the edges
     - 10.8, 10.8, 21.6
     - 0.92%

The flow now sets the M6 pairs on the slices' centre line and one pair 0.3 um
inside each slice's north and south edge, at the same 10.8 um pitch (the
fifth row). On the floorplan of run 1 that gave 1.00% (VDD) and 0.93% (VSS).
M7 at half its pitch would take a further third off, at the cost of M7
tracks, and is not needed for the limit.

The feed was then changed to VDD bumps: 16 um pads on a 43.2 um by 46 um
array, each a set of points every 2 um along the M9 strap under the pad. On
the run-1 grid the drop was 1.88%, with M8 and M9 at 10.8 um 1.40%, and with
M7 at 5.4 um as well 1.04%. These are not sign-off figures. With three or
five points under each pad instead of nine the figure rose by 0.3% and 0.6%,
so it rests on how a pad is modelled. The runs below keep the feed over the
M9 pins.

Results
-------

.. list-table:: Sign-off checks slack, electrical and ir
   :header-rows: 1

   * - run
     - setup SS (ps)
     - hold FF (ps)
     - slew faults SS
     - port buffers
     - static drop VDD, VSS
     - router violations
   * - first full pass
     - -59.0 (57 endpoints)
     - +12.2
     - 12
     - 34 ports unbuffered
     - 2.17%, 1.95%
     - 0
   * - run 1
     - -3.9 (1)
     - +10.8
     - 60
     - pass
     - not run (netlist)
     - 5
   * - run 2
     - +9.9 (0)
     - +12.8
     - 0
     - pass
     - 1.22%, 0.94%
     - 0

In run 2 the worst setup path is the grant wire to ``u_slice3`` again, at
+9.9 ps. The wide crossing has 28 fF against 41 fF and its receiver's stage
took 93 ps against 127 ps. The slack check now fails only on the slices'
min_period items at SS and TT, which are the slice's own miss as its timing
view carries it::

  fail min_period/func/SS: -0.30436 ns (at least 0), u_slice0/clk; 4 of 4 endpoints miss
  drop/VDD: 1.2164 % (at most 2), 8.51 mV at clkbuf_leaf_2_clk (399.438, 91.53)
  drop/VSS: 0.93857 % (at most 2), 6.57 mV at clkbuf_2_1_0_clk (399.438, 91.8)

The worst drop is no longer in a slice but at the spine's west edge, where a
clock buffer beside ``u_slice1`` stands 4.4 um from the nearest M5 strap of
the spine and draws its current through the M1 and M2 rails. A strap along
the spine's edges would take most of it, if the limit ever needs it.

Run 1's five router violations were at the copy and descriptor pins in the
spine's corners, which stand on the inner slices' edges, where the margin
obstructions began. Run 2 stops the obstructions 1 um short of the slices'
sides. Signal wire fell from 1,157,530 um to 1,068,303 um (run 1) and
1,074,580 um (run 2).

Core
----

The floorplan's core already covers the strip (2.16 to 859.734 um), and the
grid covers all of it. Rows are cut under each slice, so none is left beside
the outer slices, and the DEF, which carries no core, shows the rows' extent
(194.94 to 666.954 um). A row beside an outer slice would widen the strip,
and the only cells it could take, the west edge's port buffers, serve as well
in the channel, so the reason stands in the plan (Floorplan).

Runs 1 and 2 used the first pass's slice views and netlist.

Top on the new slice views
--------------------------

The top was then laid out again from its synthesis with the flow above (commit
c0e4637), around the placed views of run C's slice, and its routed ECO stage
was run again on the routed views of run F with 5 % of slew and capacitance
in hand (commit 5afe016)::

  eco before setup slow: worst -91.8 ps, total -236.5 ps
  eco: 1781 new or resized cells, 3617 nets routed again
  eco after setup slow: worst -91.7 ps, total -905.7 ps
  eco after hold fast: worst 12.3 ps, total 0.0 ps

The worst path ends at ``u_slice3/grant[3]``: the slice's timing view gives
that pin the setup of the slice's own grant path, which misses by 108 ps
inside the slice (``runs/slice-closure.rst``), so no top repair can meet it.
The setup repair of the ECO stage only spent cells on it. The router finished
with no violation.

The whole sign-off run of the top was stopped after its first checks, because
its GDS still held run C's slice. After the GDS was merged again with run F's
slice, lvs and routing were run alone::

  PASS  routing      6 of 6 items passed, 464 s
  PASS  lvs          7 of 7 items passed, 504 s

The checks that had run before the stop gave setup -83.0 ps at SS on the
grant into ``u_slice3`` (53 endpoints), hold +11.4 ps at FF, and two pins
at 0.327 ns of slew against 0.32 ns at SS; the 5 % margin of the ECO stage's
repair did not reach them. The top's whole run with the ECO'd slice is in the
README.

The top on the slice of commit cbfb532
--------------------------------------

The slice's routed ECO stage moved the grant loads onto the input buffers
(``runs/slice-closure.rst``), which changed the setup that the slice's view
asks at its grant pins. The top's routed ECO stage now runs again when the
slice's views change, and keeps 10 % of slew in hand (commit 746ca9d)::

  eco: 1734 new or resized cells, 3461 nets routed again
  eco after setup slow: worst 24.6 ps, total 0.0 ps
  eco after hold fast: worst 12.3 ps, total 0.0 ps

The whole sign-off run of ``bre_top``::

  OPEN  electrical   11 of 13 items passed, 129 s
          fail slew/func/SS: 2 pins over; worst load_slew8540/A 0.3273 ns (at most 0.32), u_slice3_bc_credit_take3540/A 0.3267 ns (at most 0.32)
  OPEN  slack        35 of 36 items passed, 132 s
          fail min_period/func/SS: -0.077037 ns (at least 0), u_slice0/clk; 4 of 4 endpoints miss, by 0.3081 ns in all
  PASS  lvs          7 of 7 items passed, 514 s
  PASS  ir           2 of 2 items passed, 534 s
  PASS  clocks       16 of 16 items passed, 547 s
  OPEN  drc          3 of 5 items passed, 1131 s
  FAIL  record       15 of 18 items passed, 0 s
  SIGNOFF FAIL bre_top (not signed off): 25 passed; failed: record; open: drc, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

Setup at SS is +22.6 ps and hold +11.4 ps at FF: the grant miss that the
slice's view carried (-83.0 ps) is gone. The slices' clock pins keep a
minimum period 77.0 ps short, which is the slice's own stage select miss
seen through its view. The 13 DRC markers lie inside the slices, at the
slice's unfinished channel mouths (u_slice3's at x = 737.8 to 738.5 um is
the slice's south-east mouth, mirrored). The record check failed because the
top had no pending row for its changed figures; one was added after the run.
``bre_top-eco`` on the ECO'd slice's views gave the same top figures (setup
+22.0 ps, hold +11.4 ps, minimum period -78.3 ps, IR 1.00 %) and 25 DRC
markers, all inside the ECO'd slices.

The two slew pins stay. Both wires cross a slice, where no row takes a
repeater: ``u_slice3_bc_credit_cross3540``, 370 um across ``u_slice2`` from
a fixed BUFx12f repeater, which the stage's timer reads at 337 ps too but
may not touch, and ``net8539``, 249 um across ``u_slice1`` from a BUFx2,
which the timer reads under 272 ps. Two tries at the stage (not kept):
every buffer that drives a routed wire over 200 um set to BUFx24 (2,483
buffers, and the legalizer then failed, DPL-0033), and only those whose
wire's slew came within 15 % of the limit (the two repeaters at the start
of ``u_slice3``'s ``bc_credit`` and ``req_count[11]`` crossings, which
their gap has no room to widen: DPL-0033 again). The crossing repeaters are
sized when the top is placed, so the fix belongs there: a wider gap or a
stronger repeater for the crossings of ``u_slice2``.

Flat timing, on the sign-off runs' parasitics (``make check-flat-timing``,
``make checks-eco``)::

  FAIL  flat timing: worst setup -66.7 ps, worst hold 1.8 ps over 4 corner and mode sessions
  FAIL  flat timing interfaces: 7 of 40 interface corners outside the window (u_slice0 return, u_slice1 broadcast, u_slice1 grant, u_slice2 broadcast, u_slice2 grant, u_slice3 broadcast, u_slice3 return)

and on the ECO'd design::

  FAIL  flat timing: worst setup -68.4 ps, worst hold 1.7 ps over 4 corner and mode sessions
  FAIL  flat timing interfaces: 8 of 40 interface corners outside the window (u_slice0 return, u_slice1 broadcast, u_slice1 grant, u_slice2 broadcast, u_slice2 grant, u_slice3 broadcast, u_slice3 count, u_slice3 return)

``make check-top-eco-frozen`` found the ECO'd design's top layout equal to
its frozen start (no cell added, moved or resized, no net with other
wiring), and ``make check-fourstate`` passes on the ECO'd design. That
comparison has since been removed, together with the top's ``[frozen]``
table, because the ECO changes no cell, wire, pin or outline of the top.

Top on run H6b's slice
----------------------

The top's back end ran again on the routed views of run H6b (commit
7fd3140), with two changes in its routed ECO stage (commit 14d2d22) for the
two slew pins that the last sign-off found at 0.327 ns:

- ``load_slew8540/A`` sat on the scan_en tree, whose BUFx2 drove a 249 um
  wire across ``u_slice1``. The functional constraints hold scan_en at 0,
  and slew repair passes over a constant net, so the stage now repairs once
  more with scan_en free, as the slice's routed ECO stage does.
- ``u_slice3_bc_credit_take3540/A`` sat at the end of the wire between two
  fixed crossing repeaters, which the full route had sent 370 um round the
  congestion over ``u_slice2`` for a 203 um gap. The stage now routes the
  wire of a held repeater that misses the limit again on its own; on that
  database it came to 211 um and 106 ps of slew (337 ps before).

On the new slice views the full route placed that wire directly, so the
stage found no held wire to route again::

  eco: 0 buffers before long wires set to BUFx24, 0 wires of held repeaters to route again
  eco: 1314 new or resized cells, 2617 nets routed again
  eco after setup slow: worst 22.4 ps, total 0.0 ps
  eco after hold fast: worst 12.6 ps, total 0.0 ps

The inner slices' clock pins still come late against the spine's
registers, as before::

  clock slow: u_slice0 clock pin 138.4 ps + view 333.2 ps = 471.6 ps, 5484 spine registers at 466.2 ps (spread 20.8), gap +5.4 ps
  clock slow: u_slice1 clock pin 163.3 ps + view 333.2 ps = 496.5 ps, 5484 spine registers at 466.2 ps (spread 20.8), gap +30.4 ps
  clock slow: u_slice2 clock pin 165.5 ps + view 333.2 ps = 498.7 ps, 5484 spine registers at 466.1 ps (spread 20.8), gap +32.6 ps
  clock slow: u_slice3 clock pin 136.5 ps + view 333.2 ps = 469.7 ps, 5484 spine registers at 466.1 ps (spread 20.8), gap +3.6 ps

The stage buffers a slice's clock pin only when it is early; a late one
would need an earlier tap of the top's tree.

One whole sign-off run of the top with ``--record`` (``signoff run
signoff/bre_top.toml -j 6 --record``), after the slice's own run had passed::

  PASS  electrical   13 of 13 items passed, 249 s
  PASS  slack        36 of 36 items passed, 250 s
  PASS  routing      6 of 6 items passed, 347 s
  PASS  lvs          7 of 7 items passed, 395 s
  PASS  ir           2 of 2 items passed, 552 s
  PASS  mutants      2 of 2 items passed, 1076 s
  PASS  drc          3 of 3 items passed, 1774 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS bre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +31.4 ps at SS (``u_slice0/req_count[0]`` into the allocator's
port pointer), the minimum period at the slices' clock pins +7.1 ps, hold
+12.5 ps at FF, the worst slew 0.262 ns, and static IR drop 1.00 % (7.0 mV).
Flat timing across both levels (``make check-flat-timing``) meets setup and
hold; the interface clocks do not all fall in the window::

  PASS  flat timing: worst setup 10.8 ps, worst hold 1.7 ps over 4 corner and mode sessions
  FAIL  flat timing interfaces: 6 of 40 interface corners outside the window (u_slice0 broadcast, u_slice1 broadcast, u_slice2 broadcast, u_slice3 count, u_slice3 credit, u_slice3 return)

Trial: the inner slices' clock pins one level up the tree (not kept)
--------------------------------------------------------------------

The top's routed ECO stage, run in a scratch build on the finish database
of this top with one change: a slice whose clock comes more than 8 ps late
at the slow corner (and not more than 8 ps early at the fast one) moves its
clock pin from its leaf buffer's net to the net that feeds that buffer.
Both inner slices sit on leaves of ``clknet_5_0__f_clk``::

  trial: u_slice1 clk on clknet_leaf_2_clk driven by clkbuf_leaf_2_clk (BUFx12f_ASAP7_75t_SL), 2 pins
  trial: u_slice2 clk on clknet_leaf_3_clk driven by clkbuf_leaf_3_clk (BUFx6f_ASAP7_75t_SL), 2 pins

On the stage's extracted wires::

  clock slow: u_slice0 clock pin 138.4 ps + view 333.2 ps = 471.6 ps, 5484 spine registers at 477.4 ps (spread 20.8), gap -5.8 ps
  clock slow: u_slice1 clock pin 151.5 ps + view 333.2 ps = 484.7 ps, 5484 spine registers at 477.4 ps (spread 20.8), gap +7.3 ps
  clock slow: u_slice2 clock pin 153.8 ps + view 333.2 ps = 487.0 ps, 5484 spine registers at 477.3 ps (spread 20.8), gap +9.7 ps
  clock slow: u_slice3 clock pin 136.5 ps + view 333.2 ps = 469.7 ps, 5484 spine registers at 477.3 ps (spread 20.8), gap -7.6 ps
  clock fast: u_slice0 clock pin 92.5 ps + view 212.3 ps = 304.8 ps, 5484 spine registers at 293.0 ps (spread 14.7), gap +11.8 ps
  clock fast: u_slice1 clock pin 89.7 ps + view 212.3 ps = 302.0 ps, 5484 spine registers at 293.0 ps (spread 14.7), gap +9.1 ps
  eco after setup slow: worst 34.9 ps, total 0.0 ps
  eco after hold fast: worst 12.6 ps, total 0.0 ps

The inner slices' gaps fall from +30.4 and +32.6 ps to +7.3 and +9.7 ps,
but the two heavy pins on the parent net also delay its other leaves, and
the spine's registers come 11 ps later (466.2 to 477.4 ps). Read against
the flat report of ``make check-flat-timing`` on the sign-off runs, whose
mean is four parts slice registers to one part spine, the slices' port
registers would move by about -8 ps (inner) and +4 ps (outer) against the
flat mean and the spine's by about +15 ps: the inner slices' broadcast
captures (+17.9 and +20.6 ps) would come inside the window, but u_slice3's
return launch (-21.7 ps) would stay outside and the spine's captures of the
count, credit and return lanes (up to +6.8 ps) would leave it. A slice's own
port registers spread over about 23 ps at SS, so a shift of the slice alone
cannot bring every interface of a ±15 ps window in. Not kept; the flat
check was not run on this trial. The next attempt should take the inner
slices' pins to an earlier tap that carries no spine registers, and narrow
the spread of the slices' port registers in the slice's own tree.
