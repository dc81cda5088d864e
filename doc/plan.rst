Bayard-BRE plan
===============

Bayard-BRE replicates BIER packets (RFC 8279, Section 6.5) for one half of a
core router's ingress pipelines. For every descriptor it ANDs the 256-bit
bitstring with the forwarding-bit mask of each of its 4N neighbors for the
descriptor's set, and sends a copy to every neighbor with a nonzero result.
The masks of different neighbors in one set are disjoint, so doing all
neighbors at once gives the same copies as the sequential clearing of the RFC.
What software and the neighboring blocks see is specified in the interface
note; this plan gives the structure, the timing loops and the floorplan that
meet it.

The design is ASAP7 at 1.125 GHz (0.888 ns) at SS, 0.63 V, 100 C. It has one
hardened partition, the replication slice ``bre_slice``, placed four times, and
the top level ``bre_top``, which holds the spine ``u_spine`` and the slices
``u_slice0`` to ``u_slice3``.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
   * - core
     - ``clk``
     - 0.888 ns
     - 10 ns
   * - APB
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

Uncertainty is 27 ps for setup and 8 ps for hold on both clocks, and OCV is 5%
early and late on cells and nets (10% on the RAMs, whose view is typical only).
Setup is closed at SS and hold at SS and FF. In ``shift`` mode ``scan_en`` is 1
and every clock runs at 100 MHz.

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous one. ``rst_n`` and ``presetn`` each enter a two-stage synchronizer
(``bre_reset_sync``) whose first stage samples the pin, so both assertion and
release of a domain's reset are synchronous. Ready outputs are registers that
the synchronized reset clears, so no combinational path runs from a reset pin
to an output. The spine passes the core reset to each slice through a register
of its own, so a slice leaves reset one cycle after the spine.

Pipeline
--------

The table counts the edges from the acceptance of a descriptor to the transfer
of its first copy, with no contention.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - edge
     - stage
     - unit
   * - 0
     - descriptor accepted into its lane register
     - ``bre_intake``
   * - 1
     - age-ordered parity arbitration, beat register
     - ``bre_intake``, ``bre_bcast``
   * - 2
     - beat written into each slice's receive FIFO
     - ``bre_slice_rx``
   * - 3
     - RAM read, address from the FIFO head; stage pointer to the popped entry
     - ``bre_mask_ram``, ``bre_match``
   * - 4
     - AND results written into the neighbor queues, pending counts registered
     - ``bre_match``, ``bre_neighbor_queue``
   * - 5
     - allocator grant register
     - ``bre_xbar``
   * - 6
     - granted copies in the slice return registers
     - ``bre_drain``
   * - 7
     - copy builder register, loaded through the crossbar mux
     - ``bre_copy_builder``
   * - 8
     - first copy transferred at the port
     -

The latency is 8 cycles against the 12 allowed. No repeater flop is placed on a
cross-strip path. One would add a cycle to the latency and to the loop that the
path belongs to, and the buffer depths below would have to be derived again.

Intake
~~~~~~

Each lane has a two-entry register FIFO. Its ready output is a register that is
set when the FIFO will have a free entry after the current edge, so a lane
accepts a descriptor every cycle while intake takes one every cycle.

Intake keeps the age order of everything it holds in an order queue of up to
five tags (two per lane and the command). A descriptor's tag is pushed when it
is accepted. When both lanes accept on one edge, a toggle that flips on every
such edge decides which goes first. A command's tag is pushed when the core
takes the command, behind the descriptors accepted on that edge.

A beat is issued when every slice has a receive credit:

- If the oldest tag is a descriptor and the second oldest is a descriptor of the
  other parity, both go in one beat, each in the slot of its parity, and
  ``bc_older`` names the slot of the oldest.
- If the oldest tag is a descriptor and the second is of the same parity, a
  command or absent, the oldest goes alone.
- If the oldest tag is a mask write, it goes alone in the slot of its set's
  parity with the write flag set.
- If the oldest tag is a map write, intake issues nothing until the engine is
  empty for two cycles in a row, then writes the map, pops the tag and resumes.

A beat slot carries valid, a write flag and 288 bits. A lookup carries the
descriptor unchanged. A mask write carries the mask in bits 255:0, the set in
262:256, the target slice in 264:263 and the local target in 267:265.

