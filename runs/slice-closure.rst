Slice closure runs
==================

These runs start from the RTL with the write wait (commit 51a0d55, 29,272
cells and 9,940 scan flops at synthesis) in the frozen outline, 192.24 x
181.44 um. Each was judged at global route first. The route stage runs with
``ALLOW_DIRTY_ROUTE=1`` where it says so, since no run routed clean.

Run A: write wait, scan by clock leaf, RAM aim at the mean
----------------------------------------------------------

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

Open after run F
----------------

The figures below come from the sign-off run on run F's slice as its ECO
stage leaves it since commit 94d01a0, which also repairs the ``scan_en``
tree for slew. That ECO resized or added 44 cells, routed 70 nets again and
left 50 router violations. For the breakdowns we timed the same database in
a session of our own with the sign-off's parasitics, which reads the worst
path 1.0 ps better (-107.3 ps).

::

  slack max setup 0 -0.108311 u_rx.head_lookup[1]$_SDFF_PP0_/D grant[3]
  slack max setup 0 -0.059980 gen_neighbor[0].u_queue.gen_entry[1].data_q[65]$_DFF_P_/D u_rx.stage_pointer[2]$_SDFF_PP0_/QN
  reference clk gen_neighbor[1].u_queue.gen_entry[2].data_q[125]$_DFF_P_/CLK 0.326323

Setup at SS
~~~~~~~~~~~

869 ends miss setup in ``func`` at SS (TNS -13.17 ns), and every one of them
starts at a ``grant`` input or at the stage pointer. No output misses, FF
and TT meet (+137.6 and +76.5 ps), and hold meets (+2.2 ps at FF).

.. list-table::
   :header-rows: 1

   * - start
     - end
     - ends
     - worst (ps)
     - TNS (ns)
   * - ``grant``
     - ``u_rx.head_lookup``, ``u_rx.head_target``
     - 10
     - -108.3
     - -0.73
   * - ``grant``
     - RAM ``ce_in``
     - 6
     - -68.8
     - -0.18
   * - ``grant``
     - ``u_match.stage_lookup``
     - 1
     - -5.2
     - -0.01
   * - ``u_rx.stage_pointer``
     - queue entries
     - 843
     - -60.0
     - -12.06
   * - ``u_rx.stage_pointer``
     - queue counts
     - 9
     - -25.9
     - -0.19

The worst grant path runs from ``grant[3]`` through the room check and the
pop into the odd slot's head lookup register. The capturing register is
6.5 ps before the mean arrival, well inside the plan's port register window,
so the reference pin is the right one (the sign-off's port skew check puts
all 3,028 port registers within 16.0 ps of the mean, against 44.4 ps). The
path still loses 52.4 ps to the
clock, because the input delay counts from the reference register's late
arrival (351.5 ps) and the capture from its own early arrival (299.1 ps),
and no common path is credited. That is the spread between early and late
arrival on a 326 ps insertion, taken at both ends. The plan's budgets leave
the slice the cycle less 300 ps, uncertainty and setup (530 ps here), and
the clock takes 52.4 ps more of it on every input path, so the logic behind
a ``grant`` pin has 477 ps. A shallower slice tree would give some of it
back.

.. list-table:: Worst grant path, ``grant[3]`` to ``u_rx.head_lookup[1]`` (our session, -107.3 ps)
   :header-rows: 1

   * - part
     - where
     - time (ps)
   * - clock, reference late against capture early
     -
     - 50.9
   * - input delay
     -
     - 300.0
   * - port and input buffer
     - 191.2, 135.5 (1 um from the pin)
     - 26.2
   * - grant fan-out tree, 6 inverters and a buffer
     - out to x = 153, y = 92 um and back
     - 142.8
   * - room check and pop, 3 gates
     - 189 to 190, 136 to 139
     - 95.4
   * - next head state, 7 gates and a 135 um trip south
     - register at 187.1, 11.9
     - 321.5
   * - setup and uncertainty
     -
     - 58.5

Each grant bit has 291 to 308 loads. All but two or three of them are the
drain's lane data selects, which follow the queue entries and so cover the
band from x = 11 to 191 um. The others are the room check gate (an ``OR3``
or ``NOR2`` at x = 190, y = 136 to 138), the queue's pop gate and
``lane_valid``, all within 60 um of the pins. Repair built one tree per bit over all of them, and the
room check sits wherever the tree left it. In our session on run F that
alone decides the grant group:

