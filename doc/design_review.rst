Bayard-BRE design review
========================

Each fault below was found by working a concrete case through the plan,
before any design work (first table) and after the first specification
(second table). Every one is fixed in the plan or the specification, and each
names the bench run (``+test=NAME``) or the layout run that covers it. Layout
runs are recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - critical
     - With lanes served alternately and no age in the beat, odd lookups A
       (set 5) and B (set 7) accepted together, then even C (set 4): A goes
       alone, then C and B share a beat, and a neighbor hit by B and C sees C
       first in half of the slices. A younger lookup on the other lane could
       also pass an older one of the same parity, or read a mask written after
       it was accepted.
     - Intake serves lanes and the command strictly by age. Each beat carries
       ``bc_older`` and the queues take the older slot first. A command is
       placed behind every lookup already held.
     - ``order``: each sequence in both alternation states and for every
       slice. The model checks per-neighbor order in every run.
   * - R2
     - major
     - A return lane fixed by the neighbor's local index: traffic that hits
       only local neighbors 0 and 2 drains one copy a cycle per slice and
       halves intake.
     - Per-neighbor queues, and the allocator may give any two neighbors of a
       slice either lane.
     - ``workload``, phase on local neighbors 0 and 2.
   * - R3
     - critical
     - Crossbar input buffers sized for the return loop take about 13,800
       flops; fewer entries leave only two copies a cycle when two slices have
       copies.
     - Copies wait in the slices' neighbor queues and the spine grants from
       registered counts, so the crossbar has no input buffer.
     - First synthesis counts of ``bre_spine`` (``runs/``); ``workload``,
       phase with copies from two slices only.
   * - R4
     - major
     - Neighbor 5 moves from port 0 to port 1 while its copy X waits in
       builder 0 behind a low ``copy0_ready``. Its later copy Y leaves on port
       1 first.
     - A map write waits until the engine is empty, then intake resumes.
     - ``races``, the map move with a stalled port.
   * - R5
     - minor
     - The latency was counted to the builder register instead of the
       transfer, and repeater flops would have used the spare cycles and
       stretched the credit loops.
     - The pipeline is counted to the transfer edge (8 cycles). No repeater
       flop without deriving the loops again.
     - ``workload`` prints the first-copy latency, held to 12 cycles.
   * - R6
     - major
     - A 4 ns core reset during a pending mask write is shorter than a
       ``pclk`` period, so a plain handshake replays or hangs. An APB reset
       clears the data while the core still reads it, writing zeros into set
       0.
     - The core copies the command and mask on the synchronized request and
       answers done or dropped. After its own reset it answers a request that
       is still high as dropped. Mask and command registers are not reset by
       ``presetn``.
     - ``core_reset`` with 4 ns and 1 us resets during a pending write;
       ``apb_reset`` with a pending command and no credits. Masks checked by
       lookups, status read.
   * - R7
     - major
     - Lane ready still high on the edge where the reset takes effect, so a
       sender counts a lost transfer. Slices leave reset later than the spine,
       so a beat issued at once is lost and its credit leaks.
     - Ready outputs are registers cleared by the domain's reset. Credit
       counters reset to zero and each receiver returns its depth after its
       own reset.
     - ``core_reset``: resets at random points with both lanes valid,
       descriptors offered in the first cycle after reset, credits back at
       full depth when idle (shown by full-rate traffic afterwards).
   * - R8
     - major
     - At N = 5 the copy is 293 bits, a 16-entry map misses neighbors 16 to
       19, one RAM per row has no partner and the strip grows to 5.5 to 1.
     - Copy width 288 + clog2(4N), a map of 4N entries, the fifth RAM pair in
       the band, outlines for N = 3, 4 and 5 in the plan.
     - The bench once at N = 3 and at N = 5 (``runs/``); the floorplan script
       prints outline and aspect ratio.
   * - R9
     - critical
     - RAM rows flush with the slice edge close each pin channel on three
       sides and leave M5 over the RAMs unreachable. A 14 um mouth has about
       628 vertical tracks for about 784 nets.
     - RAM rows set about 5 um in from the edge with a placement blockage, so
       channels open at both ends; channel escape counted and kept under 70%.
     - Slice global route with floorplan and grid: no overflow, M3 and M5
       under 70% at each mouth.
   * - R10
     - major
     - With copy and descriptor pins over the inner slices, about 1,900 nets
       cross ``u_slice1`` on M6 against some 2,300 free tracks.
     - Pins within the spine's width on M5 and M7, so about 1,300 nets cross.
     - Top global route: M6 over each inner slice under 70%, no overflow.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - S1
     - critical
     - One copy pending for neighbor 0, every port ready. The slice counts 1
       at edge 4, the spine grants at edge 5, and the slice pops only at edge
       6, so the allocator still reads 1 and grants again at edge 6. The slice
       then sends a stale copy, or ignores the grant and leaks a builder
       credit.
     - The allocator subtracts the grant in its grant register from the count
       before it forms a request. The rate of one neighbor stays one copy a
       cycle.
     - ``races``, one copy per descriptor for one neighbor, repeated; the
       invariant checker that ``make bench`` binds into the allocator (no
       grant to a neighbor with no effective count).
   * - S2
     - major
     - With a port stalled, a mask write acknowledged when the core takes it
       still waits in intake. A core reset then loses it while software has
       read done. Answering only after the RAM write instead lets a reset
       report dropped for a mask that has changed.
     - Done is answered only after the target slice has returned the write's
       credit, which follows the RAM write. Dropped means old or new mask,
       repeat the write. After an APB reset the core finishes the command
       without answering, and the APB side stays busy until the core is idle.
     - ``core_reset`` and ``apb_reset`` with stalled ports.
   * - S3
     - major
     - Ready falling combinationally with an asynchronous reset pin lands in
       the sender's setup window, and no constraint can protect that path.
     - Both reset assertion and release pass through the domain's
       synchronizer, and ready outputs are registers cleared by that reset,
       so no path runs from a reset pin to an output.
     - ``core_reset`` checks that ready and valid change only after ``clk``
       edges; the constraints bound the reset pins like any crossing.
   * - S4
     - major
     - Neighbors 0, 1 and 2 of slice 0 on ports 0, 1 and 2, with constant
       traffic for 0 and 1. A fixed port order in the slice's pick-two gives
       ports 0 and 1 every cycle and neighbor 2 waits indefinitely.
     - Each slice accepts two ports by a round-robin pointer that moves past
       the last port accepted, and a port's own pointer moves only on a
       grant.
     - ``fairness``: the copy for neighbor 2 leaves within a bounded time.

