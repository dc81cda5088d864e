Slice closure runs
==================

These runs start from the RTL with the write wait (commit 51a0d55, 29,272
cells and 9,940 scan flops at synthesis) in the frozen outline, 192.24 x
181.44 um. Each was judged at global route first. The route stage runs with
``ALLOW_DIRTY_ROUTE=1`` where it says so, since no run routed clean.

Run A: write wait, scan by clock leaf, RAM aim at the mean
---------------------------------------------------------

Flow of commit c31e887. The scan chains are reordered after the tree, the RAM
clock branches aim at the registers' mean, and the write data is timed over
two cycles.

::

  scan chain 0 reordered by clock leaf: 2485 flops, 0 hops to a clock later by over 5 ps (was 360)
  after repair setup slow: worst 10.1 ps, total 0.0 ps
  after repair hold fast: worst 2.9 ps, total 0.0 ps
  global route setup slow: worst -223.8 ps, total -690184.2 ps
  global route, repaired setup slow: worst -273.0 ps, total -908340.9 ps
  global route, repaired setup fast: worst -61.2 ps, total -15570.4 ps

The clock stage needed 109 hold cells, against 2,564 in the first pass, and no
chain hop goes to a clock more than 5 ps later. On global routes every one of
the 400 worst ends was a neighbor queue register behind a RAM read. On the
worst path the RAM was clocked 80 ps after the capturing register: its driver
stood in the band, and the last clock wire reached the clock pin at the
channel's outer end round by the edge gap (88 ps, 201 ps of slew). The read
data then left the RAM into 48 fF, because the first gate stood 76 um away,
pulled toward the receive FIFO, and took 270 ps. The detailed router still had
6,538 violations after five rounds, and the run was stopped there.

Run B: RAM column floorplan
---------------------------

The column floorplan of ``runs/slice-strip-aspect.rst`` on the same RTL and
flow. Its global route stopped on overflow (2,697 nets across 2,485
horizontal tracks). See that record.

Run C: run A to the end of the flow
-----------------------------------

Flow of commit 95db8c6 (run A with the chain-end gates freed while the chains
are rewired), ``ALLOW_DIRTY_ROUTE=1``, to GDS and timing views.

::

  router violations: 2138
  wire length 907501 um on 47030 signal nets
  eco before setup slow: worst -88.6 ps, total -215088.7 ps
  eco before hold fast: worst -2.0 ps, total -5.5 ps
  eco: 4018 new or resized cells, 7509 nets routed again
  eco after setup slow: worst -122.9 ps, total -180873.0 ps

On extracted wires setup was 184 ps better than the global route's estimate
of the same paths (-88.6 against -273.0 ps). The ECO stage's setup repair
resized or added 4,018 cells, routed 7,509 nets again and left setup 34 ps
worse, so the stage now repairs hold alone. The routed slice has 824 hold
cells, 217 of them on scan hops and 607 on functional paths (5,047 on scan
hops in the first pass). The RAM clocks came 8 to 39 ps early at SS and from
13 ps early to 12 ps late at FF (``make check-ram-clock``), so 8 of 16 pins
missed the window, all at FF, where hold at the RAM inputs wants at least
25 ps early.

Runs D and E: pockets for the RAM clock drivers, read gates held at the mouths
-----------------------------------------------------------------------------

Run D gave each edge gap a pocket of rows at every channel's outer end and put
the RAM clock drivers there, next to the clock pins. Run E also held the gates
that read ``rd_out`` in a region in front of their pair's mouth.

.. list-table::
   :header-rows: 1

   * - run
     - setup at placement
     - after the tree, repaired
     - global route
     - repaired
     - worst mouth
     - overflow
   * - A
     - +27.2 ps
     - +10.1 ps
     - -223.8 ps
     - -273.0 ps
     - 72 %
     - 10 tracks
   * - D, pockets
     - +63.2 ps
     - +18.5 ps
     - -172.1 ps
     - -238.5 ps
     - 70 %
     - 7 tracks
   * - E, pockets and read gate regions
     - +19.2 ps
     - +6.4 ps
     - -236.4 ps
     - -319.5 ps
     - 83 %
     - 30 tracks

