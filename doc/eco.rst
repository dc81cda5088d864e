Neighbor disable ECO
====================

The slice gets one bit per neighbor that stops new copies to that neighbor.
Software writes the bits with a mask write to local target 7, which the
signed-off slice ignores as a reserved target. The behavior is specified in
the interface note, section Neighbor disable. The change is taken as an ECO on
the frozen slice: its RTL, scripts and routed database stay as they are, the
RTL change is a patch applied to a copy, and a scripted stage adds the new
logic to the frozen routed database. Outline, pins and pin order do not
change, so the spine, the top's floorplan and routing and the four placements
of the one slice view stay as they are.

RTL change
----------

The change sits in the slice alone, because the command already reaches it.
A mask write to target 7 is issued, carried in a beat, popped and answered by
the spine and the receive FIFO exactly as a write to any reserved target is
today. Only the slice has to act on it. ``eco/rtl.patch`` changes three files:

- ``bre_slice_rx``. The write decode also matches target 7 as the beat
  enters (valid, write flag, slice number and target, per slot). The result
  is kept in each receive FIFO entry next to the entry's other fields, on the
  entry's existing clock gate and without a reset. One edge after the beat is
  popped, the existing stage pointer selects the entry, and the new register
  ``neighbor_disable`` loads bits N-1:0 of the slot's data (slot 1 first if
  both carry one, which the spine never issues). It has a synchronous reset
  on ``rst_n`` like the other control registers.
- ``bre_match``. For each neighbor and slot, the stage-3 lookup bit is ANDed
  with the inverted disable bit. The result (``neighbor_lookup``) replaces
  the lookup bit in the hit.
- ``bre_slice``. Each neighbor queue takes its own ``neighbor_lookup``
  instead of the shared stage-3 lookups, so a disabled neighbor's queue sees
  neither lookups nor hits, and nothing is written into it while it drains.

The bit is taken from the stage beat rather than at the pop because the stage
pointer and the stage data already exist there. A lookup popped after the
disable write sees the new bit, and lookups ahead of it see the old one, which
is the order that the interface note gives. The pop rule still charges every
lookup to every neighbor, disabled or not. That is conservative and leaves the
queue depths of the Bayard-BRE plan (section Loops and buffer depths)
unchanged.

New registers
-------------

Synthesis of the patched slice (``make synth-slice-eco``) names the new
registers as below. The layout stage must create its flops under exactly these
names, so that the equivalence checks pair them with the resynthesized
netlist. k is 0 to 3 (the receive FIFO entry), s is 0 to 1 (the slot) and n is
0 to 3 (the local neighbor).

.. list-table::
   :header-rows: 1
   :widths: 44 20 18 18

   * - instance
     - clock
     - reset
     - count
   * - ``u_rx.gen_entry[k].disable_q[s]$_DFF_P_``
     - output of ``u_rx.gen_entry[k].u_gate``
     - none
     - 8
   * - ``u_rx.neighbor_disable[n]$_SDFFE_PP0P_``
     - ``clk``
     - ``rst_n``, synchronous
     - 4

Synthesis maps all twelve to ``DFFHQNx1``, so every output is inverted.
The scan swap after the floorplan turns the existing flops into ``SDFHx1``,
and the new ones are created as ``SDFHx1`` directly.

Netlist change
--------------

A fresh synthesis of the patched slice is not the ECO's netlist, because it
restructures logic far from the change. We use it only for the register names
and as the reference of the equivalence check.

.. list-table:: Slice synthesis at the slow corner, ``tools/synth.tcl``
   :header-rows: 1

   * - netlist
     - cells
     - without buffers
     - registers
     - area (um2)
     - SLVT share
   * - frozen RTL, ``make synth-slice`` (commit fe5ea2e)
     - 30,017
     - 27,107
     - 10,452
     - 17,383.6
     - 7.3%
   * - patched copy, ``make synth-slice-eco`` (commit 1efaefd)
     - 30,370
     - 27,359
     - 10,464
     - 17,398.8
     - 10.1%

The ECO adds far less to the routed netlist. We count these cells:

- the 12 flops above
- the decode of target 7, about 10 gates on the ``bc0_*`` and ``bc1_*``
  ports and ``slice_id``, using the existing slice-number compare where the
  netlist has one as a net
- the stage select and the next state of ``neighbor_disable``, about 10 to
  25 gates, depending on whether bits N-1:0 of the stage data exist as nets or
  are folded into the AND