.. list-table::
   :header-rows: 1

   * - grant
     - loads
     - tree cells, depth
     - room check at depth
     - pin to room check (ps)
     - pop ends (ps)
     - lane data ends (ps)
   * - 0
     - 292
     - 19, 7
     - 4
     - 122.4
     - -60.2
     - +80.6
   * - 1
     - 294
     - 16, 7
     - 1
     - 24.5
     - +41.8
     - +56.2
   * - 2
     - 293
     - 25, 7
     - 5
     - 145.8
     - -86.5
     - +86.0
   * - 3
     - 292
     - 27, 8
     - 8
     - 167.4
     - -107.3
     - +39.9
   * - 4
     - 303
     - 22, 8
     - 1
     - 29.1
     - +26.4
     - +91.0
   * - 5
     - 308
     - 22, 9
     - 5
     - 130.0
     - -73.4
     - +13.5
   * - 6
     - 291
     - 21, 8
     - 6
     - 122.8
     - -79.0
     - +94.4
   * - 7
     - 292
     - 24, 10
     - 1
     - 27.2
     - +17.5
     - +38.2

The pop then travels to the head registers of the odd slot and its RAMs.
The odd slot's head registers stand at the south end of the pin column
(y = 2 to 12 um) beside the odd slot's pins, 135 um from the pop. The
enable and write enable gates of the odd RAMs of neighbors 0 and 1 stand in
the pocket of the east channel (x = 131 to 132 um) and reach their pins at
the west channel over 81 to 105 um of gap wiring, where the other six
enable gates stand within 16 um of their pins. The odd RAM of neighbor 0
has the worst ``ce_in`` of the six (-68.8 ps), and its last gate alone
takes 112 ps.

The stage group starts at the four stage pointer flops (x = 159 to 171 um).
Every queue entry's data input is selected by the hit bits of its neighbor,
and the hits are known only after the AND and the 256-bit reduction at that
neighbor's channel mouth. Each queue's 1,728 entry flops are spread over the
whole band (x = 0 to 191 um), so the hits of neighbors 0 and 1, formed at
x = 57 to 67 um, cross the band back to entries at the pin column. Neighbors
0 and 1 hold 802 of the 852 failing ends.

.. list-table:: Worst stage path in our session, ``u_rx.stage_pointer[2]`` to ``gen_neighbor[0].u_queue.gen_entry[0].data_q[279]`` (arrival 1,200.8 ps, required 1,136.8 ps)
   :header-rows: 1

   * - part
     - where
     - time (ps)
   * - launch clock and clock-to-output
     - 171.3, 89.4
     - 391.9
   * - stage pointer fan-out, 5 buffers and a delay cell
     -
     - 139.3
   * - stage select of the bitstring, 2 gates
     - 177.0, 57.0
     - 51.9
   * - west to the mouth of neighbor 0, 4 inverters
     - 110 um
     - 143.1
   * - AND and reduction to the hit, 9 gates
     - 57 to 67, 60 to 71
     - 203.6
   * - hit buffer and slot choice
     - 67 to 71, 71 to 88
     - 60.8
   * - east again, 5 inverters
     - 107 um
     - 80.9
   * - slot select fan-out, 3 buffers, and the entry mux
     - entry at 185.4, 125.8
     - 129.3

For the next runs, ranked by what we expect them to gain:

#. Split each grant's fan-out at the pin. The lane data selects go behind a
   buffer of their own, and the room check, the queue pop and ``lane_valid``
   stay on the input buffer's net, which repair must then leave alone. We
   moved those loads onto the input buffers' nets in a timing session on
   run F. Every grant's pop ends then met, by +16.7 ps (``grant[7]``) to
   +45.0 ps, and the lane data ends lost at most 4 ps. The 18 moved pins
   had no extracted wire, so these figures are estimates. The group gains
   about 120 ps and the worst path becomes the stage group's.
#. Clock the four stage pointer flops later. Their data inputs have
   +147 ps of setup, but the grant reaches them through the pop, so the
   plan's port register window caps the delay at 24 ps (they are 9 ps
   before the mean now). That would mend 675 of the 843 entry ends and four
   of the nine counts, and leave 168 entry ends below -24 ps. Hold at their
   inputs has 36 ps or more at FF.
#. Keep each pair's queues on its own side of the band, neighbors 0 and 1
   west of x = 96 um and 2 and 3 east of it, with placement regions. That
   shortens the hits' trip back (81 ps) and their 288-bit select trees
   (101 ps) for the ends that fail most. The drain's lane selects then
   reach across half the band from registers, over a full cycle. We have
   not tried it and do not know its cost in congestion at the mouths.
