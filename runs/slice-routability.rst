Slice: routability of the band
==============================

With the waist floorplan (22 um channels, 192.2 x 181.4 um) the slice placed
with setup met, but it did not route. The route stage's global route stopped
on overflow, and a first pass with congestion allowed left 36,633 detailed
router violations. All runs below start from the same synthesized netlist and
floorplan. The route stage is the first pass (``ALLOW_DIRTY_ROUTE=1``:
congestion allowed, the detailed router stopped after eight rounds).

Cause
-----

Three quarters of the router's violations were on M2 and M4, in the 20 um of
band in front of each RAM row (y = 48 to 72 um over the south row and 108 to
130 um under the north row), and most of them at x = 48 to 72 um and 108 to
132 um, beside the channels.
There the 512 read-data nets of each channel leave the mouth upright on M3
and M5 and turn along the band on M2 and M4, and the first-stage logic that
they feed stands in the same rows.

- The placer packed the band toward its target of 0.60 in the east and left
  its west end nearly empty (table below), although the cells need only
  about 44 % of the rows between the RAMs, channels and gaps (47 % after the
  tree and repairs).
- The global router counted every track as free. It asked for more than the
  detailed router can fill over 30 % of the die at placement and 32 % after
  the tree. The placer judges room for routes from the same global routes, so
  it saw nothing to make room for.
- Hold repair padded the scan hops (``QN`` of one flop to ``SI`` of the
  next). At the tree stage 2,530 of 2,564 hold cells are on such hops, and
  in the first pass 5,047 of 5,208. About half came from the route stage's
  first hold pass, which kept 5 ps in hand at every end. The slice grew from 38,777
  instances at placement to 49,425 at detailed routing, taps included.

Cell area over the band's area at placement, by 24 um of x from the west
edge, in the 20 um in front of each RAM row and in the middle of the band:

.. list-table::
   :header-rows: 1

   * - placement
     - rows
     - 0
     - 24
     - 48
     - 72
     - 96
     - 120
     - 144
     - 168
   * - committed
     - in front
     - 15 %
     - 34 %
     - 26 %
     - 25 %
     - 24 %
     - 28 %
     - 43 %
     - 56 %
   * - committed
     - middle
     - 27 %
     - 55 %
     - 46 %
     - 43 %
     - 38 %
     - 45 %
     - 58 %
     - 57 %
   * - taken
     - in front
     - 22 %
     - 19 %
     - 22 %
     - 23 %
     - 21 %
     - 19 %
     - 23 %
     - 26 %
   * - taken
     - middle
     - 54 %
     - 53 %
     - 53 %
     - 52 %
     - 49 %
     - 52 %
     - 52 %
     - 53 %

Fix
---

- Placement density 0.50, near what the cells need, so that the band fills
  evenly from end to end.
- Global-route capacity cut by 0.30 on M2, 0.15 on M3, 0.25 on M4 and 0.15 on
  M5, at placement, at the route stage and in the ECO. The cuts are largest on
  the two layers where the router failed. Cuts of 0.45, 0.25, 0.35 and 0.25
  were tried first (without the cap below). The global router then needed
  118,000 tracks more than the cut capacity, the worst mouth reached 78 % of
  its tracks and setup at placement fell to -61.6 ps, so the cuts were
  halved.
- A density cap of 45 % over the 20 um of band in front of each RAM row
  during global placement. It is taken off before legalization, because the
  rows' taps lie under it.
- At the route stage, setup is repaired first and hold after it, only where
  it misses (margin -1 ps, as at the tree stage). The 5 ps hold pass is gone:
  in the run that kept it, it put 3,045 delay cells on 1,394 ends, 3,202 of
  the run's 3,243 hold cells sit on scan hops, and setup after repair was
  114 ps worse than without it.
- The mouth report and its overflow count usage against all tracks of a
  layer, adding the cut back, so that the 70 % limit at the mouths reads as
  before.

.. list-table::
   :header-rows: 1

   * - run
     - over-asked die at placement
     - setup at placement
     - over-asked die after the tree
     - gcell edges short
     - worst mouth
     - hold cells at route
     - setup at global route, repaired
     - router violations
   * - committed flow
     - 30 %, up to 136 %
     - +61.4 ps
     - 32 %, up to 138 %
     - 45, stops
     - 59 % (placement)
     - not reached
     - not reached
     - not reached
   * - committed flow, first pass
     - 30 %, up to 136 %
     - +61.4 ps
     - 32 %, up to 141 %
     - 0, then 5
     - 61 %, then 70 %
     - 2,664
     - -236.4 ps
     - 36,633
   * - strong cuts, density 0.50
     - 18 %, up to 140 %
     - -61.6 ps
     - 21 %, up to 142 %
     - 0, then 1
     - 78 %, then 77 %
     - 2,983
     - -144.0 ps
     - not routed
   * - density, cuts and cap, 5 ps hold pass
     - none
     - +45.0 ps
     - 21 %, up to 138 %
     - 0, then 3
     - 67 %, then 69 %
     - 3,065
     - -354.1 ps
     - 102
   * - density, cuts and cap (taken)
     - none
     - +45.0 ps
     - 21 %, up to 138 %
     - 0, then 2
     - 67 %, then 70 %
     - 425
     - -240.0 ps
     - 189

"Over-asked die" is the global router's own estimate: the share of the die
where the routes ask for more than the detailed router can fill, and the worst
such gcell. After the tree in the taken run it named 21 % of the die and 4,338
tracks over 115 %, with no gcell edge short of free tracks. "Then" is after
the repair on global routes. From the taken run (its mouth
report still counted overflow against the cut capacity)::

  worst mouth use 67 %, M5 over the RAMs 39 %, gaps 52 %, overflow 38500 tracks on M2 to M5
  global route, repaired setup slow: worst -240.0 ps, total -714680.7 ps
  global route, repaired hold fast: worst -0.8 ps, total -0.8 ps

The same tree-stage database, routed again with the report as committed here,
and then with the cuts left out of the count::

  worst mouth use 66 %, M5 over the RAMs 39 %, gaps 53 %, overflow 5 tracks on M2 to M5
  worst mouth use 78 %, M5 over the RAMs 46 %, gaps 75 %, overflow 37913 tracks on M2 to M5

The 189 violations that are left are shorts and spacing faults on M3 and M4
for the most part, at the east logic column and just under the north row (y =
126 to 138 um), no longer along the band. The slice now grows from 40,700
instances at placement to 45,100 at detailed routing, with 603 hold cells,
567 of them on scan hops.

Open
----

- The routing is not closed. After the repair on global routes two gcell
  edges are short of free tracks (we did not find where), so the route stage
  without ``ALLOW_DIRTY_ROUTE`` still stops there. The detailed router was
  not run past its eight rounds.
- Setup on global routes is far from met (-240 ps, TNS -715 ns, against -236
  ps and -319 ns in the committed first pass), and it was not timed on
  extracted wires. The runs did not show which paths lose the time between
  the tree stage (+38.5 ps) and global route.
- The scan hops still take most hold cells at the tree stage. Ordering each
  chain by clock leaf after the tree would remove most of them, and the chain
  file and shift simulation would have to follow the new order.
- The broadcast inputs have a minimum input delay of 0, and each of their
  bits carries two delay cells. A minimum delay from the spine's launching
  register (its clock-to-output at the fast corner and the shortest top-level
  wire, from flat timing) is for the constraints to set.
- Each setting was tried once, on one placement seed.
