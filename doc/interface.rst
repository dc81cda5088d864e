Bayard-BRE interface
====================

Bayard-BRE takes packet descriptors on two lanes, looks each one up against the
forwarding-bit masks of its 4N neighbors, and sends one copy of the descriptor to
every neighbor whose mask shares a bit with the descriptor's bitstring. Copies
leave on four ports. Software writes the masks and the neighbor-to-port map over
APB. This note gives what is seen at the ports and registers of ``bre_top``,
which is what the testbench checks against.

N is the number of neighbors per slice. It is set once in ``bre_pkg`` and is 4
in this release (3 and 5 are supported). W = clog2(4N) is the width of a global
neighbor number (4 at N = 3 or 4, 5 at N = 5).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to ``clk``
   * - ``desc0_valid``, ``desc1_valid``
     - in
     - 1
     - descriptor lane valid
   * - ``desc0_ready``, ``desc1_ready``
     - out
     - 1
     - descriptor lane ready, registered
   * - ``desc0_data``, ``desc1_data``
     - in
     - 288
     - descriptor
   * - ``copy0_valid`` to ``copy3_valid``
     - out
     - 1
     - copy port valid, registered
   * - ``copy0_ready`` to ``copy3_ready``
     - in
     - 1
     - copy port ready
   * - ``copy0_data`` to ``copy3_data``
     - out
     - 288 + W
     - copy, registered
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous to ``pclk``
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - APB control
   * - ``paddr``
     - in
     - 12
     - APB byte address
   * - ``pwdata``
     - in
     - 32
     - APB write data
   * - ``prdata``
     - out
     - 32
     - APB read data, registered
   * - ``pready``, ``pslverr``
     - out
     - 1
     - APB response, registered
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 21
     - scan chain inputs
   * - ``scan_out``
     - out
     - 21
     - scan chain outputs, low until the chains are stitched

Both lanes and all four copy ports use a valid/ready handshake: a transfer takes
place on a rising edge of ``clk`` where valid and ready are both high. A sender
must hold valid and data until the transfer. Ready may be high without valid.

Formats
-------

.. list-table:: Descriptor (``desc<i>_data``)
   :header-rows: 1

   * - bits
     - field
   * - 287:263
     - packet handle (25 bits), carried to every copy unchanged
   * - 262:256
     - set (0 to 127)
   * - 255:0
     - bitstring

.. list-table:: Copy (``copy<j>_data``), width 288 + W
   :header-rows: 1

   * - bits
     - field
   * - 287+W:288
     - global neighbor number (slice * N + local neighbor)
   * - 287:263
     - packet handle
   * - 262:256
     - set
   * - 255:0
     - copy bitstring: the descriptor's bitstring AND that neighbor's mask for the set

Slice s owns the global neighbors s*N to s*N + N - 1 and holds their masks for
all 128 sets. The masks are undefined after power-up, and no reset clears them,
so software must write the mask of every neighbor for a set before that set is
looked up. A descriptor makes one copy for every neighbor whose copy
bitstring is nonzero, and no other copy. A descriptor that hits no neighbor is
consumed without output. Masks of different neighbors in one set should be
disjoint, as RFC 8279 forwarding requires; the engine does not check this, and
overlapping masks simply give copies whose bitstrings overlap.

Throughput and latency
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - condition
   * - lookups per cycle
     - 2
     - the two oldest waiting descriptors have sets of different parity, and
       no neighbor queue holds more than two copies
   * - lookups per cycle
     - 1
     - the two oldest have sets of equal parity, or a neighbor queue held
       four copies or more at the last edge; more copies on one neighbor
       hold the intake back further, and with three the rate lies between
       the two rows
   * - copies per cycle
     - 4
     - sustained, while every port is ready and has copies pending in at least
       two slices
   * - copies per cycle
     - 2
     - sustained from a slice that the traffic hits alone, while the traffic
       reaches two ports or more, each ready in every cycle and given the same
       number of copies by every lookup
   * - first-copy latency
     - 8 cycles
     - from the acceptance edge to the transfer edge, idle engine, ports ready

Each neighbor is served by one port at a time, so one neighbor's copies leave
at most once a cycle. A slice returns at most two copies a cycle, so traffic
that hits a single slice gets at most two copies a cycle.