#. Keep the delay cells out of setup repair. They are freed for hold, and
   setup repair also took them as buffers, three times on the worst stage
   and count paths (25 to 31 ps each, where the buffers on the same paths
   take 18 to 27 ps).
#. Place each RAM's ``ce_in`` and ``we_in`` gates in its own channel's
   pocket, as the RAM clock drivers are. After the split this no longer
   sets slack, but it takes about 370 um of wire out of the south gap.

RTL changes, separately:

- Make the pop the last select of the next head state, as the grant is for
  the room check: form the head lookups and targets for a pop and for no
  pop from registers and choose with the pop in front of the registers.
  This costs about twenty gates and no cycle, and takes most of the 321 ps
  behind the pop off the grant paths.
- Copy the stage pointer, for example eight copies of each bit for 72 data
  bits each. This costs 28 flops and no cycle, and should take about half
  of the 139 ps fan-out. Synthesis must be told to keep the copies.
- Bring back a stage register for the two bitstrings, loaded at every edge
  without an enable so that the pop does not reach it. It removes the
  pointer fan-out and the select (191 ps) from the stage paths and costs no
  cycle, but its 512 flops take the four scan chains over 2,500 flops, as
  the write data register did, so it needs a fifth chain port.
- Taking the grant term out of the room check costs the full rate of a
  neighbor that every lookup hits (0.75 copies a cycle instead of 1), and
  the split gives the same time, so we do not propose it.

Routing
~~~~~~~

The route stage left 159 router violations and the ECO stage, which routes
again only the nets that it touched, left 50. Most of them sit at one
place: the west corner of the east channel's band-side mouth in the south
row, against the pin edge of neighbor 2's odd RAM (x = 119.5 to 122.5 um,
y = 51.8 to 56 um), with 95 of the route stage's violations and 29 of the
ECO's. The same corner in the north row had 10 and has one. The sign-off's
own router check finds 46 markers on the ECO's database (27 of them
shorts), 33 at that corner, 5 at the west channel's mouths and 8 in the
band. The ECO's router names the corner:

::

  13 at ( 120.95 51.83 ) - ( 122.24 52.63 ): more nets than tracks
  7 at ( 120.95 53.30 ) - ( 121.88 54.67 ): more nets than tracks
  4 at ( 88.55 5.02 ) - ( 88.56 51.82 ): pins or wires hemmed in by obstructions or supply wires
  4 at ( 88.55 129.60 ) - ( 88.56 176.40 ): pins or wires hemmed in by obstructions or supply wires

.. list-table:: Router violations by place
   :header-rows: 1

   * - place
     - route stage
     - after the ECO
   * - east channel mouths, west corner
     - 105
     - 30
   * - east channel mouths, elsewhere
     - 9
     - 0
   * - inside the channels, at the RAMs' write data pins
     - 29
     - 0
   * - 14 nm sliver between the RAMs of neighbors 1 and 2
     - 8
     - 8
   * - west channel mouths
     - 1
     - 5
   * - band
     - 7
     - 7

After the ECO they are 26 shorts (14 on M2, 6 on M3, 5 on M4, one on M5)
and 24 spacing and end-of-line faults on M1 to M4 and V3.

At that corner the read data of neighbor 2's RAMs leaves the mouth and turns
on M2 and M4 into its first ``AND2`` gates. The shorts pair those nets (16
of them, all from the odd RAM) with write data nets (``wd_in``), receive
FIFO entry nets and stage data nets that pass the same corner. The five at
the west channel are the same kind, on five read data nets of neighbor 1's
even RAM. The write data drivers in the shorts stand at or beside a mouth
(within 14 um of a channel's band-side end), and their nets, which serve
the same bit of up to four RAMs in a row, have 29 to 400 um of wire. Write
data drivers stand beside every mouth corner (19 to 37 of them in the 6 um
square there), and 1,459 of the 2,048 ``wd_in`` pins are driven from the
band rather than from the edge gaps that the floorplan meant them to come
from. Holding the write data drivers in the gaps, or at least out of a
band strip in front of each mouth, is the next thing to try. We did not find
why the east channel's west corners fail and the other six corners hardly
do, beyond the traffic between the pin column and the west half of the
slice that passes in front of them.

The sign-off's trace of the GDS metal finds 18 shorted net pairs and no
open. The five that it names are router shorts on M2 at the same mouths:
four at the east channel's west corners (x = 119.5 to 121.8 um, y = 53.3
to 58.9 and 127.3 um) and one at the west channel's south mouth (55.4,
53.6). Its DRC deck, on 76 of the die's 380 windows, finds no marker beyond
the 26,304 in the ten rules that stock blocks break too.

