Top: the slices' clock pins against the flat window
===================================================

Flat timing of the frozen design meets setup and hold, but 6 of its 40
interface corners lie outside the port register window of the plan
(``flat_timing`` in ``signoff/pending``). The first attempt, the inner slices'
clock pins one level up the top's tree, is recorded in
``runs/top-closure.rst``. This record holds the second and third attempts.
Both ran on the routed top of run H6b's strip (the sign-off databases of
release 1.0), as trials of the top's routed ECO stage with an edit script
sourced ahead of its repair (``runs/top-flat-window/knobs.tcl``), and each
was judged by the flat timing script at SS and FF with the window check of
``make check-flat-timing``. None was kept.

Extraction
----------

The top's own extraction has no resistance on the cut layers, and the
clock's path down to each slice pin crosses many vias. On the stage's own
SPEF the frozen top shows 11 of 40 corners outside the window. Extracted
again with the cut resistances in place, it shows the 6 of 40 of the
sign-off runs, on the same interfaces, so every trial below was extracted
that way before the flat check. The ECO stage's own clock gap (``eco:
u_slice1 clock pin ... gap +30.4 ps slow``) is measured on the stage's
extraction, which sees the inner slices about 27 ps late against the outer
ones at SS, where the flat result shows 11 to 21 ps (the slices' broadcast
registers, mean against the flat mean: -5.1, +5.8, +8.6 and -12.1 ps at SS,
+5.2, -2.8, -1.4 and -0.9 ps at FF).

Cause
-----

The top's tree feeds the outer slices over about 205 um of wire from a
buffer beside the root, and the inner slices through five buffers of a
chain beside the root. Wire delay is the same at both corners, while
buffer delay at FF is about 0.6 of that at SS. So the inner slices come
late at SS and not at FF. Each slice's port registers also spread over
about 24 ps at SS inside the slice, which leaves 16 ps of the 40 ps window
for the slice's shift. For each slice alone, with the mean and the spine
held, the window asks for these shifts of the slice's clock (ps, from
``model.py`` on the frozen top):

.. list-table::
   :header-rows: 1

   * - slice
     - shift allowed at SS
     - shift allowed at FF
   * - u_slice0
     - -0.3 to +8.1
     - -8.1 to -0.2
   * - u_slice1
     - -11.2 to -2.9
     - -0.1 to +7.8
   * - u_slice2
     - -14.0 to -5.6
     - -1.5 to +6.4
   * - u_slice3
     - +6.7 to +15.1
     - -2.0 to +5.9

The inner slices must come earlier at SS but not at FF, and u_slice0 later
at SS and earlier at FF. A buffer moves a slice the same way at both
corners, at 0.5 to 0.6 of the SS shift at FF, so no buffer change alone fits.

Attempt 2: shifts by buffers and taps
-------------------------------------

Each change below moves one group of registers. The shifts are those of the
group's registers in the flat run at SS and FF, and the count is that of
corners outside the window (6 on the frozen top).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - shift at SS / FF (ps)
     - outside
   * - kOS
     - u_slice0 and u_slice3 each behind a BUFx4f (SLVT)
     - +15.3 / +9.2 and +14.5 / +8.8
     - 12
   * - kOR
     - the same with RVT buffers
     - +26.5 / +13.2 and +25.2 / +12.5
     - 19
   * - kSR
     - the spine's branch behind an RVT BUFx4f
     - spine +26.4 / +13.2
     - 18
   * - kI4
     - the inner slices' leaf buffers fed one buffer earlier
     - -27.8 / -16.8 and -26.3 / -15.5
     - 16
   * - kR3
     - u_slice3 behind one more BUFx12f, which the legalizer set beside the root
     - +10.2 / +5.8
     - 4
   * - kR0
     - the same for u_slice0; its wire was routed again on other layers
     - +31.0 / +24.6
     - 21

A linear model of these shifts, with the flat mean moved by each group's
share of the registers, finds no combination of them inside the window; its
best keeps one corner 1 to 2 ps outside. The best measured trial, kR3, has 4
of 40 outside, up to 3.5 ps (u_slice0's return lanes at SS, the inner
slices' broadcast capture at SS and u_slice1's return launch at FF).

Attempt 3: wire in the inner slices' clock
------------------------------------------

Wire delay is what the inner slices' path lacks, so this attempt fed each
inner slice through a new buffer placed some way from its pin, so that the
last wire carries delay at both corners, from a tap of its own beside the
root (a BUFx6f on the net ahead of the spine's chain). Without the tap the
longer wires loaded the spine's branch and moved the spine's registers 17
to 34 ps.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - shift at SS / FF (ps)
     - outside
   * - kF1
     - u_slice1 fed from a buffer beside u_slice0's leaf, 190 um back
     - +60.0 / +68.1
     - 37
   * - d3
     - inner slices from their own tap, buffers 57 um from the pins
     - +13.1 / +10.2 and +9.6 / +9.2
     - 16
   * - e3
     - the same at 87 um
     - +29.2 / +22.1 and +28.2 / +23.8
     - 27
   * - e2
     - the inner slices at 72 um, u_slice3 as kR3, both outer slices behind
       two BUFx4f and the spine behind an RVT BUFx4f
     - slices +29.8 / +18.2, +19.3 / +14.5, +17.4 / +15.1, +37.0 / +21.7;
       spine +29.4 / +14.8
     - 5

The wire gives the inner slices a shift with the same size at both corners,
and e2 brings the worst corner to 2.3 ps outside the window, against 6.7 ps
on the frozen top, but 5 corners stay outside. It does so by delaying every
other group by about 30 ps at SS, which adds that much to the clock's
insertion at the top's ports, and a route detour whose delay depends on the
router's choice of layers (kR0 shows how far that can move). We did not keep
it.

Not checked
-----------

- The trials ran in func only. Setup and hold of the flat design stayed at
  +10.8 ps and +1.7 ps in every trial, which were not run in shift.
- The inner slices' old leaf buffers were left on their nets in attempt 3,
  so their load stayed on the spine's branch.
- No trial ran through the sign-off command.

Conclusion
----------

Shifting whole slices cannot bring every interface in: the window needs
opposite shifts at SS and FF for u_slice0 and the inner slices, and the
slices' own spread of port registers leaves 16 ps of the window. The fix
lies in the slice, a tree whose port registers spread less, or in clock
paths to the four slices built alike (wire and buffers in the same
proportion), which the top's tree builder does not do. Both need a new
closure of the frozen levels. The miss stays in ``signoff/pending``.
