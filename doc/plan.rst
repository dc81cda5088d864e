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
to an output. The ready registers take the synchronized reset alone. The rest
of each domain takes the synchronized reset AND its copy one edge later, so it
enters reset with the ready registers and leaves one edge after them. Even a
pulse that one edge sampled then puts the ready registers, the engine and the
copy builders into reset together for an edge, and no builder loads a copy
that the crossbar selected before the reset. The spine passes the core reset
to each slice through a register of its own, so a slice enters reset one
cycle after the engine and leaves it on the same edge. The APB side does the
same with ``pready``, ``pslverr`` and ``prdata`` as its port registers.

RAM clock
~~~~~~~~~

The slice clocks its RAMs ahead of its registers. The offset is taken at each
RAM's ``clk`` pin against the mean arrival at every flip-flop of ``clk`` in
the slice (RAMs and clock gates left out), both midway between the early and
the late arrival, which is the mean that the clock tree stage aims from and
the port budgets count from. A negative offset is a RAM clocked early.

Every RAM input (address, enables and write data) now starts at a register.
The write data has a 256-bit register per slot and the rest comes from the
receive FIFO head. The bounds come from these figures:

- The RAM's view is typical only. It asks for 50 ps of setup and 50 ps of
  hold on every input, and gives its read data 218 ps after the clock, which
  the 10% derate makes 240 ps.
- A flip-flop's least clock-to-output (SDFHx1, lightest load, early derate)
  is 33 ps at FF and 67 ps at SS.
- The slice's registers lie within about 15 ps of their mean (29.5 ps of
  clock skew at sign-off in the first full pass).
- The longest input path is the enable, through the pop rule. It took 726 ps
  at SS from a head register in the first full pass (commit 3aac5a2), and at
  FF 558 ps from the mean through the late grant and its 300 ps input budget.

With the RAM clocked at offset d, the bounds are:

- Earliest, from setup at the RAM inputs: the launching register at most
  15 ps late, 726 ps of path and 50 ps of setup must fit in 888 - 27 + d ps,
  so d >= -70 ps at SS. At FF the enable gives d >= -253 ps.
- Latest, from hold at the RAM inputs with no hold buffers: a launching
  register's clock-to-output must cover the RAM's hold and the 8 ps of hold
  uncertainty, so d <= 33 - 58 = -25 ps at FF and d <= 67 - 58 = +9 ps at SS.

.. list-table:: RAM clock window
   :header-rows: 1

   * - corner
     - earliest (ps)
     - latest (ps)
   * - SS
     - -70
     - 9
   * - FF
     - -253
     - -25

The read side then has 599 - d ps from the RAM's read data to the D pins of
the neighbor queues (888 - 27 - 22 ps of setup - 240 ps), which is 590 to
669 ps across the SS window. In the first full pass the worst read path took
787 ps, 250 ps of it on one read-data wire, which no offset in the window
covers. The clock tree stage aims at -35 ps at both corners, from drivers
that stand in pockets of the edge gaps beside the RAMs' clock pins (see
Floorplan). On the routed slice of run F the RAMs came 63 to 67 ps early at
SS and 30 to 33 ps early at FF (``runs/slice-closure.rst``). ``make
check-ram-clock`` reports every RAM at SS and FF on the routed slice with
extracted parasitics and fails outside the window.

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
- While some neighbor's count was four or more in the last cycle (a register
  of ``req_count`` in intake), the oldest descriptor goes alone as well. The
  ports then set the rate, and one lookup a cycle keeps them busy when every
  lookup brings each port a copy. With single lookups a queue that a port
  drains gains at most one copy a cycle, where a two-lookup beat adds two at
  one edge, and the pop rule (Slice) stops single beats only at a count of
  six, or five every other cycle, against five for two-lookup beats. Without
  the rule the allocator below still misses 99 % where a slice returns two
  copies a cycle (``runs/copy-rate-mend.rst``).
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