Closure
-------

Faults found in the layout of the first full pass (``runs/first-full-pass.rst``)
that changed the design.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - C1
     - major
     - A mask write pops as soon as it reaches the FIFO head, so its RAM
       write comes one edge after the head select settles. The write data
       leaves the band round by the edge gap (the channel waist closes the
       band-side route), and the path from the head pointer to an odd RAM's
       ``wd_in`` missed setup by 302 ps at SS over a 420 ps wire.
     - A write waits one cycle at the head, so the write data has two cycles,
       and the constraints say so. A register for the write data was tried
       first and took the slice to 2,613 flops a chain, over the 2,500 that
       the four chain ports allow.
     - ``make bench`` with ``tb/bre_write_wait_check.sv`` bound in every
       run; ``make check-write-wait-bad`` shows the checker firing.
   * - C2
     - major
     - Chains stitched by location before the clock tree put neighbouring
       flops on leaves up to 60 ps apart, and hold repair padded 5,047 scan
       hops, growing the slice by 10,000 instances in the band that did not
       route.
     - After the tree each chain is reordered by falling leaf arrival in
       5 ps bins, and by distance within a bin.
     - The clock stage's report (hops to a later clock) and the hold cell
       counts in the slice's run records.
   * - C3
     - major
     - The RAM clock branches met their aim on the tree's estimate but the
       RAMs were clocked 130 ps before the registers' mean after routing.
     - The RAM clock drivers stand in pockets of the edge gaps next to the
       clock pins, the branches aim 35 ps early, and a project check reports
       every RAM clock arrival after routing against the window in the plan.
     - ``make check-ram-clock``: all 16 pins inside the window on run F
       (``runs/slice-closure.rst``), 63 to 67 ps early at SS and 30 to 33 ps
       early at FF.
   * - C4
     - minor
     - Uniform traffic to every neighbor but one (disabled, or simply not
       hit), every port ready: the engine sends 3.75 copies a cycle (3.67 at
       N = 3, 3.80 at N = 5). A probe bound into the allocator in a copy of
       the bench found that port 3 had a copy it could be granted in 750 of
       the 1,000 cycles and was granted in each of them. When every lookup hits
       every enabled neighbor, each is offered the same rate, the ports with
       four neighbors hold it to a quarter of a copy a cycle, and port 3, with
       three left, is offered 0.75. The interface's four copies a cycle hold
       while copies are pending for every port (Bayard-BRE interface, section
       Throughput and latency), so 3.75 is what this traffic offers.
     - Closed, no design change. The ECO bench's rate check expected 4 copies
       a cycle here; it now expects each port's share of the offered rate, and
       a new case that keeps copies pending for every port with one neighbor
       disabled expects 4 (3.992 on seed 6).
     - ``+test=disable`` of the ECO's bench; bad input
       ``tests/cases/disabled_rate_stall.patch`` (a copy port ready 95 % of
       the time) fails every rate check of the run.
   * - C5
     - minor
     - A port refused at the slice it picked stays idle for that cycle, even
       where another of its neighbors has a copy pending in a slice with a
       free lane. In the ECO bench's loaded case, drawing the target set anew
       every cycle instead of every 250 cycles loses up to 2.5 % of a port's
       copies (975 of 1,000 on seed 9). At N = 3 with a whole slice disabled
       the engine sends 2.70 copies a cycle against 3.0 offered, and a
       behavioral model of random disable patterns at N = 4 falls more than
       0.02 below the offered rate in 21 of 60 patterns. These runs were made
       in copies of the bench and are not part of it.
     - In part. Release 1.2 takes the second chance into the RTL (the plan's
       Port allocation): a refused port asks its next slice with a candidate
       on the lane that a refusal leaves free, in the same cycle. Every
       loaded and slice-disabled rate run passes with it at N = 3, 4 and 5;
       9 of 63 random disable patterns still miss 99 %, from the slice's
       queue room and full lanes (findings A1 to A3, record of allocator
       variants).
     - The bench's rate windows (interface, Copy rate under load):
       ``+test=loaded_rate`` seeds 21 and 22 in both benches, and in the ECO
       bench ``+test=disable,slices_disabled,loaded_rate +seed=6`` and
       ``+test=disable_reset,disable_patterns +seed=7 +patterns=21``, with
       ``+test=slices_disabled`` and ``+test=disable_patterns`` seeds 32 to
       34 in ``make bench-eco-all``, all at N = 3, 4 and 5. They fail on the
       frozen RTL (run record Copy rate in the bench); the pattern runs still
       fail with the change and are listed in ``signoff/pending``.
   * - C6
     - major
     - After the grant's pop loads moved, the slice's worst setup path ran
       from one stage pointer register through five buffer levels and a
       delay cell (about 140 ps) to the 576 select gates of the stage beat,
       then through the AND, the hit and the slot select into the queue
       entries: -62.4 ps at SS at sign-off.
     - Six copies of the stage pointer, loaded alike, each select 96 bits of
       the beat, and the original keeps the first group, the older flag and
       the disable ECO's select (20 more flops, 2,490 a chain). A register
       for the stage beat itself would have taken 576 flops, over the chain
       limit.
     - ``make bench`` (all runs) and ``make eq-slice`` on RTL 4716ac3; run
       H6b of ``runs/slice-closure.rst``.


