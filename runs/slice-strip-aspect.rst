Slice: RAM columns for a strip of 4 to 1
=========================================

The slice with its RAMs in rows is 192.2 um wide, so the strip comes to 4.60
to 1 on the current RTL. The plan derives the outline of a strip of 4 to 1,
178.4 x 197.6 um. We laid the slice out at that outline with every RAM pin
edge facing the logic instead of a pin channel, and compared it with the row
floorplan at global route after placement and after the clock tree. All runs
are on the RTL of commit fe5ea2e, synthesized once, with the flow of commit
7534572 (``make place-slice SLICE_RAMS=columns``, three threads).

Floorplan
---------

A column of four RAMs fills 187.2 um of the 197.6 um height. M2 to M4 are
closed over a RAM and M5 runs only north and south, so a column anywhere but
on the west edge leaves about 10 um for the nets between the logic and the
pin edge, about 350 tracks. The beats in (576 bits) and the return lanes out
(584 bits) need over three times that, so a second column in front of the
pin edge cannot work, whether the pins' logic stands beside it or not. The
trial therefore keeps one column and puts the other four RAMs at the edges:

- The even RAMs of neighbors 0 and 1 and then their odd RAMs stand in a
  column on the west edge, all MY, pins facing east into the logic.
- Neighbors 2 and 3 stand back to back at the north edge (even RAMs, R0 and
  MY) and at the south edge (odd RAMs, MX and R180), level with the column's
  ends. The west RAM of a pair faces 39.3 um of logic beside the column, the
  east RAM a logic column of 39.3 um on the pin edge.
- The band between the pairs is 93.6 um high and open from the column to the
  pin edge. The pins keep their order along the east edge, and the pins
  beside the pairs reach the band through the logic column.
- There are no channels or edge keep-outs, and the place stage sets no
  channel waists or band caps for this floorplan.

.. image:: slice-columns-placement.png

The picture is the placed slice of the taken run below (commit 7534572),
drawn by the flow's picture script at 800 pixels and cut to 16 colors.

Results
-------

The figures at placement are from the place stage. The over-asked share is
the global router's own warning (GRT-9012), and "not reported" means that it
gave none. The gcell edges over the cut capacity are its GRT-9010 line.
The share of the die over the cut capacity, the worst gcell and the wire
length were read from a global route of the saved database with the same
cuts and waists, in a session of its own. After the tree, the router's
figures and the wire length come from such a route of the clock stage's
database, and the slack from the clock stage's log.

.. list-table::
   :header-rows: 1

   * - figure
     - RAM rows
     - columns, density 0.50 (taken)
     - columns, density 0.35
   * - slice (um), die (um2)
     - 192.24 x 183.06, 35,191
     - 178.42 x 197.64, 35,262
     - 178.42 x 197.64, 35,262
   * - strip (um), aspect
     - 861.9 x 187.4, 4.60
     - 806.6 x 202.0, 3.99
     - 806.6 x 202.0, 3.99
   * - utilization, floorplan and placed
     - 52.8 %, 54.8 %
     - 52.8 %, 54.4 %
     - 52.8 %, 55.4 %
   * - setup and hold at placement (SS, ideal clocks)
     - +37.9 ps, -5.5 ps
     - +59.3 ps, -5.3 ps
     - +55.7 ps, -5.4 ps
   * - over-asked die at placement (router)
     - not reported
     - not reported
     - 12 %, up to 139 %
   * - gcell edges over the cut capacity
     - 8,481 by 10,673 tracks
     - 3,724 by 3,964 tracks
     - 7,528 by 10,581 tracks
   * - die over the cut capacity
     - 5.4 %
     - 2.5 %
     - 4.9 %
   * - worst gcell, of all tracks
     - 101 %
     - 101 %
     - 101 %
   * - overflow on M2 to M5
     - 2 tracks
     - 2 tracks
     - 11 tracks
   * - wire length at global route
     - 801,300 um
     - 771,000 um
     - 890,900 um
   * - after the tree: over-asked die (router)
     - 18 %, up to 143 %
     - not reported
     - not run
   * - after the tree: edges over the cut capacity
     - 19,921 by 26,609 tracks
     - 6,313 by 7,119 tracks
     - not run
   * - after the tree: die over the cut capacity
     - 11.9 %
     - 4.0 %
     - not run
   * - after the tree: setup (SS), hold (FF), repaired
     - +34.2 ps, +1.1 ps
     - +31.9 ps, +1.5 ps
     - not run
   * - after the tree: wire length
     - 862,800 um
     - 780,600 um
     - not run