A write waits one cycle at the head before it can pop, so its RAM write comes
at least two edges after the head select settles, and the write data is timed
to ``wd_in`` over two cycles (a multicycle path, with its reason in the
constraints). The write data wires go round by the edge gaps (below), and in
the first full pass they missed setup by 302 ps at SS over one cycle
(``runs/first-full-pass.rst``). The two cycles hold only if no RAM write
follows a pop or a write into the head entry at the edge before, and a
checker bound into every run of ``make bench`` (``tb/bre_write_wait_check.sv``)
fails the run if one does. It fires on the FIFO without the wait
(``make check-write-wait-bad``). A register for the write data was tried
first, but its 512 flops took the slice's scan chains over 2,500 flops each,
and the slice has four chain ports. Mask writes are rare, and the lost cycle
does not change the order of lookups and writes.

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
stage register of its own. The pointer has six copies, loaded alike, each
selecting 96 of the beat's 576 bits, so that no register drives all of the
select. Its credit leaves at the pop, but the entry cannot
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

Each cycle runs three steps:

#. Port step. Each port p looks at the pending neighbors mapped to it, and
   picks one by a round-robin pointer over the 4N neighbors, provided its copy
   builder has a free credit. A load pick (below) starts elsewhere.
#. Slice step. Each slice accepts at most two of the ports that picked one of
   its neighbors. Ports that come first (below) are served before the others,
   and within each group the order is that of a round-robin pointer over the
   four ports. The first port accepted is given return lane 0 and the second
   lane 1.
#. Retry. A port refused at its slice asks, in the same cycle, the next slice
   after it (counted on from its pick) in which it has a pending neighbor, and
   takes the first such neighbor of that slice in its own round-robin order.

A refusal means that three or four ports picked one slice. Every other slice
then has at most one request, which took lane 0, so a retry is always
granted, on lane 1 of a slice that one port picked or on lane 0 of a slice
that no port picked. When all four ports picked one slice, both refused ports
may retry at the same free slice, and the lower port takes lane 0 and the
other lane 1. A retry takes a builder credit and sets the grant and select
registers like any other grant.

Full load leaves the allocator no cycle to spare. When every lookup asks one
slice for two copies and brings every port one, at one lookup a cycle that
slice must return two copies in every cycle and every port must take one, so
a cycle that either misses is lost for good. The two-lookup beats at the start
of load bring such a slice four copies at once, and it never drains the
surplus. Its queues stay full, and the slice's pop rule (Slice) stops its
receive FIFO, and with it intake, at every further miss. The three steps
alone miss in two ways:

- A slice serves at most two ports. When three ports want it, the round-robin
  order may serve one that has copies in another slice and refuse one whose
  copies lie there alone. The refused port idles.
- Each port picks its slice by its own pointer. In a cycle in which the
  pointers of the ports with copies in the loaded slice lie elsewhere, that
  slice returns fewer than two copies.

So the port step sends ports where a lane would otherwise be lost, and the
slice step puts first the ports that cannot go elsewhere:

- A neighbor is urgent in cycle t when its count in cycle t - 1 was three or
  more. A slice's weight in cycle t is the sum of its counts in cycle t - 1.
- A neighbor is overdue when it has been pending for eight cycles without a
  grant. Its wait starts again at each grant and whenever its count is zero.
- A port makes a round-robin request while it has an overdue neighbor or its
  refusal flag (below) is set. The pick then starts at the port's first
  overdue neighbor at or after its pointer, or at the pointer if none is
  overdue.
- Otherwise the port makes a load request. Its pick starts at a neighbor of
  the port whose count is five or more, else at one in the port's heaviest
  slice (ties go to the lower slice), the first such at or after the pointer.
  A load pick leaves the pointer where it is. If the starting neighbor's
  copy has been granted since, the pick takes the next candidate in neighbor
  order, in any slice.
- A refused round-robin request sets the port's refusal flag, and the port's
  next accepted round-robin request clears it. A port refused at two
  round-robin requests in a row is starved until one of its round-robin
  requests is accepted; a retry clears neither flag.