Neighbor disable ECO
--------------------

The ECO's plan (``doc/eco.rst``) with the interface note, worked through
case by case with only the requirements at hand.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - E1
     - major
     - The target-7 decode reads ``bc*_data`` command bits, which carry the
       300 ps input budget. The resynthesized patched slice misses the path
       from ``bc1_data[264]`` to ``head_target`` by 14.7 ps on ideal clocks.
     - The layout ECO does not resynthesize: it adds the decode on the
       buffered port nets, behind the port buffers, and leaves the existing
       decode alone. Decoding from stored fields at the stage would still
       need a stored write flag per entry and slot.
     - Slack of every ``bc*`` endpoint at SS and FF before and after the ECO
       (``runs/slice-eco.rst``), and flat timing on the ECO'd design.
   * - E2
     - major
     - A load of ``stage_lookup`` that reaches neighbor n's queue and also
       other logic fits none of the plan's three classes and would stay
       ungated.
     - In the RTL a hit reaches only its own queue: the room rule charges
       every lookup without hits and the drain reads queue heads. The script
       gates loads that reach one queue, copies loads that reach several
       queues and nothing else once per queue, and stops on any other load.
     - ``make eq-slice-eco`` on the ECO'd netlist; the script's class counts
       in the run record.
   * - E3
     - none
     - After ``rst_n`` alone the entry flags keep a held disable write, and
       the stage select could reload it.
     - No fault: the stage pointer is one-hot and reset to zero, so no entry
       is selected until a beat pops.
     - Bench run with ``rst_n`` alone while a disable write waits in the
       FIFO; the four-state reset check.
   * - E4
     - critical
     - 10,452 flops cannot fit four chains of 2,500.
     - Fixed in the frozen design by C1: 2,485 flops a chain, 2,488 with the
       ECO's twelve.
     - The scan shift check on the frozen and the ECO'd slice.
   * - E5
     - minor
     - Limiting the reserved run to targets N to 6 loses the map write to
       target 7.
     - The reserved run keeps the map write to target 7. Map writes never
       travel in a beat, so the slice needs no ``OP`` bit.
     - ``+test=reserved`` on the patched copy.
   * - E6
     - minor
     - The ECO's bench runs had no stated content; the slot-1-first branch of
       the select cannot be reached.
     - Two runs: set and clear at full load with full queues, stalled ports
       and a map move; and each reset alone with a bit set and with a
       disable write outstanding, with an access in the first cycle after.
       The unreachable branch stays, since the spine issues one command at
       a time.
     - The ECO's bench, coverage and mutants in its sign-off configuration.
   * - E7
     - minor
     - N = 3 and 5 still build the frozen RTL, where target 7 is reserved.
     - The ECO is built at N = 4 only, and the interface note says so.
     - None.
   * - E8
     - minor
     - New flops on existing clock leaves move other flops' arrivals, which
       a repair of touched paths alone would miss.
     - The ECO stage times the whole slice at both corners before and after
       its repair.
     - The ECO stage's slack report.
   * - E9
     - minor
     - The layout script would hold the synthesizer's register name
       suffixes.
     - The script takes the new registers' names from the resynthesized
       netlist by their RTL path.
     - Equivalence pairing of the new registers.
   * - E10
     - minor
     - The ECO's routing names no layers and no antenna repair.
     - The ECO script sets M2 to M5 as the slice's layers. The kit's LEF has
       no antenna rules, so repair finds nothing, and sign-off checks the
       antennas.
     - The floorplan check's routing layers and sign-off's antenna and DRC
       on the ECO'd slice.
   * - E11
     - minor
     - The bound on added cells has no margin.
     - The bounds are 150 cells added, none moved and 600 nets rerouted.
     - ``bre_slice-eco`` on run F: 132 cells added and none moved; the stage
       routed 217 nets again, but sign-off counts 4,145, because the router
       reworked run F's unfinished spots, so the net bound is missed until
       the frozen route is clean. On the slice of commit cbfb532: 128 cells
       added, none moved, 213 nets routed by the stage and 4,130 by
       sign-off's count.