::

  shorts  18 shorts: net14008 to net21206, _16479_ to net22267, net19213 to net22590, _12144_ to net894, _12395_ to net23208 and 13 more
  drc     26304 markers lie in 10 rules that stock blocks break too, and are not judged

The sliver markers are metal spacing between the two RAMs' own obstructions
on M1 to M4, because the row script snaps the second RAM of a back-to-back
pair to the site grid (55.296 + 33.25 = 88.546 um against 88.560 um). The
RAMs there should abut exactly or stand a spacing apart. The router stopped
with its rounds spent, and the ECO's extraction warned of 44 nets that
touch another net's metal.

Electrical
~~~~~~~~~~

The sign-off run on the ECO of commit 5afe016 found slew over the 320 ps
limit on 31 pins at SS in both modes (6 at TT), and no capacitance or
fan-out fault. All 31 pins were on two nets of the ``scan_en`` tree:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - wire
     - loads
     - worst slew (ps)
   * - ``net8243``
     - ``INVx1`` at 190.1, 89.4
     - 116 um
     - 4 queue entry clock gates (``SE``), a buffer
     - 501
   * - ``net12226``
     - ``BUFx2`` at 188.6, 148.8
     - 130 um
     - 3 receive FIFO clock gates, 21 flops (``SE``)
     - 419

``scan_en`` is held constant by case analysis in both modes, so the flow's
timer saw no slew on its tree and no stage repaired it, the ECO's 5 %
margin included, while the sign-off checks the limit on those pins all the
same. With the case analysis lifted, our session on that database listed
exactly these 31 pins. The ECO stage now runs its slew repair a second time
with ``scan_en`` free (commit 94d01a0), which mended three nets with five
resized cells and two buffers. On its database the sign-off finds no slew,
capacitance or fan-out fault, and the worst slew is 286 ps against 320 ps.
The clock and route stages also repair design rules with ``scan_en`` held,
so only the ECO stage mends the tree.

Not checked
~~~~~~~~~~~

None of the proposals above has been through a layout. The grant split was
timed only by moving pins in a session, with estimated wires on the moved
pins, and the later stage pointer clock, the queue regions and the RTL
changes are estimates from the paths above. The sign-off's DRC covered 76
of 380 windows, and its trace names only five of the 18 shorts.

After the proposals
===================

The proposals of run F were tried in this order: 1 and 4 in the flow (run
G), 3 (run Q), then 1 as an edit of the routed database, 2 in both
directions and a later clock for the queue entries in the routed ECO stage.

Run G: the grant split at placement, back-to-back RAMs abutted
---------------------------------------------------------------

Proposal 1 put into the flow before global placement, with two smaller
fixes, on run F's RTL and settings (a branch from commit 4b69903 that was
not merged; the changes are those listed here), ``ALLOW_DIRTY_ROUTE=1``, to
the routed ECO stage:

- On each grant net, and on each inverter or buffer that synthesis put
  between the pin and both kinds of load, the lane data selects hang behind
  a buffer of their own (``grant split`` in the log: 8 to 281 of them a
  net), so that the room check, the pop and ``lane_valid`` stay within two
  or three gates of the pin.
- The RAMs of a back-to-back pair abut exactly, rather than leave the 14 nm
  sliver that drew 8 router markers in run F.
- The delay cells are barred from the design-rule and setup repairs and
  freed for hold only (proposal 4).

::

  place: worst slack max 64.70 (run F 63.24)
  after repair setup slow: worst 43.4 ps, total 0.0 ps (run F 14.8 ps)
  global route setup slow: worst -162.3 ps, total -550612.0 ps (run F -210.4 ps)
  global route, repaired setup slow: worst -662.8 ps, total -1420803.3 ps (run F -249.3 ps)
  [WARNING DRT-9910] 405 violations are left after 8 rounds; this call does not close the route.
  eco before setup slow: worst -238.4 ps, total -392840.2 ps (run F -108.3 ps)