Ordering
--------

- Copies for one neighbor leave in the order in which their descriptors were
  accepted.
- Descriptors accepted on the two lanes on the same edge are ordered by an
  alternating rule: the first such pair after reset takes lane 0 as the older,
  the next lane 1, and so on. Their copies for one neighbor follow that order.
- Copies for different neighbors, on one port or on different ports, may leave
  in any order.
- A lookup accepted before a mask write command is issued sees the old mask.
  A lookup accepted after the command's answer is read as done sees the new
  mask. A lookup accepted in between sees either.

Port allocation is fair. When more copies are pending than a port or a slice can
take, no requester waits for ever. While every port is ready in every cycle
and no map write waits, a pending copy is transferred within B = 336k + 234
cycles after its first-copy latency, where k is the largest number of
neighbors that the map gives one port (B = 1,578 at N = 4 with the default
map). A port that its slice refuses
asks its next slice with a copy pending for it in the same cycle, so it idles
only where no slice with a copy for it has a return lane left. The retry
spends one of the port's builder credits. A port that is not ready in every
cycle may therefore spend each credit at another slice while three other
ports keep its first slice busy, and the copy it was refused there waits as
long as that lasts.

Copy rate under load
~~~~~~~~~~~~~~~~~~~~

The copy rate is counted cycle by cycle at the copy ports. A cycle is offered
to port p when p's copy builder has a free credit and a copy is pending for at
least one neighbor that the map gives to p. With the port ready in every cycle
its builder has a credit in every cycle. Seen from the ports, a copy for
neighbor g is pending from the first-copy latency (8 cycles) after its
descriptor's acceptance edge until the edge at which it is transferred. A
lookup makes no copy for a disabled neighbor, and copies made before the
neighbor was disabled stay pending until they leave. A cycle offers the engine
as many copies as the offered ports that can be served at once, each slice
returning at most two: the largest assignment of offered ports to slices that
hold a pending copy for them, two ports a slice at most.

Load means here that every port is ready in every cycle, that each lookup
brings every loaded port the same number of copies, from the same neighbors or
from neighbors in a fixed rotation, and that no lookup asks one slice for more
than two copies. Under load, in every window of 1,000 consecutive cycles, each
port transfers a copy in at least 99 % of the cycles offered to it, and the
engine transfers at least 99 % of the copies offered to it. The windows start
once the receivers have returned their credits after reset, and end one
first-copy latency after the last lookup under load is accepted.

Traffic outside this definition can fall below the figure. A neighbor hit by
a random share of the lookups, or a map that gives one port neighbors in two
slices and two other ports neighbors in one of them alone, leaves a slice
wanted by three ports where the largest assignment would serve them all
elsewhere. A rotation in which some lookups ask one slice for three copies or
more can leave that slice short of return lanes, even where it returns two
copies a cycle or fewer on average.

APB registers
-------------

The block has a 4 KB APB window. Accesses complete without wait states:
``pready`` is high in the first access cycle (the cycle with ``penable`` high),
so each access takes two ``pclk`` cycles. An access whose setup cycle starts on
the first rising edge of ``pclk`` after ``presetn`` rises takes one wait state.
Unused fields read as zero.

.. list-table::
   :header-rows: 1
   :widths: 10 12 6 72

   * - offset
     - name
     - access
     - contents
   * - 0x000 to 0x01C
     - ``MASK0`` to ``MASK7``
     - RW
     - mask data, ``MASKk`` holds mask bits 32k+31 to 32k. Not reset.
   * - 0x020
     - ``CMD``
     - RW
     - command; a write starts it (fields below). Not reset.
   * - 0x024
     - ``STATUS``
     - RO
     - bit 0 ``BUSY``, bit 1 ``DONE``, bit 2 ``DROPPED``
   * - 0x028
     - ``CONFIG``
     - RO
     - bits 3:0 N, bits 7:4 the number of slices (4), bits 11:8 the number of
       copy ports (4)

.. list-table:: ``CMD`` fields
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 6:0
     - ``SET``
     - set of a mask write
   * - 9:8
     - ``SLICE``
     - target slice
   * - 14:12
     - ``TARGET``
     - local neighbor in the slice; 7 in a mask write selects the neighbor
       disable, and the other values from N up are reserved
   * - 17:16
     - ``PORT``
     - copy port of a map write
   * - 24
     - ``OP``
     - 0 mask write, 1 map write