Slice
~~~~~

The receive FIFO holds four beats. Its head drives the RAM addresses and
enables directly: slot 0 reads the N even RAMs and slot 1 the N odd RAMs at
address ``set[6:1]``. A write slot enables ``we_in`` only on the RAM of its
local target, and only in its target slice. Local targets N to 7 match no RAM
and are ignored.

The write data does not come from the head select. A write waits one cycle at
the head while its mask is loaded into a 256-bit register of its slot, and is
popped, writing the RAM, one edge later at the earliest. The write data wires
to the RAM rows then start at a register and have a whole cycle. In the first
full pass they hung behind the head select and missed setup by 302 ps at SS
(``runs/first-full-pass.rst``). A mask write is rare, and the lost cycle does
not change the order of lookups and writes.

The head is popped, and the RAMs enabled, only when every neighbor queue has
room for the worst case:

  count(n) + lookups in the stage-3 register + lookups in the head <= 6

for every neighbor n, or <= 7 for a neighbor whose copy is granted in this
cycle and so leaves at the same edge. The hits are not known before the RAM
read, so every lookup ahead is charged to every neighbor. The counts and
lookups are registers, and the late grant only selects between two sums that
are formed early.

The popped beat stays in its FIFO entry for one more cycle, and a stage
pointer registered at the pop selects it for the AND, so the beat needs no
stage register of its own. Its credit leaves at the pop, but the entry cannot
be written again before the credit has reached the spine, been spent on a beat
and that beat has crossed back, three edges later. Between edges 3 and 4
``bre_match`` ANDs each slot's bitstring with the RAM output of each neighbor
and reduces the result to a hit bit. At edge 4 each neighbor queue takes up to
two entries, the older slot first. An entry holds the AND result, the set and
the handle (288 bits). The queue's occupancy register is the ``req_count``
output.

A grant on ``grant[2n]`` or ``grant[2n+1]`` pops neighbor n's head into return
lane 0 or 1 at the next edge. The return data gets the global neighbor number
``slice_id * N + n``. A grant to an empty queue is a spine fault, reported by
the testbench checker that ``make bench`` binds into every neighbor queue.

Port allocation
~~~~~~~~~~~~~~~

The allocator in ``bre_xbar`` works on registered pending counts. A count that
the slice reports does not yet include a grant made at the last edge, because
the slice pops on that grant one edge later. The allocator therefore treats
neighbor n as pending when its count, less the grant now in the grant
register, is at least one. Exactly one grant is made for each copy.

Each cycle runs two steps:

#. Port step. Each port p looks at the pending neighbors mapped to it, and
   picks one by a round-robin pointer over the 4N neighbors, provided its copy
   builder has a free credit.
#. Slice step. Each slice accepts at most two of the ports that picked one of
   its neighbors, by a round-robin pointer over the four ports. The first port
   accepted is given return lane 0 and the second lane 1.

A port's pointer moves past its neighbor only when the slice accepts. A
slice's pointer moves only in a cycle in which it refused a port, and then
past the port it put on lane 1. A port that was refused is therefore first in
line at that slice the next time it asks, and it asks again at once because
its choice, credit and pending state cannot change while it waits. Under full
load the port pointers fall out of step with each other, as in iSLIP, so
copies from only two slices still fill all four ports. Moving the slice
pointer after every accept instead locked ports into a repeating collision in
the allocator's unit simulation (3.0 copies a cycle at N = 3 with two slices,
3.7 at N = 5 with every neighbor pending).

The grant register holds a bit per neighbor and lane. The same edge registers,
for each port, the slice and lane it was granted. That select is delayed by one
more register, and at edge 7 each copy builder loads the return lane it names
through an 8-to-1 mux.

Loops and buffer depths
~~~~~~~~~~~~~~~~~~~~~~~

Every flow control across the strip is by credits and registered counts. All
credit counters reset to zero, and each receiver returns its full depth once its
own reset ends.

Receive FIFO. A beat issued at edge t takes a credit at t. The slice pops it at
t + 2 at the earliest and registers ``bc_credit`` at that edge. The spine adds
the credit at t + 3, and intake can spend it at t + 4. A credit is away for four
cycles, so a depth of four keeps one beat a cycle.