The split did what it was meant to: on extracted wires the worst grant path
ends at a lane data register (-63.7 ps), the worst path into a RAM enable is
at -10.1 ps, and the pop paths no longer lead. The stage group is at
-57.4 ps, as in run F. But the run lost elsewhere. The hit logic of
neighbor 1's odd RAM was placed at the east channel's mouth: the gate that
reads ``rd_out[68]`` stood at x = 148.9 um, 94 um east of the RAM's pin
edge at x = 55.3 um, and its read data net took 481 um of wire and 63.5 fF,
so the gate took 377 ps (worst path -238.4 ps). The repair on global routes
was taken back by the repair itself (RSZ-9930, it ended worse than it
began), and the router left 405 violations, 196 of them at the west
channel's south mouth (x = 50 to 60 um, y = 50 to 60 um), where run F had
few. Run G is not taken.

Run Q: queue regions
--------------------

Proposal 3 on top of run G's flow: each pair's neighbor queues held on its
own side of the band with placement regions. Three tries, each judged at
placement:

.. list-table::
   :header-rows: 1

   * - try
     - region contents and extent
     - result at placement
   * - 1
     - queue registers; west and east halves of the die, full height
     - stopped: the global placer keeps every other cell out of a region,
       whatever its type (GPL-9040, GPL-0303), so nothing else had room
   * - 2
     - queue registers and the gates within three levels before them that
       serve only their side's queues (8,378 and 8,253 cells); the band's
       middle, 14 um clear of each RAM row, up to the end of the RAM rows
     - worst slack -54.9 ps (run G +64.7 ps), worst mouth 79 %, overflow
       11,145 tracks
   * - 3
     - as 2, without the gates that read a RAM output (7,153 and 6,240
       cells)
     - worst slack -96.0 ps, worst mouth 94 %, overflow 415,139 tracks

With the queues' own gates in the regions the rest of the band's logic,
the read data gates and the stage logic among it, had only the strips in
front of the RAM rows and the pin column, and both the mouths and the
slack got worse. Queue regions are not pursued: the placer's regions are
fences, and the queues with their selects are about half of the band's
cells.

Run F, second routed ECO: grant loads at the root, SLVT back to LVT (taken)
---------------------------------------------------------------------------

Runs G and Q did not beat run F, so proposal 1 was applied in the routed
ECO stage, as an edit of run F's routed database (commit b0a795c). The
stage now

- moves the 20 loads of the grant trees that are not lane data selects
  (the room checks, the pops and ``lane_valid``, one to six inversions deep)
  onto the net of each grant's input buffer, through one new inverter for
  the loads that the tree had inverted, and routes the changed nets again;
- tries a clock buffer of its own for each of the four stage pointer
  registers (proposal 2), aimed at most 8 ps after the mean. The lightest
  of the four cells tried put them 11.9 to 12.8 ps after it, so none was
  kept;
- bars the delay cells from its design-rule repair (proposal 4);
- swaps SLVT cells with over 45 ps of setup slack to LVT, the most slack
  first, 400 at a time, and swaps back any whose slack then falls under
  15 ps. The flavors share footprint and pins, so these cells keep their
  wires.

::

  eco before setup slow: worst -108.3 ps, total -38750.5 ps
  eco: 20 grant loads moved to their input buffer's net
  eco after the grant loads and stage clocks setup slow: worst -74.3 ps, total -38071.4 ps
  eco: 2866 SLVT cells swapped to LVT, SLVT share 31.0 % of 43045 cells
  eco after the SLVT swap setup slow: worst -74.4 ps, total -38171.3 ps
  eco: 43 new or resized cells, 92 nets routed again
  [WARNING DRT-9910] 87 violations are left after 5 rounds; this call does not close the route.
  eco hold cells: 370, 330 on scan hops, 40 on functional paths
  eco after setup slow: worst -76.2 ps, total -40160.4 ps
  eco after hold fast: worst 2.4 ps, total 0.0 ps

On extracted wires, in a session of our own on the stage's database:

.. list-table::
   :header-rows: 1

   * - group
     - run F (ps)
     - second ECO (ps)
   * - from ``grant`` (pop, heads, lane data)
     - -107.3
     - -16.1 (a lane data register)
   * - from the stage pointer into the queues
     - -64.0
     - -76.2
   * - from the RAM outputs
     - met (sign-off run)
     - -13.6
   * - into the RAM inputs
     - -68.8 (sign-off run)
     - -27.3 (``ce_in``, from ``u_rx.head_lookup``)