- The slice step orders the ports that picked it by four flags, then by its
  pointer. Starved ports come first. Then come ports that have no candidate
  in another slice in this cycle, because a port refused with one retries
  there, then ports whose refusal flag is set, then ports with a neighbor in
  the slice that is urgent in cycle t, so that the slice drains its fullest
  queues.

The weights, waits, starts, refusal and starved terms come from registers
loaded at the edge that starts cycle t. The candidate term comes from this
cycle's counts, as the requests do, and meets them at the slice step's order.
A flag of neighbors with a copy left from the last cycle, which stays off the
count path, was tried in its place. It misses a port's copy that arrived at
the last edge, so a port whose only other copy is new can win a lane that a
port with nothing else needed (``runs/copy-rate-mend.rst``).

A slice that every lookup asks for two copies has no lane to spare, and at
one lookup a cycle every port must take a copy in every cycle, so each cycle
in which either misses is lost for good. Such a slice gathers more copies
than the others, so the load picks of every port with a copy there go to it,
and a third port is refused and retries elsewhere. A queue one copy short of
full comes first, because a full queue stops its slice's intake through the
pop rule (Slice), the broadcast then stops for every slice, and the ports run
dry. Round-robin requests go only to neighbors that have waited, so they
rarely take a port away from the slice that needs it. Earlier rules, which
made every port leave for a round-robin request in a fixed turn and ranked
the starts by urgent queues, lost up to 37 cycles in 1,000 in rotations taken
in their exact order and let a full queue stop intake with every port loaded
(``runs/copy-rate-load-picks.rst``).

A port's pointer moves past its neighbor only when the slice accepts a
round-robin pick. A retry leaves it on the refused pick, and a slice's
pointer moves only in a cycle in which it refused a port, then past the port
it put on lane 1. Its refused pick stays pending, since only the port itself
can be granted it and a retry takes a neighbor of another slice. Moving the
slice pointer after every accept instead locked ports into a repeating
collision in the allocator's unit simulation (3.0 copies a cycle at N = 3
with two slices, 3.7 at N = 5 with every neighbor pending). Moving it only in
the cycles in which the slice refused nobody keeps the order of equal ports
fixed through a run of refusals. One of three ports that share a slice alone
then falls behind, its full queue stops intake, and the slice returns 1.94 to
1.96 copies a cycle instead of two (``+test=slice_share``).

The interface promises a bound B on the wait of a pending copy while every
port is ready in every cycle and no map write waits. With the port ready, its
builder has a credit in every cycle (below), so the port asks in every cycle
while it has a pending neighbor. We derive B from the waits, the pointers and
the slice's queue room, with k the largest number of neighbors that the map
gives one port:

- After a refused round-robin request, one of the port's round-robin
  requests is accepted by its fourth round-robin request at the latest. The
  pick may change in between, but the flags belong to the port. At the
  third the port is starved, and only starved ports stand before it. When
  it is refused there, the two starved ports accepted before it are no
  longer starved at its fourth, and at most one other port can be, so at
  most one port stands before it. A port with its refusal flag set makes
  no load request, so these requests follow each other.
- A pending neighbor n is overdue after eight cycles, and from the ninth its
  port makes only round-robin requests until n is granted. Each accepted one
  takes the first candidate at or after the first overdue neighbor from the
  pointer, so at or before n, and moves the pointer past it. The start
  register is formed from the pointer of the cycle before, so a pick may
  fall back to a neighbor after that older pointer, and only every second
  accepted request is sure to move the pointer past one more neighbor. The
  pointer therefore reaches n within 2(k - 1) accepted requests, and n is
  granted at the next, so within R = 9 + 4(2k - 1) = 8k + 5 cycles.
- A queue therefore loses an entry at least every R cycles while it holds
  one. The receive FIFO's head pops once every count is at most 2 (the rule
  with two lookups in the head and two in stage 3), so a pop waits at most 4R
  cycles, plus one for a write.