From the taken run::

  outline 178.416 x 197.640 um, aspect ratio 0.90
  worst slack max 59.34
  [INFO GRT-9010] 3724 gcell edges exceed the adjusted capacity by 3964 tracks; all have free tracks.

and from the global route of the row floorplan's clock-stage database::

  [WARNING GRT-9012] 18% of the die asks for more than detailed routing can fill, up to 143% near (147.1, 53.6) um.

The top's floorplan, built from the views of the taken run (``make
floorplan-top SLICE_RAMS=columns``), confirms the strip::

  strip: slices 178.416 x 197.640 um, channels 11.664 um, spine 65.256 um
  slices: every signal pin on an M4 track of the top
  outline 806.598 x 201.960 um, aspect ratio 3.99

The place stage's mouth lines do not apply to the columns. They measure the
30 um east of every RAM that faces east, which here is logic.

Diagnosis
---------

In the row floorplan the over-asked gcells fill the band between the channel
mouths (x = 48 to 132 um), where up to four fifths of the gcells in a 12 um
square are over the cut capacity, nearly all of them on M2 and M4. Every
channel's read data turns along the band there, beside the logic it feeds.

In the columns floorplan the read data of the column leaves each RAM sideways
on M2 and M4 along its whole pin edge, so no mouth collects it. At a target
density of 0.50 the cells gather in the band and the logic column, and the
rows in front of the column and beside the pairs stay nearly empty. The nets
of those RAMs cross the empty rows, where tracks are free. The gcells over
the cut capacity are spread thinly over the band (up to a fifth of them), and
the worst ones lie at the four band-side corners of the pairs, where each
pair RAM's read data enters the band beside the densest logic. The worst
gcell is at (139.1, 51.3) um, the corner of ``gen_neighbor[3].u_ram_odd``.

The empty rows in front of the pin edges looked like a fault, so the second
run lowered the placement target to 0.35, near the 30 % that the cells fill
of the free rows. The cells then spread in front of the column, into the
strips above and below the pairs, and the router flagged 12 % of the die.
The worst gcells moved to the west corners of the pairs (66.1, 50.2 um), where
the pairs' read data, the column's nets and the new cells meet. The empty rows are the routing room that
the RAM nets need. The taken run keeps 0.50, as committed.

Decision
--------

The columns floorplan meets the strip of 4 to 1. At the global route of
placement it is better than the rows on every congestion figure and on wire
length, and the worst gcell is the same. The route stage later failed on it
(below), so it was not taken. After the tree the router reports no over-asked area for
it, against 18 % for the rows, its wires are a tenth shorter, and its setup
after repair is 2.3 ps worse. It was to replace the rows once a route pass
confirmed it, and that pass failed.

Not checked
-----------

- No detailed routing, static IR drop or sign-off run. Four RAMs of 4 mW each
  share the supply of one 33 um column, whose drop was not looked at.
- The floorplan script covers N = 4 only.
- Each setting was tried once, on one placement seed.
- The current RTL has 10,452 scan flops, so each of the four chains holds
  2,613, over the limit of 2,500, and placement stops at the chain stitching
  on either floorplan. For these runs the limit in the place script was
  raised to 2,700 by hand, the same in every run, and not committed.

Route stage on the columns
--------------------------

The route stage was then run on the columns floorplan from the RTL with the
write wait (commit 51a0d55, 9,940 scan flops, outline 177.552 x 196.560 um,
34,900 um2), after the tree with the chains reordered by clock leaf (setup
+31.5 ps and hold +27.5 ps at SS after repair). Its global route stopped on
overflow::

  [WARNING GRT-9012] 18% of the die asks for more than detailed routing can fill, up to 419% near (30.8, 125.4) um.
    With 7379 tracks over 115% and 7692 gcell edges short of free tracks ...
  [WARNING GRT-1285] 2697 nets must cross the edge of the area from (0.0, 0.0) to (130.5, 196.6) um,
    but at these settings the router counts 2485 tracks across it, so the route can't finish.
  [ERROR GRT-0116] Global routing finished with congestion.

The rows floorplan passed the same step on the same RTL with 10 tracks of
overflow. The columns floorplan fails because everything west of the pin
edge must cross one north-south line: the read and write data of the four
column RAMs and the logic's nets toward the east pins, 2,697 nets against
2,485 horizontal tracks on M2 and M4 after the capacity cuts, since M3 and
M5 run north to south. Its worst gcell sits just east of the column's pin
edges. The estimate at placement and after the tree, which counted edges
over capacity, did not show this cut. The rows floorplan stays the slice's
floorplan, and the strip stays at 4.64 to 1 (``strip_aspect`` in
``signoff/pending``).