The grant group is mended. The stage group now sets the slack: the same
path as in run F, from ``u_rx.stage_pointer[2]`` to
``gen_neighbor[0].u_queue.gen_entry[0].data_q[279]``, reads 12.2 ps worse
than in the same kind of session on run F (-64.0 ps), 10.3 ps of it in the
AND and reduction to the hit, and its launch clock stands 35.1 ps after its
capture clock. The router left 87
violations against 50, 30 of them at the same south-east channel mouth,
which the stage routes again around the changed grant nets. SLVT is
31.0 % of the routed slice's cells (``make check-slvt``).

Entry clocks later: tried in the routed ECO stage, not kept
-----------------------------------------------------------

On the second ECO's database every queue entry's data input missed setup
(down to -76.2 ps), while the paths that the entries launch had 139 ps or
more to spare, their data inputs 33 ps or more of hold, and none of their
registers is a port register. Each entry has a clock gate of its own, so one
buffer at each of the 24 gates' clock inputs, the slowest that kept 10 ps
of hold on the entry's data inputs and 20 ps of setup on its outputs, was
tried (HB1xp67 to HB3xp67)::

  eco: 24 queue entry clocks delayed
  eco after the entry clocks setup slow: worst -45.4 ps, total -1719.1 ps
  eco hold cells: 462, 422 on scan hops, 40 on functional paths
  eco after setup slow: worst -49.3 ps, total -1258.8 ps
  eco after hold fast: worst -1.0 ps, total -1.0 ps

The entries hold 6,912 of the slice's 9,940 registers, so the mean clock
arrival, from which the port budgets and the sign-off's port skew count,
moved with them:

::

  clock slow: 9940 register clock pins, insertion 364.4 ps mean (311.6 to 399.9), skew 88.3 ps
  clock slow: 3028 port registers within 52.7 ps of the mean
  clock slow: RAM gen_neighbor\[0\].u_ram_even.u_macro clock at 263.6 ps, 100.8 ps before the mean

against 327.8 ps, 15.6 ps and 64.0 ps on the second ECO. The port registers
then lie outside the sign-off's 44.4 ps and the plan's window, the RAM
clocks outside the RAM window, and every input path lost the shift (the
worst grant path went from -16.1 to -55.9 ps). Keeping the mean within the
windows allows about 6 ps on average, so the stage stays without it.

Stage pointer clocks: proposal 2 had the direction wrong
--------------------------------------------------------

Proposal 2 asked for a later clock at the four stage pointer registers, but
they launch the stage paths: a later clock takes from those paths what it
gives the pointers' own inputs. With the aim raised to 13 ps, where the
lightest buffer (``BUFx2_ASAP7_75t_L``) fitted at 11.9 to 12.8 ps after the
mean, the stage said::

  eco after the grant loads and stage clocks setup slow: worst -93.9 ps, total -100087.3 ps

against -74.3 ps without the buffers. The useful direction is earlier: the
pointers capture the grant through the pop and launch to no port, so the
plan's window lets them stand up to 25 ps before the mean, where they now
stand 8 to 10 ps before it. The stage now moves each pointer's clock pin to
the net one buffer ahead of its leaf where that keeps it within 22 ps of
the mean; one buffer earlier is 29.3 to 35.5 ps before the mean at SS
(19.1 to 24.1 at FF), so none moves, and the stage as committed gives the
second ECO's database again. An earlier clock within the window would take a tap
with a buffer of its own, as the RAM clock branches have, for about 15 ps.

Sign-off of the slice with the second ECO
-----------------------------------------

The routed ECO stage as committed (commit cbfb532) on run F's route, to
GDS and routed views, then one whole sign-off run (``signoff run
signoff/bre_slice.toml -j 6``)::

  FAIL  drc          3 of 4 items passed, 1101 s
          fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (121.16, 125.75) in bre_slice; stock blocks have none
  OPEN  lvs          6 of 7 items passed, 147 s
          fail shorts: 18 shorts: _09983_ to _11520_, net17604 to net743, net1205 to net22030, _10522_ to net894, _16246_ to net22101 and 13 more
  OPEN  slack        35 of 36 items passed, 368 s
          fail setup/func/SS: -0.062401 ns (at least 0), u_rx.stage_pointer[2]$_SDFF_PP0_/QN to gen_neighbor[0].u_queue.gen_entry[1].data_q[65]$_DFF_P_/D; 947 of 22016 endpoints miss, by 13.75 ns in all
  PASS  electrical   13 of 13 items passed, 366 s
  PASS  clocks       10 of 10 items passed, 974 s
  PASS  ir           2 of 2 items passed, 1062 s
  SIGNOFF FAIL bre_slice (not signed off): 24 passed; failed: drc; open: routing, lvs, slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