- A lookup has at most eight beats ahead of it in the lane FIFOs, the
  order queue and the receive FIFO (three descriptors that go alone, a mask
  write and four beats in the receive FIFO), and every slice pops each of
  them before it, one cycle after the grant that makes room at the latest.
  Its copy then lands in its neighbor's queue with at most five entries
  ahead, and leaves the builder within six cycles of its grant.

That gives 9 x (4R + 2) + 6R + 6 = 42R + 24 cycles, so B = 336k + 234. The
default map gives k = N, so B is 1,242, 1,578 and 1,914 cycles at N = 3, 4
and 5. A map that gives one port every neighbor makes k = 4N.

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
time (00, 10, 11, 10, 00), and a result bit that is set one cycle before done
rises and held while done is set. Each bit has its own synchronizer, and the
constraints bound each wire to one core period but not the skew between them,
so the APB side never reads two of the bits at one edge. It takes the result
one ``pclk`` edge after it sees done, and it reads ``BUSY`` as its own request
OR the synchronized busy bit OR done, in the synchronizer or one edge after
it. It raises no new request until all of them are low, so a new command
never meets the old done even when busy falls first at the APB side.

- A mask write is done when the target slice has returned every credit that
  was out at its issue plus its own. The RAM is written at the pop that frees
  the credit, at least one cycle after the write reached the head, so done
  follows the write.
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
(about 260 ps). The second chance lengthens that path by the refusal, the
retry's lane choice and the credit select, 29 to 33 two-input gate levels at
N = 4 against 26 before, about 44 ps in a unit synthesis. Of the copy-rate
rules (Port allocation) only the alone flags of the slice order lie on the
path, beside the requests, and they select last among orders formed from
registers. The weight, wait, refusal, starved and urgent terms reach the
path as masks and order terms formed from registers, and the counts feed
them only into registers. With the load picks and overdue neighbors (RTL
56181f9) the allocator's worst path at SS came to +54.4 ps at placement,
+52.0 ps on global routes after repair and +26.4 ps after the routed ECO
stage, and sign-off read +9.6 ps, since its extraction reads the paths out
of ``u_slice0`` up to 27 ps slower than the routed ECO stage; the repairs
keep 35 ps of setup for that (``runs/copy-rate-load-picks.rst``).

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

The budgets count from the mean clock arrival, so they hold only while the
registers on both sides of a slice pin stay near it. Across both levels the
mean is that of every flip-flop of ``clk`` in the strip, spine and slices
together (RAMs and clock gates left out), each midway between its early and
late arrival.

- A late launching register or an early capturing register takes from setup.
  The top-level part of an input path needs about 250 ps of its 300 ps, so the
  two together may take 50 ps at SS.
- An early launching register or a late capturing register takes from hold.
  Every min budget is 0 ps at the mean, so between the levels the only room
  is about the launching flip-flop's clock-to-output, 33 ps at FF with the
  early derate, of which we keep 30 ps.

Each end gets half of each room. The window holds at SS and at FF, for the
broadcast lanes (with ``rst_n``) and the grants into every slice, and for
``bc_credit``, ``req_count`` and the return lanes out of it.

.. list-table:: Port register window
   :header-rows: 1

   * - clock arrival against the mean
     - earliest (ps)
     - latest (ps)
   * - launching register
     - -15
     - 25
   * - capturing register
     - -25
     - 15
   * - capturing less launching register
     - -50
     - 30

The counts have no room in their budgets (260 ps and 600 ps of 861 ps), so a
skew that takes from their setup shows in the flat slack before it leaves
this window. ``make check-flat-timing`` reports the arrivals on both sides of
every interface at SS and FF and fails outside the window.

The top's tree balances each slice's clock pin against the insertion that
the slice's view gives, which is that of the slice's latest register, about
13 ps after its registers' mean at SS. Left so, the slices' port registers
come early against the flat mean and the spine's late. The top's routed ECO
stage therefore puts delay cells in front of each slice's clock pin, listed
per slice in the stage: the outer slices' two buffers make up for their
faster wires over the inner slices, and one more cell on each of
``u_slice1``, ``u_slice2`` and ``u_slice3`` moves them toward the spine's
registers. The cells take their delay from the paths out of those slices,
the allocator's count paths among them, so ``u_slice0``, whose count path
is the longest, gets none beyond its two. The choice and its figures are in
``runs/top-flat-window.rst`` (attempt 4).

