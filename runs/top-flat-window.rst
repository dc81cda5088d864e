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

Attempt 4: the second-chance top, slice clocks set for the window
-----------------------------------------------------------------

Release 1.2's top (``runs/top-second-chance.rst``) took the frozen design
from 6 to 15 of 40 corners outside the window. Its routed ECO stage put a
delay buffer in front of a slice's clock pin only while the slice was more
than 8 ps early against the view's clock insertion, and that insertion is
the slice's latest register (333.2 ps at SS), 13 ps after its registers'
mean (319.8 ps). So the slices' port registers came early against the flat
mean and the spine's late: in release 1.2's flat run the spine's registers
lie +9 to +19 ps from the mean at SS and the inner slices' port registers
-21 to +6 ps.

``shifts.py`` reads a flat run and gives, for the spine and each slice
alone, the clock shift that brings that group's own window rows and the
skew rows of its interfaces inside, with the flat mean moved by the group's
share of the registers. On release 1.2's flat run of the frozen design:

.. list-table::
   :header-rows: 1

   * - group
     - shift allowed at SS (ps)
     - shift allowed at FF (ps)
   * - spine
     - -25.6 to -5.4
     - -20.3 to -3.2
   * - u_slice0
     - -4.5 to -0.1
     - -11.1 to -1.1
   * - u_slice1
     - +5.4 to +12.3
     - +7.3 to +17.3
   * - u_slice2
     - +4.7 to +11.4
     - +6.5 to +16.6
   * - u_slice3
     - +4.2 to +10.9
     - -1.9 to +8.2

Unlike release 1.0's top, every slice but u_slice0 wants to come later at
both corners, which a buffer in front of its pin gives. A linear model of
the five groups' shifts (FF shift 0.6 of the SS shift, as for the buffers
of attempt 2) found the fewest corners outside, 2 or 3, with the inner
slices about 15 ps later at SS and u_slice3 about 10 ps, u_slice0 held.
Those shifts take from the paths out of the slices into the spine, the
allocator's among them, which had +8.4 ps at sign-off.

Two trials of the top's routed ECO stage, on release 1.2's routed top, kept
the two BUFx4f in front of each outer slice's pin that the old rule gave
and added cells in front of the others:

.. list-table::
   :header-rows: 1

   * - trial
     - cells added in front of the clock pin
     - stage setup at SS (ps)
     - flat setup / hold (ps)
     - outside
   * - release 1.2
     - none
     - +12.6
     - +10.8 / +1.7
     - 15
   * - A
     - u_slice1 and u_slice2 a BUFx4f each, u_slice3 a BUFx12f
     - +5.9
     - +5.7 / +1.7
     - 3
   * - B
     - the same with a BUFx4f for u_slice3
     - +5.8
     - +3.7 / +1.7
     - 3

Each trial's routed top was extracted by the sign-off command
(``--only parasitics``) and timed flat with release 1.2's frozen slice by
``make check-flat-timing``. In trial A the three corners left are the
return lanes' launching registers: u_slice0's at SS, 0.1 ps early, and the
inner slices' at FF, 2.2 and 2.0 ps early. ``shifts.py`` on trial A shows
why they stay: the inner slices would take up to +4.0 ps more at SS but
need at least +2.5 ps at FF, more than a buffer gives there. The sign-off
command's slack check on trial A's top (``--only slack,clocks``) gave setup
+1.5 ps at SS and hold +9.4 ps at FF, the allocator's path out of u_slice3
the worst.

Trial A is taken into the top's routed ECO stage after release 1.2 (the
cells are listed per slice in the stage, with the reason) and judged on the
main build, whose top DEF came out byte for byte that of trial A; release
1.2 itself keeps the old rule. On the main build:

.. list-table::
   :header-rows: 1

   * - run
     - release 1.2
     - after it
   * - ``bre_top`` sign-off, whole run: setup at SS, hold at FF (ps)
     - +8.4, +9.4
     - +1.5, +9.4 (u_slice3's allocator path; the run failed levels and record only because this build holds no run of the slice itself, so the slices' power was left out)
   * - ``bre_top-eco`` sign-off, ``--only parasitics,slack``: setup, hold
       (ps)
     - +7.4, +9.4
     - +0.4, +9.4 (u_slice3's allocator path)
   * - flat timing of the frozen design: setup, hold (ps), corners outside
     - +10.8, +1.7, 15 of 40
     - +5.7, +1.7, 3 of 40
   * - flat timing of the ECO'd design: setup, hold (ps), corners outside
     - +5.9, +1.1, 11 of 40
     - +4.8, +1.1, 4 of 40

On the ECO'd design two more corners lie outside: the inner slices'
broadcast capture at SS, 0.7 and 0.8 ps late, at ``u_rx.gen_entry[2].disable_q[1]``,
a flop that the disable ECO added on a leaf copy (+15.7 and +15.8 ps from
the mean). The return lanes at FF are those of the frozen design.

A whole ``bre_top-eco`` run on the main build passed routing, LVS, DRC
(331 of 1,653 windows), slack and clocks; its bench, coverage, mutants and
gate-level rows were open on the pattern run as in release 1.2, and power,
IR, levels and record failed because the build held no finished run of the
ECO'd slice for the power of its blocks.

What was not run: the top's ECO stage with fewer cells on u_slice3, which
its window allows (-3.7 to +7.0 ps in trial A) and would give the allocator
back some of its slack; the shift mode's window (the tree is the same in
both modes).