- the lookup gating, about 16 gates

The gating needs care. The output of each ``u_match.stage_lookup[s]`` flop
reaches, through its buffers and inverters, loads of three kinds. Loads whose
forward cone reaches only neighbor n's queue (``gen_neighbor[n].u_queue.*``
registers and clock gates) get a gate that ANDs in the inverted disable bit
with the right polarity. Loads that reach the receive FIFO's room rule stay as
they are. Loads shared by all four queues, the OR and the AND of the two slots
that enable the queue entry clock gates, are copied once per queue, each copy
fed from that queue's gated lookups and driving that queue's share of the
original loads. In the synthesized frozen netlist these are one NOR2 and one
NAND2 with 24 loads each, and each flop has four to six single-queue loads.

All gates are on the lookup side, which settles early in the cycle. The late
path from the RAM through the 256-bit reduction to the hit gains nothing.

Layout
------

The layout ECO is a stage of its own on the frozen routed slice database,
written as a script that finds every object by query (flops by name, loads by
tracing the nets above, clock nets from the named clock gates). It writes its
results into ``build/bre_slice_eco`` and leaves the frozen stages alone.

- New cells are placed in free sites near the pins that they connect. The
  entry flops and the decode go beside the receive FIFO entries in the logic
  column on the pin edge. ``neighbor_disable[n]`` and neighbor n's gates go
  between the stage-3 lookup flops and neighbor n's queue, where the central
  band meets that column. The slice is at 53% utilization, so there is room
  without moving the outline. The new cells are legalized with every
  existing cell locked, so none moves, and with the free sites under two or
  more frozen Metal2 tracks held, so that their pins can be reached without
  moving frozen wires. No cell goes into a RAM pin channel or its keep-out.
- Each new flop is clocked by a copy of the leaf buffer nearest to it
  (``disable_leaf_buffer_*``), fed from that leaf's own input net, so no
  frozen leaf net gains a load. The entry flops take the leaves of their
  entry clock gates, and ``neighbor_disable`` a leaf of ``clk``. The leaf
  is chosen once the new cells are legal, by the leaf buffer nearest the
  flop. The copy is placed beside the buffer that it copies, so the frozen
  net above gains only a short branch, and flops on the same leaf share one
  copy. A copy of a buffer is a ``BUFx4`` of the leaf's threshold voltage,
  whose input is about a quarter of that of the ``BUFx12f`` that drives most
  leaves. The nets that feed the copies are the only frozen clock nets that
  are routed again.
- Each new flop takes ``scan_en`` from the existing tree and is stitched into
  its chain just ahead of the nearest scan flop on its own clock leaf, so
  that neither hop needs a hold buffer. The ``scan_out`` pins stay where they
  are.
- Setup and hold are repaired on the touched paths only. The decode taps the
  ``bc*_data`` port nets, which carry a 300 ps input budget, so it takes them
  through a buffer at the port net rather than adding loads to the existing
  decode. Like the existing entry flops, the new ones may need hold buffers
  on their data. Slew on the new nets is repaired with 20% of the limit in
  hand, because a detailed route can run longer than the global route that
  the repair sees.
- Only the new nets and the nets on a changed pin are rerouted (incremental
  global route, wires removed from those nets, detailed route). The router
  reworks the wires of any net in its way, so for the detailed route every
  untouched net is held as a special net whose shapes are special wires,
  which the router only avoids. Where the router's rule check still finds a
  new wire against a held one, the held nets in its markers are released
  to the router and the route runs again. After the route each held net
  takes its frozen wires back exactly, and a released net takes them back
  wherever the rule check finds no marker on it. The routed database must
  end with no marker and no connection fault in extraction. Fill,
  extraction and the usual outputs follow: DEF, netlist, SPEF, GDS and the
  timing views for each corner.
- The trunk of the frozen clock tree carries the tree's non-default rule
  (double spacing), which the router does not see on special wires. For the
  first detailed route each held net with that rule gets a second special
  wire, each segment widened across by the rule's spacing less the layer's,
  so that new wires keep the spacing that the frozen route kept. It is
  removed before the rule check, because it overlaps held neighbors, and the
  routes that mend the check's markers run without it.