Floorplan
---------

The strip is, west to east, ``u_slice0`` (R0), a channel, ``u_slice1`` (R0),
the spine, ``u_slice2`` (MY), a channel and ``u_slice3`` (MY). One slice view
serves all four, mirrored on the east. Descriptor pins are on the north edge
and copy pins on the south edge, both within the spine's width, on M5 and M7.
APB, scan, ``pclk`` and ``presetn`` pins are on the west edge on M6, and
``clk`` and ``rst_n`` enter at the north edge by the spine. Slices route on M2
to M5, the top on M2 to M7.

The top's floorplan sets its core over the whole strip inside a 2.16 um
margin (2.16 to 859.734 um across, 2.16 to 183.6 um up), and the power grid
covers all of it. Rows are cut under each slice with a 0.5 um halo, so cells
stand only in the two channels and the spine. The outer slices reach the
core's west and east edges, so no row is left beside them, and a reader that
takes the core from the rows (the sign-off command, from the DEF) sees 194.94
to 666.954 um and counts the outer slices against it (171% utilization in
the first full pass). We keep it so. A row beside an outer slice would widen
the strip, and the only cells that could use one, the buffers of the west
edge's ports, serve as well in the channel beside ``u_slice0``.

Every net between an outer slice and the spine crosses the inner slice on M6,
where no cell can stand. It gets two repeaters on the row of the outer slice's
pin, one in the channel and one at the spine's edge, and the wire between them
runs straight over the inner slice (about 204 um). A BUFx12f drives the
crossing and a BUFx4f takes it, and repair leaves all three alone. The grant,
count and credit wires, whose budgets leave the crossing the least room, are
drawn at twice the M6 width. The margins above and below the slices are
closed to routing on M2 to M6, so that no net runs along the strip outside
the slices' obstructions.