The pockets gained 52 ps on global routes. The read gate regions crowded the
mouths and lost 64 ps, so they were taken out again. In run D the repair on
global routes lost 66 ps: setup stood at -137.9 ps after the setup repair and
after the hold repair, and fell to -238.5 ps only after legalization and the
incremental global route. On that estimate the RAM clock branch of the pocket
came 85 ps after the capturing registers; its wire from the band to the pocket
crosses the RAM row.

Run F: pockets, RAM clocks aimed 35 ps early (taken)
----------------------------------------------------

Run D's flow (commit 1c1f8d7) with the RAM clock aim moved to 35 ps early,
inside the plan's window at both corners (commit bc23876 on the run's
branch, merged as bb4ca69), ``ALLOW_DIRTY_ROUTE=1``, to GDS and timing
views. The ECO stage repairs hold alone.

::

  after repair setup slow: worst 14.8 ps, total 0.0 ps
  global route setup slow: worst -210.4 ps, total -729722.3 ps
  global route, repaired setup slow: worst -249.3 ps, total -670013.3 ps
  router violations: 159
  wire length 858356 um on 45667 signal nets
  eco before setup slow: worst -108.3 ps, total -38750.5 ps
  eco: 2 new or resized cells, 4 nets routed again
  extracted func slow setup: worst -109.5 ps, total -39023.3 ps
  extracted func fast hold: worst 2.2 ps, total 0.0 ps

The detailed router fell from 22,145 violations after its first round to 159
after its last, against 2,138 in run C, and the wire is 49 mm shorter. Setup
on extracted wires misses by 109.5 ps, but by 39 ns in all against 215 ns in
run C. The worst paths now start at the ``grant`` inputs: the 300 ps budget
leaves 561 ps for the room check, the pop and the next head's lookups and
targets (``u_rx.head_lookup``, ``u_rx.head_target``, the RAM enables), and
the grant's fan-out alone takes seven inverters and 165 ps. The next group
runs from the stage pointer through the stage select into the queue entries
(-74 ps).

.. list-table::
   :header-rows: 1

   * - run
     - router violations
     - wire (mm)
     - setup SS, extracted
     - TNS (ns)
     - hold FF
   * - C, band drivers, aim at the mean
     - 2,138
     - 907.5
     - -88.6 ps (-144.9 ps after its ECO)
     - -215.1
     - +2.1 ps
   * - F, pockets, aim 35 ps early
     - 159
     - 858.4
     - -109.5 ps
     - -39.0
     - +2.2 ps

After run F's first sign-off run (setup -106.8 ps, 16 LVS shorts, 40 pins
over 0.32 ns of slew at SS, 8 scan ports with no buffer), the routed ECO
stage was extended and run again on the same route: a buffer at each scan
port, the design-rule repair with 5 % in hand, and a second pass of it with
scan_en free, since the first passed over the scan_en tree while the
functional constraints held it at 0 (commits 76cb857, 5afe016, 94d01a0)::

  eco: 8 scan ports buffered
  eco: 44 new or resized cells, 70 nets routed again
  eco hold cells: 370, 330 on scan hops, 40 on functional paths
  eco after setup slow: worst -108.6 ps, total -39266.9 ps
  eco after hold fast: worst 2.4 ps, total 0.0 ps

Sign-off then found no electrical fault in the slice.

Run F is the slice's layout for sign-off and for the disable ECO. Neither
routing nor setup is closed. What is left for the next runs: the grant's
path into the pop (a shorter fan-out tree placed at the pins, or taking the
grant term out of the room check, which costs the full-rate case of a
neighbor that every lookup hits), the stage select into the queues, and the
router's last 159 violations.
