Top: clock tree, routing and ECO on stand-in slice views
========================================================

These runs take the placed top of the record on the grant registers through
the clock tree, routing, fill, timing on extracted wires and the ECO. The
slice was not routed yet, so the top was timed with stand-in views written one
corner a session from the slice's clock-tree database (propagated clock,
placement estimates). They give the slice's registers an insertion delay of
277.4 ps at SS and 178.8 ps at FF (max_clock_tree_path). Every figure below
rests on them and on the RAM's typical-only view, so all are estimates until
the top is run again on the routed views.

Clock tree
----------

The tree builder counts the views' insertion delay, so each slice's clock pin
is clocked about 277 ps ahead of the spine's registers at SS. With LVT
buffers the tree was balanced at SS, but at FF the slices' registers came 15
to 31 ps after the spine's: the slice's tree is 0.65 times as slow at FF as at
SS, LVT buffers 0.60 and SLVT buffers 0.65 (BUFx8 in the kit's tables). The
tree is now built of SLVT buffers (591 of them). After the ECO the top's
cells are 22.0 % SLVT (the SLVT check's script on the final netlist),
against the limit of 32 %; repair takes most of them.

Three repair settings followed from the paths:

- Slew repair with the HB delay cells free put an HB1xp67 on the return wire
  from ``u_slice3`` (179 ps). The delay cells are now free for hold repair
  alone.
- A slew repair after hold repair took back part of it (-17 ps at the lane
  registers' inputs from ``desc0_data``). It now runs first.
- On global routes, the last round of setup repair moved clock buffers and
  spread the spine's registers from 10 to 50 ps (-95 to -108 ps). It is left
  out after the tree stage (``-skip_last_gasp``).

.. list-table:: After the tree and repair, placement estimates
   :header-rows: 1

   * - run
     - WNS SS (ps)
     - TNS SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - area (um2)
   * - LVT tree
     - -77.9
     - -1,858
     - +18.9
     - +7.9
     - 146,000
   * - SLVT tree
     - -56.1
     - -709
     - +24.7
     - +7.6
     - 145,899
   * - SLVT tree, grant registers in the spine
     - -0.6
     - -0.6
     - +31.8
     - +7.6
     - 145,940

Routing
-------

Global route has no overflow. After repair on global routes M6 is at 51 %
over ``u_slice1`` and 46 % over ``u_slice2``, M7 at 20 % and 19 %. The
detailed router takes about a minute on four threads and leaves no
violation. On extracted wires all paths met in the first routed run, but 108
pins broke the slew limit of 320 ps, most of them at the end of a wire of
about 200 um along the top edge::

  rebuffer9900/A   320.00  456.05  -136.05 (VIOLATED)
  net16225: load_slew16225 (BUFx12f) at x = 404 um to rebuffer9900 at x = 199 um, y = 182.6 um

The margin above and below each slice lies outside the slice's obstructions,
and the router used it as a lane along the strip on M2 and M4. With those two
layers closed there, 26 violations were left, and the DEF showed the nets that
stayed in the margin on M6 with a jog to M5 or M7 every few microns
(``net16647``, 352 ps behind a BUFx24). Every horizontal layer is now closed
in the margins, so these nets cross over the slices.

The ECO on the routed database repairs slew, setup and hold on the extracted
parasitics, and gives the buffer before each wire that still breaks the slew
limit the kit's strongest size (11 buffers to BUFx24). It changed 2,226 cells
and routed 4,508 nets again, with no violation.

.. list-table:: Extracted, one session a mode and corner
   :header-rows: 1

   * - run
     - WNS func SS (ps)
     - hold func SS (ps)
     - hold func FF (ps)
     - WNS shift SS (ps)
     - hold shift FF (ps)
     - slew violations SS
   * - margins open (finish)
     - +17.8
     - +33.3
     - +8.2
     - +652.4
     - +8.2
     - 108
   * - M2 and M4 closed (finish)
     - +23.5
     - +32.6
     - +8.2
     - +652.4
     - +8.2
     - 26
   * - M2 and M4 closed, ECO
     - +23.7
     - +32.6
     - +11.4
     - +652.6
     - +11.4
     - 10
   * - M2, M4 and M6 closed (finish)
     - +7.9
     - +32.6
     - +8.3
     - +649.5
     - +8.3
     - 20
   * - M2, M4 and M6 closed, ECO
     - +7.8
     - +32.5
     - +11.2
     - +649.6
     - +11.2
     - 8

TNS is 0 in every mode and corner. In the last two rows the worst setup
path is the beat to the outer slices
(``u_spine.u_bcast.g_side[1].data1[263] -> u_slice3``), whose clock comes
early. On extracted wires the spine's registers and the slices stood so::

  clock slow: 7634 register clock pins, insertion 431.3 ps mean (406.5 to 436.0), skew 29.5 ps
  clock slow: u_slice0 clock pin 131.0 ps + view 277.4 ps = 408.4 ps, 5456 spine registers at 431.8 ps (spread 29.1), gap -23.3 ps
  clock slow: u_slice1 clock pin 151.1 ps + view 277.4 ps = 428.5 ps, 5456 spine registers at 431.8 ps (spread 28.8), gap -3.3 ps
  clock fast: 7634 register clock pins, insertion 273.7 ps mean (268.0 to 277.4), skew 9.4 ps
  clock fast: u_slice0 clock pin 93.8 ps + view 178.8 ps = 272.6 ps, 5456 spine registers at 274.7 ps (spread 9.4), gap -2.0 ps

The gap is the slice's pin plus the view's insertion delay, against the
spine registers that talk to that slice. By the estimates of the tree stage
the outer slices were 7 ps late at SS and 25 ps late at FF. Routed, their
clock wires cross the inner slices on M6 (12 ohm/um, against 19 on M5, which
the estimate takes), and the outer slices come 23 ps early at SS and balanced
at FF. Taking M6 for the horizontal clock wires in the estimate
(``set_wire_rc -clock -layers {M6 M5}``) changed nothing in the tree.

The ECO therefore measures each slice's gap on the extracted wires first, and
puts a BUFx4f (SLVT) in front of the clock pin of a slice that is more than
8 ps early at SS and not more than 8 ps late at FF, up to three. It took one
for each outer slice::

  eco: u_slice0 clock pin behind 1 new buffers, gap -7.2 ps slow, +7.4 ps fast
  eco: u_slice3 clock pin behind 1 new buffers, gap -6.4 ps slow, +8.7 ps fast

.. list-table:: Extracted, after the ECO with the slices' clock pins balanced
   :header-rows: 1

   * - slice views
     - WNS func SS (ps)
     - hold func SS (ps)
     - hold func FF (ps)
     - WNS shift SS (ps)
     - hold shift FF (ps)
     - gaps SS, FF (ps)
   * - stand-in, from the slice's tree stage
     - +21.7
     - +32.5
     - +11.2
     - +649.6
     - +11.2
     - -6.5 to -2.8, +3.9 to +9.2
   * - routed scratch views of the same slice, before the ECO
     - -9.4 (TNS -21.3)
     - +33.2
     - +9.0
     - +643.6
     - +9.0
     - -19.1 to +4.1, -10.4 to -1.0
   * - the same, after the ECO
     - -1.4 (TNS -1.4)
     - +33.3
     - +12.7
     - +643.7
     - +12.7
     - -1.7 to +4.0, -1.5 to +1.2

The second and third rows ran the same scripts on views that the slice's back
end wrote from a routed database of the slice before the change at f753de2
(insertion delay 290.8 ps at SS, 179.2 ps at FF), outside the make flow. Its
one miss is ``u_spine.u_bcast.g_side[0].data1[264] -> u_slice0/bc1_data[264]``,
behind five BUFx6f in a row that the repair left. After the ECO the area is
146,247 um2 with the slices (94.3 % of the core), with 1,164,238 um of signal
wire. Three of the spine's registers (``slice_rst_n[0]``, ``slice_rst_n[3]``
and ``u_bcast.side_write1[0]``) are clocked 20 to 29 ps before the others at
SS; the rest lie within 9 ps.

Open
----

- The top's back end must run again on the routed slice views.
- Eight slew violations stay, at the four slices' ``scan_out[1]`` (417 to
  429 ps) and the buffers beside them. The view gives 365 ps at its smallest
  load, so the cause is in the slice.
- The tree's estimate misses the routed clock to the outer slices by about
  45 ps at SS; the ECO balances it with a buffer at the pin, which the tree
  stage could do itself with a better estimate of those wires.
- The GDS in ``build/bre_top/gds`` was merged with a GDS streamed from the
  placed, unrouted slice, only to try the merge. The slice's own GDS did not
  exist yet.
- Not run: sign-off, DRC and LVS, the power grid and IR drop, and flat timing
  across both levels.