The slice is laid out from its RAM pins, which all sit on the RAM's left edge
on M4. The even RAMs form a row near the north edge and the odd RAMs a row near
the south edge (mirrored in X, so the read-data pins of both rows face the
band between them). Each row is set 5 um in from the edge behind a placement
blockage, so every pin channel opens at both ends and M5 over the RAMs can be
reached from M4 in the gap. The blockage leaves a pocket of rows 6 um wide at
the outer end of every channel, where the RAMs' clock, enable and write
enable pins lie: the RAM clock drivers stand there, and repair may buffer the
enables there. In each row the RAMs stand in facing pairs (MY and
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

Outline for a strip of 4 to 1. With slices W wide and H high the strip is

- 4 W + 93.0 um wide: four slices, the spine (65.3 um), two channels of
  11.7 um (12 um on the 0.432 um grid) and two margins of 2.16 um,
- H + 4.32 um high: the slice and the top's margins above and below it,

so a ratio of 4 to 1 needs 4 W + 93.0 = 4 (H + 4.32), that is H = W + 18.9
um. At 53 % the slice RTL of commit fe5ea2e (with the write-data register)
needs a core of about 35,100 um2, and the core is the die less 0.54 um of
height, so W (W + 18.4) = 35,100. That gives W = 178.4 um on the width grid,
and H = 197.6 um once the core is rounded up to pairs of rows.

.. list-table:: Slice outlines at N = 4 on the RTL of commit fe5ea2e
   :header-rows: 1

   * - floorplan
     - slice (um)
     - slice die (um2)
     - strip (um)
     - strip aspect
   * - RAM rows
     - 192.2 x 183.1
     - 35,191
     - 861.9 x 187.4
     - 4.60
   * - 4 to 1
     - 178.4 x 197.6
     - 35,262
     - 806.6 x 202.0
     - 3.99

The RAM rows cannot reach 178.4 um, because two facing pairs and their 22 um
channels alone take 177.0 um before the pin column. Either outline is above
the specification's goal of 34,900 um2 of die, because at this RTL the cells
at 53 % need more core than that in any shape. The outline of 4 to 1 was
tried with the RAMs in a column and two corner pairs, which face the logic
directly (``runs/slice-strip-aspect.rst``).

Routing
-------

The slice's global route leaves a residual overflow of a few tracks in the
band, where the neighbor queues, the read-data mouths and the band's own
wiring meet. Four attempts to remove it are recorded (pockets, read gate
regions, queue regions and closed waists, ``runs/slice-closure.rst`` and
``runs/slice-band-mouths.rst``), and none was kept. The
detailed router closes this residue, so the route stage accepts overflow up
to a bound and stops above it.

The bound is the largest overflow that the detailed router has closed,
counted in tracks over all the tracks of M2 to M5:

.. list-table:: Global-route overflow against the detailed route's result
   :header-rows: 1

   * - run
     - overflow (tracks)
     - router markers at the end
   * - H6b, and release 1.0
     - 6 before repair, 9 after
     - 0
   * - H6
     - 9
     - 8
   * - H3
     - 7
     - 72
   * - A, C and H5
     - 10
     - 1,544 to 6,538
   * - E
     - 30
     - not routed

So the slice's route stage goes on to the detailed route with at most 9
tracks of overflow, before and after its repair on global routes, and stops
above that. The routed database that goes to sign-off must then have no
marker of the router's rule check and no connection fault in extraction, or
the stage that writes it stops. The top routes with no overflow, and a new
floorplan starts its detailed route only with none. ``ALLOW_DIRTY_ROUTE=1``
on make's command line lifts all of these for first passes of a new
floorplan, so that every later stage can be seen.

Power grid
----------

The supply is VDD and VSS only. Cells take their supply from M1 and M2 rails.
The slice carries M5 straps (0.12 um wide, 5.4 um pitch), which are its supply
pins, and joins each RAM's M4 rails from the M5 straps that cross it. The top
adds M5 straps in the spine and channels, M6 straps over everything (they land
on the slices' M5 straps), M7 straps, and an M8 and M9 mesh whose M9 straps
are the top's supply pins. The layers are stacked so that vias line up from
the mesh down to the rails, which keeps the number of squares low for the DC
drop (EE 371 Lecture 17, Low Power Circuits and Power Delivery, "Chip DC
current requirements"). A regular grid rather than routed supply trunks suits
a block whose current is spread over four equal slices (EE241 Lecture 15,
Power Distribution, "Option 2: The Power Grid").

.. list-table:: Top grid (one VDD and one VSS strap in each pitch)
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - where
   * - M5
     - 0.12
     - 10.8
     - spine and channels
   * - M6
     - 0.288
     - 10.8
     - whole strip, one pair on the slices' centre line, and one more pair
       0.3 um inside each slice's north and south edge
   * - M7
     - 0.544
     - 10.8
     - whole strip
   * - M8, M9
     - 1.6
     - 21.6
     - whole strip

The M6 straps are placed for the slices. The drop analysis draws a slice's
current at the middle and at both ends of each of its M5 strap pins, and a
0.12 um strap (0.46 ohm a square, so 3.9 ohm/um) carries it from there to the
nearest M6 via. With pairs every 10.8 um from the core's edge, the north ends
of the straps lay 6.2 um and the middles 1.9 um from a via, and the top
dropped 2.17% in the first full pass. The straps on the centre line and along
the edges put a via within 0.7 um of each of those points.

The static drop of 3% is split between the levels, because a slice's own drop
adds to the drop of the top grid that feeds it: 1% inside a slice and 2% at the
top, with each RAM taken at 4 mW. The RAM figure is an estimate, so the drop
figures that rest on it are estimates too.

The top's drop rests on an assumption about the feed. We assume that the top
is fed over its M9 pin shapes along the whole length of every strap, which is
what the sign-off command does when the configuration names no power
sources, and which stands for the router's own grid landing on every M9
strap of the block. The router's bump positions are not known. When they are,
they go into the sign-off configuration as power sources (``[power]``
``sources``), and the drop is taken again.

With bumps instead, the drop grows. On the floorplan, with the slices alone
drawing current and VDD pads of 16 um on a 43.2 by 46 um array, it came to
1.9%, and to 1.4% with M8 and M9 at half their pitch, which costs no signal
track. Both figures depend on how a pad is modelled
(``runs/top-closure.rst``).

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

The design has grown since N was chosen, and the planned size is now the
measured one below, not 118,000. Every step was a change of function or
timing with its own reason, and none of them was taken to reach a size.

.. list-table::
   :header-rows: 1

   * - synthesis
     - slice cells
     - top's own cells
     - four slices and top
   * - first full RTL, N = 4 (9b38e12)
     - 25,331
     - 22,982
     - 124,306
   * - queues six deep, stage register out, copy ports registered (c826edb)
     - 29,217
     - 25,129
     - 141,997
   * - write wait at the receive FIFO's head (51a0d55)
     - 29,272
     - 25,129
     - 142,217
   * - stage pointer copies (4716ac3)
     - 29,553
     - 24,973
     - 143,185
   * - allocator second chance (2bd9841)
     - 29,553
     - 25,413
     - 143,625
   * - reset and answer fixes (84fa4f8)
     - 29,553
     - 25,468
     - 143,680
   * - copy-rate rules in intake and allocator (5cb07cf)
     - 29,553
     - 26,293
     - 144,505
   * - copy rate in exact order (ad09951)
     - 29,553
     - 27,228
     - 145,440
   * - load picks and overdue neighbors (56181f9)
     - 29,553
     - 27,253
     - 145,465

The slice grew by 3,941 cells, mostly flops. The neighbor queues went from
four to six entries of 288 bits for the allocator's credit loop (aa4bfae),
taking the stage register out saved its 579 flops but moved the beat's select
into the FIFO (f753de2). The spine grew by 2,147 cells when the copy ports were registered
at their pins (dfd8cdb). The stage pointer's copies added 20 flops and their select
buffers (4716ac3); the top's synthesis on that commit gave 24,973 cells for
the same spine RTL, 156 fewer than before. The allocator's second chance added
440 cells to the top (2bd9841), the reset fixes 55 (84fa4f8) and the copy-rate
rules 825, mostly their registers, the urgent start masks and the slice
order (5cb07cf), and the rules for rotations in exact order 935 (ad09951).
The load picks and overdue neighbors that replaced them (56181f9) give 25
cells more than ad09951. The requirements give 118,000 as an estimate and accept N
from 3 to 5 once trial synthesis gives the area, so the design keeps N = 4
at 145,465 cells, 1.23 times the estimate.

RTL freeze
----------

The RTL is frozen at the commit that took the invariant assertions out of the
RTL (commit "Take the invariant assertions out of the RTL"). From there on an
RTL change needs a reason from a report, a review or a failing test, and its
commit names it. The outlines below come from the floorplan scripts at 53%
utilization in the slice.

Release 1.2 changes the spine's RTL after the freeze: the allocator's second
chance in ``bre_xbar`` (Port allocation). Its reason is review finding C5 and
the rate runs of the testbench that fail on the frozen allocator (a port
refused at its slice idles, and the copy rate falls below the rate that the
traffic offers). The slice's RTL, floorplan and layout stay frozen. The change
adds about 440 cells on the allocator's cone, all in the top's own logic, so
the top is implemented again from its synthesis through the flow, on the
released floorplan, outline, pins, port budgets and clock plan, rather than
patched on its routed layout.

Release 1.3 changes the spine's reset and command answer (design review, S1
and S3), and release 1.4 its intake and allocator for the copy rate under
load (design review, S2, and ``+test=rotation_rate``, ``+test=slice_rotation``
and ``+test=random_rotations``, which fail on the allocator of release 1.3). Both stay in the top's own logic, and the top is
implemented again in the same way each time.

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

The top's core is given as its rows span it. The floorplan's core covers the
whole strip (Floorplan).