Neighbor queue. An entry written at edge t appears in ``req_count`` at t, is
granted at t + 1 and leaves at t + 2. The head is popped at edge u only if the
count seen before u leaves room for the lookups in the stage-3 register and
the head, and its entries land at u + 1. We stepped this loop cycle by cycle
for one neighbor that every lookup hits, draining on a port of its own. With
the rule charging two lookups for each of the two beats ahead, a depth of five
drains 0.75 copies a cycle if the grant of the current cycle is ignored and
one copy a cycle if it is counted, so the rule counts it. The bench then
showed a second limit: with two lookups a cycle of which a quarter hit some
neighbor, a depth of five still stalled intake on about 0.6% of cycles (1,988
lookups per 1,000 cycles), because a neighbor holding two copies that are not
yet granted blocks the pop. At a depth of six the same phase takes 2,000. The
queues are six deep, and the 3-bit count holds that.

Copy builder. A grant at edge g takes a builder credit. The copy is loaded at
g + 2 and transferred at g + 3 at the earliest, and the credit is usable for a
grant at g + 4. A depth of four keeps a port busy every cycle.

Commands and resets
~~~~~~~~~~~~~~~~~~~

``bre_apb_regs`` holds the eight mask words and the command. A command write
raises a request level toward the core and holds the data until the answer.
``bre_cmd_sync`` synchronizes the request and copies the command and mask into
core registers at the first cycle in which it sees the request while idle. Its
state goes back to the APB side as two bits (busy, done) that change one at a
time (00, 10, 11, 10, 00), with a result bit held while done is set, so the two
synchronized bits never show a state that the core did not pass through. The
APB side reads ``BUSY`` as its own request OR the synchronized busy bit, and
raises no new request until both are low.

- A mask write is done when the target slice has returned every credit that
  was out at its issue plus its own. The RAM is written at the pop that frees
  the credit, one cycle after the write reached the head, so done follows the
  write.
- A map write is done when the map register is written.
- After its own reset the core looks at the synchronized request once. If it is
  high, the command is answered dropped and not performed.
- If the request falls while the core holds a command (an APB reset), the core
  finishes the command and returns to idle without answering.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - contents
   * - ``bre_top``
     - the spine and four slices, ``slice_id`` tied per instance
   * - ``bre_spine``
     - reset synchronizers, per-slice reset registers, the units below
   * - ``bre_intake``
     - lane FIFOs, order queue, parity arbitration, command insertion, slice
       credits, mask write completion, map write wait
   * - ``bre_bcast``
     - beat register, one copy for the west slices and one for the east
   * - ``bre_xbar``
     - allocator, builder credits, neighbor-to-port map, grant and select
       registers, 8-to-1 crossbar mux
   * - ``bre_copy_builder``
     - per port, a head register that drives the copy port and a
       three-entry queue behind it
   * - ``bre_apb_regs``
     - APB slave, mask and command registers, status
   * - ``bre_cmd_sync``
     - request synchronizer, core copy of the command, answer
   * - ``bre_slice``
     - the slice units below and its 2N RAMs
   * - ``bre_slice_rx``
     - receive FIFO, credit return, write decode, pop rule, stage pointer
   * - ``bre_mask_ram``
     - wrapper of one ``fakeram7_64x256``
   * - ``bre_match``
     - stage-3 lookup bits, AND, 256-bit reduction, hit vector
   * - ``bre_neighbor_queue``
     - six-entry queue of one neighbor and its pending count
   * - ``bre_drain``
     - grant decode, two return registers
   * - ``bre_clock_gate``
     - ``ICGx1_ASAP7_75t_R`` with the test enable on ``scan_en``
   * - ``bre_sync``, ``bre_reset_sync``
     - two-stage synchronizers

Clock gating and scan
---------------------

Wide register banks (lane FIFO entries, beat registers, receive FIFO entries,
queue entries, builder entries, the command copy and the APB mask words) load through ``bre_clock_gate`` with their write enable, so they
need no hold mux. The gate's test enable is ``scan_en``, so every bank shifts in
``shift`` mode. The slice's return registers load at every edge instead,
because a gate enabled by the grant would need the late grant long before the
edge.