Open points from the same review: the answer of a disable write comes at its
pop, one edge before the bits load, which software cannot see because the
answer takes several cycles to reach the APB side; copies of a disabled
neighbor already made still leave, and a stalled port of that neighbor still
stalls the engine once its queue is full.

Allocator second chance
-----------------------

The second chance (the plan's Port allocation, release 1.2), worked through
with the specification, the plan and the change alone. The cases were run on
a unit bench and a bounded proof of ``bre_xbar`` with a model of the neighbor
queues, the return lanes and the builders, at N = 3, 4 and 5. No lost,
duplicated or misrouted copy and no deadlock was found: a lane granted twice,
a grant to an empty queue or without a credit, and a select naming a lane not
granted were each ruled out to depth 30, for any constant map and a reset at
any cycle. Unbounded proofs did not finish and count as undecided.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - A1
     - minor
     - N = 4, default map, two lookups a cycle, each neighbor hit by 12 % of
       them. Ports 0 and 2 have copies in slice 0 alone, ports 0, 1 and 2 all
       pick slice 0, and port 2 is refused with nowhere to retry, although
       port 1 could have gone to slice 1. Worst port 98.3 % of its offered
       cycles (95.9 % without the change); 66 of 144 unit runs over six kinds
       of traffic fall below 99 %.
     - The guarantee is stated for load in which each lookup brings every
       loaded port the same number of copies, and the interface names this
       traffic as outside it. A slice step that refuses first the ports with
       a candidate elsewhere, with a wait bound, cleared every unit run but
       costs about 19 ps more; the variant that serves single-candidate ports
       first was tried on the bench (record of allocator variants) and not
       taken.
     - ``+test=loaded_rate`` in both benches; the traffic of this case is
       not a standing run.
   * - A2
     - minor
     - Map n0 to port 0, n1 to port 1, n2 and n4 to port 2, n8 to port 3,
       full load. Round robin among port 2's neighbors gives it half its
       grants in slice 0, so ports 0 and 1 share 1.5 lanes there: 80 % each,
       3.59 copies a cycle, against the Throughput table's 4 with copies
       pending for every port. An allocator that meets 99 % here starves n2,
       so the figure, round robin and a bounded wait cannot all hold.
     - The Throughput row now asks for copies pending for every port in at
       least two slices, and the rate guarantee's load excludes this map.
     - None; a directed run with this map is not in the bench.
   * - A3
     - minor
     - Port 0 ready one cycle in three, ports 1 to 3 fully loaded in slice
       0, one copy for n0 written at cycle 1000. In each cycle with a credit
       port 0 is refused at slice 0 and spends the credit on its retry at
       slice 1, and the others bring slice 0's pointer back to the same
       order: n0 still waits at cycle 6000. Without the change n0 left after
       2 cycles.
     - The interface's bounded wait now holds while the port is ready in
       every cycle, and it states this case. A port on its last credit not
       retrying closes it, but with the ports ready the credits sit at one
       most of the time and the rate fell to that of the frozen allocator
       (0.968 in ``+test=loaded_rate``), so it was not taken; a counter of
       refusals that puts a port first after 100 of them bounded the wait
       to 101 cycles on the unit bench and was not timed.
     - None; open.
   * - A4
     - minor
     - The interface defined a pending copy both from its lookup and, at the
       ports, from the first-copy latency after acceptance. With a port held
       not ready its queue fills, the slice holds its lookups, and a copy for
       another port counts as pending at the ports long before its lookup.
     - The interface keeps the ports' definition alone, and the guarantee's
       load has every port ready in every cycle.
     - The rate windows of ``+test=loaded_rate``; ``make check-rate-bad``
       fails on a port stall that the count ignores.
   * - A5
     - major
     - The change adds the refusal, the retry's lane choice and the credit
       select to the path from the pending counts: 29 to 33 two-input gate
       levels against 26 at N = 4, and about 44 ps at SS in a unit
       synthesis without wires, against the plan's 480 ps for the
       allocator.
     - The top is implemented again with the change, and every stage
       reports the allocator's worst path. Placement +74.9 ps, routed ECO
       stage +12.6 ps on extracted wires at SS (main build).
     - ``bre_top`` sign-off setup at SS; the allocator lines of each top
       stage's log.
   * - A6
     - minor
     - A comment said that a retried neighbor stays at or after the port's
       pointer; a retry from slice 3 lands below it (60 of 268 retries at
       N = 3). No copy is granted twice, since a count of one is guarded by
       the granted bit.
     - Comment corrected.
     - The bounded proof's no-grant-to-an-empty-queue property.

Spine after release 1.2
-----------------------

Four faults of the spine, found after release 1.2 by cases worked against
the interface note.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - S1
     - major
     - ``rst_n`` low for exactly one ``clk`` edge in traffic. The ready
       registers and builders took the synchronized reset and the engine
       took it one edge later, so they were never in reset together. The
       builders loaded returns that the crossbar had selected before the
       reset (stale copies left), and a lane ready stayed low after the third
       edge from the rise. ``presetn`` for one edge left the old ``DONE``
       readable.
     - Everything but the ready registers takes the synchronized reset AND
       its copy one edge later, in both domains (plan, Levels, clocks and
       modes).
     - ``+test=reset_pulse`` in both benches and ``make bench`` at N = 3, 4
       and 5; ``runs/top-reset-answer.rst``.
   * - S2
     - major
     - A fixed rotation of hit patterns with neighbors disabled, inside the
       load definition, loads slice 0 to 1.6 copies a lookup: worst port
       0.936 of its offered cycles. Rotations that ask one slice for two
       copies in every lookup fall to 0.86 even with the first mend.
     - Intake issues one lookup a beat while a queue holds four copies or
       more. Slices with an urgent queue pull their ports, the ports take
       round-robin turns one a cycle, and the slice step ranks starved,
       alone, refused and urgent ports (plan, Intake and Port allocation).
     - ``+test=rotation_rate``, ``+test=slice_rotation``,
       ``+test=random_rotations`` and ``disable_patterns`` against 99 %;
       ``runs/copy-rate-mend.rst``.
   * - S3
     - major
     - A core reset drops a mask write. The result bit is set one ``clk``
       cycle before done, each crosses to ``pclk`` on its own wire, and the
       constraints bound each wire but not their skew, so ``DONE`` could be
       read for the dropped command.
     - The APB side takes the result one ``pclk`` edge after it sees done,
       and ``BUSY`` holds until done has fallen there (plan, Commands and
       resets).
     - ``make check-drop-order`` (result wire delayed by the bound plus
       40 ps of clock skew) and its bad case.
   * - S4
     - major
     - The rotations of S2's load offered in exactly their order, both
       lanes raising the same pattern one pair at a time, with one slice
       asked for two copies by every lookup: after the S2 mend the worst
       port still fell to 0.976 at N = 4 and 0.970 at N = 5. A port in its
       turn left that slice with no port to take its lane.
     - Ports leave that slice only for a neighbor that has waited; the
       rules of S5 replace the first fix, in which pulled ports filled the
       lane of a leaving port and a full slice kept a due port.
     - ``+test=step_rotation`` in both benches, ``+test=step_rotations``
       and ``+test=doubled_rotations`` in ``make bench-eco-all``;
       ``runs/copy-rate-exact-order.rst``.
   * - S5
     - major
     - Every port loaded with four copies a lookup in two slices or more
       (N = 5): an urgent pick ranked a full queue with one of three, the
       full queue stopped intake, and a 1,000-cycle window held 3,994
       copies. The issue's rotations in exact order, at N = 5 and on a map
       shifted by one port at N = 4, still fell to 0.980: ports left the
       slice that every lookup asks for two copies for the round-robin
       request of their fixed turn.
     - Load picks start at a queue one copy short of full, else in the
       slice that held the most copies. A neighbor pending eight cycles
       without a grant sends its port to a round-robin request, in place of
       the turns; B = 336k + 234 (plan, Port allocation).
     - ``+test=four_copies`` and ``+test=exact_rotation`` in ``make
       bench-eco-all``; ``runs/copy-rate-load-picks.rst``.

Copy-rate rules
---------------

The change that mends S2 was reviewed as a change of the architecture twice,
from the requirements, the plan and the interface: R1 to R6 on its first
step (one-lookup beats, held ports first, urgent picks on every other
request), Q1 to Q7 on its second (pulled ports, turns, the ranked order),
the latter with the RTL and a bench of the allocator alone. The rules of S5
replaced the pulled ports and the turns, and with them the fixes that Q1 to
Q7 made to those. The rules of S5 were reviewed in the same way, from the
requirements, the plan and the interface alone, with a cycle model of the
plan's rules (L1).

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - major
     - Four ports pick one slice; three have nothing elsewhere and one has a
       held copy in another slice. A port that won in one cycle wins over
       the refused port again in the next, against the interface's rule
       that a loser gets priority over the winner. The bound's step on the
       slice pointer was worded wrongly.
     - The interface states that the others wait, each pending copy within
       B. The plan's step is restated for the port's flags.
     - ``+test=fairness`` (probe with the port busy in another slice, which
       fails without the refused port's priority).
   * - R2
     - major
     - One neighbor of a port kept urgent gets five of eight grants, against
       the interface's round robin among one port's neighbors.
     - The interface gives any order among one port's neighbors within B.
     - ``+test=fairness`` port sweep, within its limit.
   * - R3
     - major
     - The rules sit on the count path, the top's worst, and the plan gave
       no timing for them, nor a freeze record or a size row.
     - Every new term but the alone flag is a register or formed from
       registers; the plan gives the routed slack, the RTL freeze paragraph
       and the size row.
     - ``runs/copy-rate-mend.rst``.
   * - R4
     - minor
     - A lookup can have eight beats ahead of it (three single descriptors,
       a mask write, four beats in the receive FIFO), not seven, and a pop
       can come a cycle after its grant: 42R + 24 exceeds 132 k².
     - Eight beats in the derivation; B = 42R + 24, 336k + 234 since S5.
     - Derivation only; no bench run measures B.
   * - R5
     - minor
     - The reason given for one-lookup beats miscounted the pop rule: two-
       lookup beats pop every other cycle at a count of three or four.
     - The reason restated with the pop rule's counts, and the rule held to
       a bench run without it.
     - ``make bench-eco-all`` without the rule: drawn patterns inside the
       load at 0.964 at N = 3 and 4 (``runs/copy-rate-mend.rst``).
   * - R6
     - minor
     - "Held", "urgent" and "last edge" could each be read two ways, the
       phase of the alternation and the end of a refused port's priority
       were not stated, and the lookup-rate rows named queue occupancy
       without saying what it counts.
     - The plan names the cycle of each term, the turns and the refusal
       flag; the held flags are gone. The interface's lookup-rate rows count
       a queue's copies as intake reads them (Q6).
     - Reading review.
   * - Q1
     - major
     - The turns moved on every cycle whether or not the port asked. A port
       not ready one cycle in four, with no builder credit in its turn
       cycles, made no round-robin request while another slice pulled it,
       and a copy for its other neighbor waited for ever.
     - A turn that passes while the port does not ask stays due until its
       next request, so no port makes more than three urgent requests in a
       row (plan, Port allocation).
     - ``+test=fairness``, probe with the port not ready one cycle in four
       at each phase (six errors on 3d88f68, none now).
   * - Q2
     - major
     - The alone flag of the slice order comes from this cycle's counts and
       lies on the count path, the top's worst; the plan still said that
       the order came from registers.
     - The order is formed from registers and the two alone flags select
       last; the plan's timing paragraph names the alone flag.
     - ``runs/copy-rate-mend.rst`` (routed ECO stage +34.0 ps against
       +21.7 ps with the order formed after the alone flags).
   * - Q3
     - minor
     - A refused pick can be accepted at its fifth request when the pick
       changes in between, against the plan's step and the interface's
       row; B = 216 k² held but was loose.
     - The step is stated for the port's round-robin requests, seven
       requests at most between accepted ones, R = 7k (R = 8k + 5 since
       S5, B = 336k + 234, 1,578 cycles at N = 4). The interface row
       points to B.
     - Derivation; the fairness probes stay within their limit of 64
       cycles.
   * - Q4
     - minor
     - RTL comments and one plan sentence described the design before the
       change (urgent where the RTL pulls, a retried port first).
     - Comments and the plan restated.
     - Reading review.
   * - Q5
     - minor
     - Whether a turn passes when the port does not ask, the cycle of
       "urgent", where a pick goes when its copy has left, and what clears
       the starved flag could each be read two ways.
     - The plan states each once, in the RTL's terms.
     - Reading review; Q1's probe.
   * - Q6
     - minor
     - The lookup-rate rows counted copies made and not yet granted, where
       intake reads a queue's occupancy of the last edge, and said nothing
       of a queue of three.
     - The rows count a queue's copies as intake reads them, and say that
       with three the rate lies between the two.
     - Reading review.
   * - Q7
     - minor
     - The plan's figure for the held variant cited a record without it,
       random rotations ran in the ECO bench alone, and R6 named a checker
       that the change deletes.
     - The run record gives every variant's draws at N = 3, 4 and 5;
       ``make bench-eco-all`` runs the random rotations at each N; R6
       restated.
     - ``runs/copy-rate-mend.rst``.
   * - L1
     - minor
     - The interface still promised B = 462k + 24 (1,872 cycles at N = 4)
       against the plan's 336k + 234 (1,578), so a wait between the two
       would break the plan and pass a test written from the interface.
     - The interface gives B = 336k + 234. A cycle model of the plan's rules
       found no wait beyond R = 8k + 5 for k up to 19, no loss in 5,000
       loads inside the load definition (worst port 0.998) and four grants
       in every cycle with every port loaded in two slices or more.
     - Derivation; ``runs/copy-rate-load-picks.rst``.