Setup went from -108.3 to -62.4 ps at SS (TNS -13.2 to -13.75 ns: the
grant ends met and the stage ends, a little worse, stayed), hold is
+1.8 ps at FF, and the sign-off counts 68 router markers and 19 shorts,
against 46 and 18 on run F's first ECO, nearly all at the same south-east
mouth. The one DRC marker is new: a V4 spacing fault at the north-east
mouth's west corner, among the router's unfinished spots there, which the
stage routed again around the changed grant nets. ``make own-checks``
passed all six checks, the SLVT share among them (31.0 % in the routed
slice).

What is left on the slice, in the order we would take it:

- The stage group (-62.4 ps): the stage pointer's fan-out (five buffers and
  a delay cell, about 140 ps) and the band crossing to the west mouths and
  back. Copies of the four pointer registers, each driving one subtree of
  the fan-out from beside it, take out two or three buffer levels; in the
  routed ECO stage they need a scan place and an equivalence run that
  allows cloned registers. An earlier pointer clock on a tap with a buffer
  of its own gives about 15 ps within the window.
- The south-east mouth: the write data drivers out of the strip in front
  of the mouth, which needs the flow's placement stages and a new route.

Runs H to H6: stage pointer copies, mouth corners, routed timing repair
------------------------------------------------------------------------

Run H copies the stage pointer in the RTL (commit 4716ac3): six copies of
the four pointer registers, loaded alike, each select 96 of the 576 bits of
the stage beat, and ``stage_pointer`` itself keeps the first group, the
older flag and the disable ECO's select. The slice has 9,960 flops, 2,490 a
chain. The bench passes all ten runs. The flow is run F's. The runs after
it change the floorplan or the flow's last stages, each from the same
netlist, at 4 threads with ``ALLOW_DIRTY_ROUTE=1``.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - route stage violations
     - routed ECO stage violations
     - setup at SS after the ECO stage (ps)
     - TNS (ns)
   * - F
     - before
     - 159
     - 66
     - -76.2
     - -40.2
   * - H
     - stage pointer copies
     - 552
     - 406
     - -19.3
     - -0.30
   * - H1
     - H, cells kept out of every band-side mouth's west corner (6 x 6 um)
     - 179
     - 47
     - -84.0
     - -61.4
   * - H3
     - H1, back-to-back RAMs a site apart
     - 361
     - 72
     - -80.3
     - -6.2
   * - H5
     - H3, higher placement and repair effort, area priced lower
     - 1,451
     - 1,544
     - -128.7
     - -285.4
   * - H6
     - H, the east channel's corners alone kept out
     - 17
     - 8
     - -70.4
     - -27.5
   * - H7
     - H6, back-to-back RAMs a site apart
     - 700
     - not measured
     - -105.7
     - -152.1
   * - H6b
     - H6, detailed route to its end, markers mended, routed timing repair
     - 0
     - 0
     - +6.0
     - 0

The copies took the stage select from the worst group: on run H the worst
path starts at a receive FIFO entry and the pointers no longer lead. The
route was worse, though, at the same place as in every run before: the west
corner of the east channel's band-side mouths. There the read data of
neighbor 2's RAMs leaves the mouth and turns west at once, into first gates
that stood within 4 um of the corner (107 of its 327 loads in run H, 112 in
run F), and the router ran out of M2 and M4 tracks::

  21 at ( 120.81 51.78 ) - ( 122.39 53.21 ): more nets than tracks
  15 at ( 120.95 53.33 ) - ( 122.57 54.65 ): more nets than tracks

213 nets crossed a 2.8 x 3.5 um box at that corner on M2 and M4, 134 of them
read data. Routing run H to the end from its ECO database left 223
violations, and letting wires leave the tracks (``-spread_off_track``) left
the same. Clearing the corners by moving their 296 cells in the routed ECO
stage left 858, since the 579 nets of those cells had to be routed again
through the same place.

A keep-out in the floorplan in front of each corner (H1) took the route stage
from 552 to 179 violations, and a route to the end with its markers mended
left 35. Setup went to -84 ps, though, on other paths: the stage copies and
the FIFO entries into neighbor 1's queue entries, whose wires ran 3.4 to 6.4
times their distance. In run H3 the same worst group ran from a FIFO entry at
the pin edge (x = 185 um) to neighbor 1's AND gates at the west channel (x =
53 um) and back east to that neighbor's queue entries at x = 142 um. Runs H3
and H7 moved the RAMs of the back-to-back pair by 54 nm to clear the 14 nm
sliver, and their routes came out at 361 and 700 violations; run H5 raised
the placement effort and priced area lower, and on global routes its setup
was 199 ps worse than run H3's (-385.4 against -186.5 ps). The spread
between runs whose changes touch a few hundred cells (-19 to -106 ps, 8 to
700 violations) is as large as any effect that we measured, so a run is
judged on its routed ECO database and not kept on the strength of one
figure.