Flops are swapped for SDFH scan flops after the floorplan and stitched by
placement after global placement. Each slice has four chains. At the top, chains
16 to 19 hold the spine's ``clk`` flops and chain 20 its ``pclk`` flops. Every
chain holds one clock domain, has fewer than 2,500 flops, and never ends on a
synchronizer's first stage. ``scan_en`` is buffered as a tree.

Slice port budgets
------------------

Every signal between the spine and a slice runs from a register on one side to
a register on the other within one cycle. The longest top-level wire runs from
the spine's edge past an inner slice and a channel to the east edge of an outer
slice, about 210 um, which is about 110 ps at SS on M6 with repeaters. With the
sending register's clock-to-output (about 60 ps at SS), the 5% derate and some
room for repeater placement, the top-level part of a path that has no logic at
the top comes to about 250 ps. The budgets give that part 300 ps (inputs) or
350 ps (outputs, which also carry the spine's small select in front of the
capturing register), and leave the rest of the cycle to the logic inside the
slice.

The pending counts are the exception. They leave the slice from registers at
the pin edge, and the allocator needs about 480 ps between them and its grant
register, so the slice gets only the clock-to-output and its output buffer
(about 260 ps).

.. list-table::
   :header-rows: 1

   * - slice port
     - direction
     - budget in ``func``
     - what the slice has inside
   * - ``bc0_*``, ``bc1_*``, ``bc_older``, ``rst_n``
     - in
     - 300 ps input delay
     - the receive FIFO write and its head registers
   * - ``grant``
     - in
     - 300 ps input delay
     - the queue head select and lane mux into the return registers
   * - ``bc_credit``, ``ret0_*``, ``ret1_*``
     - out
     - 350 ps output delay
     - a register and its output buffer
   * - ``req_count``
     - out
     - 600 ps output delay
     - a register and its output buffer
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - both
     - 444 ps in ``func``, 5 ns in ``shift``
     - the scan path

``slice_id`` is tied at the top and takes the input budget of the other
inputs. The budgets are set in the slice's constraints and in its sign-off
configuration. The top is timed with the slice's own timing views, so a top
path that breaks the split shows there as a missed path.

Floorplan
---------

The strip is, west to east, ``u_slice0`` (R0), a channel, ``u_slice1`` (R0),
the spine, ``u_slice2`` (MY), a channel and ``u_slice3`` (MY). One slice view
serves all four, mirrored on the east. Descriptor pins are on the north edge
and copy pins on the south edge, both within the spine's width, on M5 and M7.
APB, scan, ``pclk`` and ``presetn`` pins are on the west edge on M6, and
``clk`` and ``rst_n`` enter at the north edge by the spine. Slices route on M2
to M5, the top on M2 to M7.

The slice is laid out from its RAM pins, which all sit on the RAM's left edge
on M4. The even RAMs form a row near the north edge and the odd RAMs a row near
the south edge (mirrored in X, so the read-data pins of both rows face the
band between them). Each row is set 5 um in from the edge behind a placement
blockage, so every pin channel opens at both ends and M5 over the RAMs can be
reached from M4 in the gap. In each row the RAMs stand in facing pairs (MY and
R0) around a pin channel. The channels open into the central band, which holds
the neighbor queues and runs east to a logic column on the pin edge with the
receive FIFO and the return registers. All slice pins are on the east edge
(R0 view), the even slot's bus to the north and the odd slot's to the south.

Pin channel width. A facing pair's channel carries 779 nets: 2 x 256 read
data, 256 shared write data, 6 address, 2 enable, 2 write enable and the clock.
Along the RAM's pin edge, counted from the band, the read data lies at 0 to
12.3 um, the write data at 19.5 to 31.8 um and the address and controls at 39
to 46.6 um. With an open channel the global router took all of them through
the band-side mouth, where their drivers and loads stand, and a 14 um channel
overflowed by 720 tracks. M3 and M5 give about 49 vertical tracks a micron, so
all 779 nets under 70% would need 22.7 um. Instead, each channel has a waist
13 to 19 um from the band side, between the read and write data pins, that is
closed to vertical M3 and M5 routes. The write data and controls then enter
from the edge gap, over the RAMs on M5 and along the gap on M2 and M4, and the
band-side mouth carries the 512 read-data nets and the band's own wiring. The
channels are 22 um wide, hold no cells, and have a hard keep-out reaching 4 um
into the band in front of each mouth. At global route the band-side mouths use
48 to 65% of their tracks, the edge-side mouths 21 to 39% and the gaps 28 to
37%, with no overflow (``runs/``).