Other bits of ``CMD`` are ignored and read as zero.

Access rules:

- An access to an offset that is not listed completes with ``pslverr`` high. A
  read of it returns zero and a write changes nothing. An address that is not a
  multiple of 4 is not listed.
- A write to ``STATUS`` or ``CONFIG`` completes with ``pslverr`` high and changes
  nothing.
- While ``BUSY`` is 1, a write to ``MASK0`` to ``MASK7`` or ``CMD`` completes
  with ``pslverr`` high and changes nothing. The mask data and the command are
  therefore stable from the start of a command until its answer.
- ``MASK0`` to ``MASK7`` and ``CMD`` keep their contents through ``presetn``.
  Their value after power-up is undefined until software writes them.

Commands
--------

A write to ``CMD`` while ``BUSY`` is 0 starts a command and sets ``BUSY``. It
clears ``DONE`` and ``DROPPED``. When the core answers, ``BUSY`` returns to 0
and exactly one of ``DONE`` and ``DROPPED`` is set, and stays set until the next
command starts or ``presetn`` is asserted.

A **mask write** (``OP`` = 0) writes ``MASK0`` to ``MASK7`` as the mask of
neighbor ``TARGET`` of slice ``SLICE`` for set ``SET``. The core issues it behind
every descriptor that was accepted before the core took the command, on the
same edge included. It is answered done after the target slice has written the
RAM. With ``TARGET`` from N to 6, no RAM is written and the command is
answered done once it has passed the target slice. ``TARGET`` = 7 makes it a
disable write (below).

A **map write** (``OP`` = 1) moves global neighbor ``SLICE`` * N + ``TARGET``
to copy port ``PORT``. The core stops issuing descriptors at the command's place
in the order, waits until the engine is empty (no descriptor in a slice, no
copy pending, granted or waiting in a copy builder), writes the map and resumes.
The answer is done. With ``TARGET`` at N or above the map is unchanged and the
answer is done. A map write waits as long as a copy port stalls. After a core
reset neighbor n is on port n mod 4.

The answer is dropped only when ``rst_n`` is asserted while a command is
outstanding. A dropped mask write may or may not have reached the RAM: the mask
is either the old or the new one, and software must repeat the write. A dropped
map write has not changed the map, which the core reset has set to its default
anyway.

Neighbor disable
----------------

This command was added after sign-off, as an ECO of the slice at N = 4. The
slice as signed off, and builds at N = 3 and 5, treat ``TARGET`` = 7 as
reserved.

Every neighbor has a disable bit, held in its slice. While the bit is set, the
neighbor receives no new copies, so that software can stop the traffic to a
neighbor that is down without rewriting its masks. The other neighbors are not
affected, and throughput, latency and copy order stay as specified above.

A **disable write** is a mask write (``OP`` = 0) with ``TARGET`` = 7. It
writes all N disable bits of slice ``SLICE`` at once.

.. list-table::
   :header-rows: 1

   * - field
     - disable write
   * - ``CMD.OP``
     - 0
   * - ``CMD.TARGET``
     - 7
   * - ``CMD.SLICE``
     - slice whose bits are written
   * - ``CMD.SET``
     - ignored
   * - ``MASK0`` bits N-1:0
     - new disable bits: bit n for local neighbor n, which is global neighbor
       ``SLICE`` * N + n. 1 disables the neighbor, 0 enables it.
   * - other bits of ``MASK0`` to ``MASK7``
     - ignored

The command is issued, ordered and answered exactly like a mask write. The
core issues it behind every descriptor accepted before the core took the
command, and it is answered done once the target slice has popped it. The
bits take effect one edge after the pop, for every lookup popped after it,
and the answer takes several cycles to reach the APB side.
A map write (``OP`` = 1) with ``TARGET`` = 7 is still a write to a reserved
target.

Whether a lookup is replicated to a neighbor depends on its acceptance:

- A lookup accepted before the disable write is issued is replicated with the
  old bit.
- A lookup accepted after the command's answer is read as done is replicated
  with the new bit: no copy for a disabled neighbor, copies as usual for an
  enabled one.