Run H6 keeps only the east channel's two corners free, where the markers of
runs F and H were; the west channel's corners had a few at most. Its route
stage left 17 violations and its ECO stage 8, with setup at -70.4 ps. On that
clean route a setup repair on extracted wires works. On run F its one
round brought router violations and was taken back, and on run H1 it
stopped at once ("setup is too far from its target for new wires to
pay"). On run H6 two rounds of sizes, threshold swaps and pin swaps,
each routed and extracted again, took setup to +5.8 ps::

  [INFO RCX-0911] Round 1 kept: setup slack -6.631, total -457.821, hold slack 0.854, pins at or over limits 0.
  [INFO RCX-0911] Round 2 kept: setup slack 5.796, total 0.000, hold slack 0.937, pins at or over limits 0.

Run H6b is run H6 with that repair in the routed ECO stage (the layout
tool's hooks, ``tools/README.rst``), the detailed router left to run to its
end rather than stop after eight rounds, and the router's markers mended
after each route. Its stages repeat run H6 exactly up to the route, which
then ends with 0 markers::

  route markers left after finish_route: 0
  eco before setup slow: worst -76.0 ps, total -33438.3 ps
  [INFO RCX-0911] Round 3 kept: setup slack 6.031, total 0.000, hold slack 1.432, pins at or over limits 0.
  route markers left after the routed timing repair: 0
  eco after setup slow: worst 6.0 ps, total 0.0 ps
  eco after hold fast: worst 1.4 ps, total 0.0 ps

The slice has 40,455 cells, 31.3 % of them SLVT, 213 hold cells (179 on scan
hops), and 55.9 % of the core filled. Global route still reports 6 tracks
of overflow on M2 to M5 (9 after the repair on global routes), so the route
stage needs ``ALLOW_DIRTY_ROUTE=1`` to pass global route; the detailed route
closes.
Run H6b is the slice of commit c6c5d2d.

Sign-off of run H6b
-------------------

Two whole sign-off runs of the slice on run H6b's database (``signoff run
signoff/bre_slice.toml -j 6``), one after the other. The first found every
check met and failed only where ``signoff/pending`` still listed the
routing, DRC, LVS and setup misses of run F ("nothing fails under the
pending row"); with those rows taken out, the second, with ``--record``,
wrote ``runs/signoff.csv``::

  PASS  lvs          7 of 7 items passed, 132 s
  PASS  slack        36 of 36 items passed, 271 s
  PASS  routing      6 of 6 items passed, 670 s
  PASS  drc          3 of 3 items passed, 1084 s
  PASS  mutants      2 of 2 items passed, 1156 s
  PASS  ir           2 of 2 items passed, 1165 s
  PASS  clocks       10 of 10 items passed, 2399 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS bre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run F, second ECO
     - run H6b
   * - setup at SS
     - -62.4 ps (stage select)
     - +10.0 ps (``grant[2]`` to ``u_rx.head_lookup[1]``)
   * - hold at FF
     - +1.8 ps
     - +1.7 ps (a scan hop)
   * - router markers, shorts
     - 68, 19
     - 0, 0
   * - LVS shorts
     - 18
     - 0
   * - DRC markers (judged rules)
     - 1
     - 0
   * - static IR drop, VDD
     - 0.42 %
     - 0.40 %
   * - port register skew at SS
     - not recorded here
     - 12.1 ps (at most 44.4)
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30 (one more proved equivalent), 19 of 20
   * - cell area
     - 7,171 um2 (first pass record)
     - 6,930 um2

The three surviving mutants are those of ``runs/mutant-slice-survivors.rst``.
The RAM clock check of the project (``make check-ram-clock``) finds two of
the 16 RAM clock pins 2.1 and 2.2 ps outside the plan's window at SS (the even
RAMs of neighbors 0 and 1, 72.1 and 72.2 ps before the registers' mean
against at most 70.0 ps); the sign-off's setup and hold on every RAM path
pass, and the miss is listed as ``ram_clock``.
