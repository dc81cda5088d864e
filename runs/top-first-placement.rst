Top: first placement
====================

The first placement of the top (flow at a82ffa8) placed four copies of the
placed slice's abstract and timing view around the spine. The committed
constraints stopped it at the constraint check, because check_setup lists the
first stages of the two reset synchronizers as unconstrained endpoints:

::

  unconstrained endpoints.: u_spine.u_apb_reset.u_sync.stage1$_DFF_P_/D
  unconstrained endpoints.: u_spine.u_core_reset.u_sync.stage1$_DFF_P_/D

These pins are bounded by set_max_delay from rst_n and presetn, with the hold
check dropped, which is the form that sign-off accepts for an asynchronous
pin. The run went on with a scratch copy of the constraints that gave both
resets an input delay of 0, only to see the placement.

Results
-------

::

  outline 877.446 x 175.500 um, aspect ratio 5.00
  worst slack max -385.91
  tns max -5479.38
  route  over u_slice1                                        51 %  100 %          21 %  100 %
  route  over u_slice2                                        51 %  100 %          16 %  100 %
  worst use over a slice 51 %, overflow 0 tracks on M2 to M7

The routing target of the review (M6 over each inner slice under 70 %, no
overflow) was met. Timing was not:

- Every failing path of the first twelve ran through a slice's scan chain.
  The slices' chains pass through the top to the west-edge scan pins, and in
  functional mode they were timed against the core port budgets (356 ps in,
  400 ps out): ``scan_out[13]`` at -386 ps, ``u_slice3/scan_in[3]`` at
  -154 ps.
- Inside the spine the allocator missed by 101 ps.
- Max slew was broken on 1,935 pins at first. repair_design mended them, and
  repair_timing then removed 3,267 buffers, which left the slice outputs'
  nets to the crossbar at up to 590 ps against 320 (``u_slice2/ret1_data[182]``).

What followed
-------------

- The constraint check now accepts exactly the reset synchronizers' first
  stages, found from the reset pins' fan-out (record: top placement with
  repair).
- The scan chains are gated with scan_en at both ends, so that in functional
  mode the scan ports carry constants.
- The allocator's feedback was shortened in the RTL.
- Setup repair keeps the slew buffers, and the slew repair runs after it.