Outline, pins and pin order are those of the frozen slice, so the LEF view
keeps its pins. One slice view serves all four instances, ``u_slice2`` and
``u_slice3`` mirrored (MY) on the east, so the ECO is done once and every
instance takes the new GDS, views and parasitics. The top's own netlist does
not change. Its layout is kept, and only its GDS merge and timing are redone
with the new slice.

Sign-off configurations
-----------------------

Each level gets an ECO configuration beside the frozen one, with the same
limits. The slice's configuration names the design description
``designs/bre_slice_eco.json`` and the top's names ``design_eco.json``. Both
descriptions take every RTL, model and bench file
from ``build/eco``, which make builds by copying ``rtl/``, ``tb/`` and
``model/`` and applying every patch in ``eco/`` (``make rtl-eco``). Their
bench runs are the ten existing runs, followed by the ECO's own runs. A bench
has twelve runs at most, so two are left for the ECO. The bench and model
changes that the ECO runs need are patches in ``eco/`` as well.

The slice's ``files.synth`` is ``build/bre_slice_eco/synth/synth.v``, the
resynthesized patched RTL, against which the equivalence check compares the
final netlist register by register.

The slice's configuration has the ``[frozen]`` table. Its start is
``build/bre_slice/eco/bre_slice.def``, the frozen routed slice, and it keeps
``ports``, ``pins``, ``pin_order`` and ``outline``. The slice cannot keep its
logic, because the ECO adds registers and gates.

The top's configuration has no ``[frozen]`` table and no targets of its own.
The ECO changes no cell, wire, pin or outline of the top, and its final
layout is the frozen top's own DEF (``build/bre_top/eco/bre_top.def``), so
there is nothing to compare. If the top cannot re-close without repair, this
plan is revised and reviewed again before the top's database changes.

The slice's configuration has these targets on the figures of the frozen
check. The stage moves no existing cell (it legalizes the new cells with
every existing one locked), so the slice keeps its placement and no cell may
move or go. The bound on cells follows from the count above: about 60 cells
of logic and flops and up to 90 buffers for slew, setup and hold. Each new
cell brings about two nets and touches about one existing one (450 nets at
150 cells), and the router may move up to 150 neighbouring nets to make way
for them.

.. list-table::
   :header-rows: 1

   * - figure
     - at most
   * - ``cells_added``
     - 150
   * - ``cells_moved``
     - 0
   * - ``nets_rerouted``
     - 600

The slice's ``[frozen]`` table keeps ``placement`` and ``clock_tree`` as
well as the four above. Its exceptions are the twelve new flops and their
leaf buffer copies, which join the clock tree.

What is rerun
-------------

- Equivalence of the ECO's routed netlist with the patched RTL:
  ``make eq-slice-eco ECO_SLICE_NETLIST=<netlist>``.
- The sign-off command on both ECO configurations, every check.
- Flat timing across both levels, with the ECO's slice netlist and parasitics
  in each of the four instances, at every corner and mode.
- Scan shift through every chain of the slice and the top. The chains that
  take the new flops are longer by their share of the 12.
- The four-state reset simulation, in which ``neighbor_disable`` must be
  known after ``rst_n``. The entry flops have no reset, and their value is
  read only through the stage pointer, which is reset.
- Skew at the port registers and the port budgets, since the new loads sit on
  input port nets.
- The mean clock arrival over the registers of the ECO'd slice against that
  of the frozen slice, at SS and FF, each on its own parasitics
  (``make check-eco-clock``). The ECO must leave it within 2 ps, so that the
  interfaces of the flat design keep the clocking of the frozen one.

Open points
-----------

- The frozen RTL has 10,452 flops in the slice, 512 more than the 4 x 2,485
  of the first full pass, because of the write-data register. Four chains of
  fewer than 2,500 flops cannot hold them, with or without the ECO's 12. This
  must be settled in the frozen slice, before the ECO.
- The existing bench run ``+test=reserved`` writes target 7 with every mask
  bit set and then expects copies to every neighbor. On the patched RTL every
  neighbor is disabled, and the run fails (80,115 errors). The ECO's bench
  patch must limit that run to targets N to 6 and teach the model the disable
  write.
- In the patched synthesis, the port path from ``bc1_data[264]`` to
  ``u_rx.head_target[4]`` shows -14.7 ps at ideal clocks, where the frozen
  synthesis has more than 67 ps. The layout stage must not let the new decode
  load that path.
- The ECO is built at N = 4 only. ``make bench N=3`` and ``N=5`` still run
  the frozen RTL.