- A lookup accepted in between sees either.

Copies made before a neighbor is disabled are not removed. A copy waiting in
the neighbor's queue, in a slice return lane, in the crossbar or in a copy
builder leaves on the neighbor's port in order, and the queue drains at its
usual rate. Clearing the bit with another disable write enables the neighbor
again for lookups accepted after its answer. The bit belongs to the neighbor,
not to its port, so a map write that moves a disabled neighbor leaves it
disabled.

A disable write needs no room in a neighbor queue and does not wait for a
copy port. It waits only behind the descriptors accepted before it, which may
themselves wait while a port stalls.

The bits cannot be read back. No APB register shows them, so software keeps its
own copy, and ``DONE`` tells it that a write has taken effect. ``MASK0`` to
``MASK7`` and ``CMD`` read back what software wrote, as for any command.

After a core reset every neighbor is enabled (see Resets), so a dropped
disable write leaves every neighbor enabled and software must write the bits
again. ``presetn`` alone does not change them.

Resets
------

Each domain has its own reset, and a reset of one domain alone leaves the other
working. A reset takes effect when at least one rising edge of its own clock
samples it low. Either clock may stop while its reset is high. The other
domain keeps working, and a command is answered once both clocks run.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_n``
     - ``rst_n`` passes through a two-stage synchronizer, so both its fall
       and its rise take effect on ``clk`` edges. ``desc0_ready``,
       ``desc1_ready`` and ``copy0_valid`` to ``copy3_valid`` fall on the
       third rising edge of ``clk`` after ``rst_n`` falls. The logic behind
       them is reset from the same edge until the edge after ready rises
       again, so a transfer taken on that edge is lost with the rest of the
       engine's contents. The map returns to its default, and
       every neighbor disable bit is cleared. The masks in the RAMs are
       kept. A command already taken by the core is lost and its answer is
       dropped. The APB side keeps working.
   * - ``presetn``
     - ``presetn`` passes through a two-stage synchronizer on ``pclk``.
       ``pready`` and ``pslverr`` are low, and ``prdata`` is zero, from the
       third rising edge of ``pclk`` after ``presetn`` falls until the access
       after the reset ends. ``BUSY``, ``DONE`` and ``DROPPED`` are cleared.
       A command that the core has already taken is still performed, but its
       answer is discarded. ``BUSY`` then reads 1 until the core has finished
       it, so a new command can never take an old command's answer. The core
       and its traffic are not affected.

``desc0_ready`` and ``desc1_ready`` rise on the third rising edge of ``clk``
after ``rst_n`` rises, and a descriptor offered in the cycle after that edge is
accepted. The first lookups wait a few cycles in the lane registers while the
slices return their credits. The first APB access after ``presetn`` ends
completes normally.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - lookup and mask write on one set
     - decided by acceptance order, as under Ordering
   * - two lookups on one set, both lanes, same edge
     - both served; their order follows the alternating rule
   * - two lookups of one parity, both waiting
     - the older is issued first, alone
   * - copies for one neighbor
     - leave in descriptor order on the neighbor's current port
   * - copies of several neighbors for one port
     - in any order; each pending copy leaves within the bound B below
   * - more than two ports want one slice's copies
     - two are served and the others wait, each pending copy within the
       bound B below
   * - map write while copies are pending
     - waits until the engine is empty, then moves the neighbor
   * - map write and mask write
     - a single command is outstanding at a time, so they never meet
   * - disable write and a lookup of the same neighbor
     - decided by acceptance order, as under Neighbor disable
   * - disable write and a mask or map write of the same neighbor
     - a single command is outstanding at a time, so they never meet
   * - disable write while the neighbor's port stalls
     - taken once the descriptors ahead of it are taken; copies already made
       wait for the port
   * - ``CMD`` write while ``BUSY``
     - ``pslverr``, ignored
   * - mask write to ``TARGET`` N to 6, map write to ``TARGET`` N to 7
     - nothing changes, answered done
   * - ``rst_n`` alone during traffic or a command
     - as under Resets; the command is answered dropped
   * - ``presetn`` alone during traffic or a command
     - traffic unaffected; the command completes in the core, its answer is
       discarded, ``BUSY`` reads 1 until then