The width follows from the RAMs and the channels, and the height from 53%
utilization (cells, taps and RAMs over the core, as the layout tools count
them). At N = 5 the fifth RAM pair stands in the band, so the slice grows in
height and not in width.

.. list-table:: Outlines from the floorplan script
   :header-rows: 1

   * - N
     - slice (um)
     - slice aspect
     - strip (um)
     - strip aspect
   * - 3
     - 159.0 x 168.5
     - 0.94
     - 728.9 x 172.8
     - 4.22
   * - 4
     - 192.2 x 180.9
     - 1.06
     - 861.9 x 185.2
     - 4.65
   * - 5
     - 192.2 x 223.0
     - 0.86
     - 861.9 x 227.3
     - 3.79

The slice outlines come from the floorplan script at each N (commit f753de2
RTL). The strips add the spine, the two 12 um channels and the top's margins
(93.0 um of width and 4.3 um of height, as the top floorplan at N = 4 has
them). At N = 4 the pin channels stretch the strip to 4.65 to 1, against about
4 to 1 in the requirements and 4.5 to 1 in the first plan. At N = 5 the slice
would hold 11,694 scan flops, more than four chains of 2,500 can take.

Power grid
----------

The supply is VDD and VSS only. Cells take their supply from M1 and M2 rails.
The slice carries M5 straps (0.12 um wide, 5.4 um pitch), which are its supply
pins, and joins each RAM's M4 rails from the M5 straps that cross it. The top
adds M5 straps in the spine and channels, M6 straps over everything (they land
on the slices' M5 straps), M7 straps, and an M8 and M9 mesh fed at the bump
positions. The layers are stacked so that vias line up from the mesh down to
the rails, which keeps the number of squares low for the DC drop (EE 371
Lecture 17, Low Power Circuits and Power Delivery, "Chip DC current
requirements"). A regular grid rather than routed supply trunks suits a block
whose current is spread over four equal slices (EE241 Lecture 15, Power
Distribution, "Option 2: The Power Grid").

The static drop of 3% is split between the levels, because a slice's own drop
adds to the drop of the top grid that feeds it: 1% inside a slice and 2% at the
top, with each RAM taken at 4 mW. The RAM figure is an estimate, so the drop
figures that rest on it are estimates too.

Size and the choice of N
------------------------

We counted cells at the first synthesis of the full RTL (commit 9b38e12, both
levels synthesized at the slow corner with the slice as a black box at the
top). Buffers and inverters are counted separately, because repair and the
clock tree change them most.

.. list-table::
   :header-rows: 1

   * - N
     - slice cells
     - slice without buffers
     - top's own cells
     - top without buffers
     - four slices and top
   * - 3
     - 20,032
     - 17,430
     - 22,683
     - 18,352
     - 102,811
   * - 4
     - 25,331
     - 22,031
     - 22,982
     - 18,600
     - 124,306
   * - 5
     - 28,791
     - 26,089
     - 23,240
     - 18,867
     - 138,404

N = 4 comes nearest the planned 118,000 cells, and is the design's N. The spine
is larger than its planned 18,000 cells, mostly because of the crossbar mux
(about 4,800 cells) and the four copy builders (about 8,500). The slice's 9,352
flops are 2,375 in the receive FIFO, 579 in the stage-3 register, 5,812 in the
queues and 586 in the return lanes.

RTL freeze
----------

The RTL is frozen at the commit that took the invariant assertions out of the
RTL (commit "Take the invariant assertions out of the RTL"). From there on an
RTL change needs a reason from a report, a review or a failing test, and its
commit names it. The outlines below come from the floorplan scripts at 53%
utilization in the slice.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
   * - ``bre_slice``
     - 0, 0 to 192.24, 181.44
     - 0, 0.27 to 192.24, 181.17
   * - ``bre_top``
     - 0, 0 to 861.894, 185.76
     - 194.94, 2.16 to 666.954, 183.6

The top's core holds the rows between the two outer slices, which stand in
the die outside it, west and east.
