Top: implemented again with the reset and answer fixes
======================================================

Three faults in the spine were found after release 1.2. Two are fixed in the
RTL, and the top went through its flow again from synthesis on the released
floorplan, with the frozen slice views, GDS and DEF untouched. The third, the
copy rate under a fixed rotation, had no fix that the top could take.

Faults and fixes
----------------

One-edge core reset. The reset synchronizer is two plain flops, so the
synchronized core reset is low for as many cycles as edges saw the pin low.
The ready registers and the copy builders took it directly, and the engine
(intake, broadcast, crossbar, command handshake) one edge later. With a pulse
that one edge sampled the two groups were never in reset together: the
builders left reset at the edge that cleared the crossbar and loaded the
returns it had selected before the reset, and the lane ready loaded
``~held1_next`` from a lane FIFO that was cleared one edge later. Now
everything but the ready registers takes the synchronized reset AND its copy
one edge later, so it enters reset with ready and leaves one edge after it.
The APB side's port and logic resets are built the same way. The new run
``+test=reset_pulse`` (rst_n and presetn low on one, two or three edges in
traffic, copies of lost descriptors flagged by handle) failed on the old RTL
at N = 3, 4 and 5 and in the ECO bench:

.. code-block:: text

   ERROR ... cycle 5365: desc0_ready still low in the cycle after the third edge since rst_n rose
   ERROR ... cycle 5365: port 0: copy for neighbor 12, handle 1c766d1, of a descriptor accepted at cycle 5316 and lost in the core reset at cycle 5363
   ERROR ... cycle 9295: first access after presetn: STATUS BUSY 0 DONE 1 DROPPED 0

The last line is the APB side: after a one-edge ``presetn`` the first read
still saw the old ``DONE``. With the fix ``make bench`` passes 12 of 12 at
N = 3, 4 and 5 (the run joined ``core_reset``, since the sign-off bench takes
12 runs at most), and the ECO bench chains it with ``core_reset`` and
``disable_reset``.

Dropped answer. The core sets its result one ``clk`` cycle before it raises
done, and the APB side synchronized each on its own and took the result at
the edge at which it saw done. The constraints bound each wire to 888 ps with
the clock latency ignored, so the cycle that ordered the two bits could be
lost. The APB side now takes the result one ``pclk`` edge after it sees
done, and ``BUSY`` holds until done has fallen there too, since busy falls
one cycle after done in the core and the same skew could otherwise let a new
command meet the old done. ``make check-drop-order`` builds the bench with
the result wire into the APB block 928 ps late (the bound plus 40 ps of
launching clock skew) and steps the ``pclk`` edges through their period in
20 ps: on the old RTL 2 of 500 dropped commands read ``DONE``; now all 500
read ``DROPPED``. ``make check-drop-order-bad`` puts the old answer back and
sees the check fail.

Copy rate under a fixed rotation. The rotation of the fault report (disable
bits 0x0, 0x5, 0xa, 0x7; hit patterns {8, 1, 10, 7}, {0, 5, 2, 15}, {8, 1, 10,
3}, {0, 5, 2, 7}, {8, 1, 10, 15}) is ``+test=rotation_rate``. It gives a worst
port of 0.936 of its offered cycles. A fifth allocator attempt, moving a
winner on for a port refused at its only slice, gave 1.000 on it but broke
``loaded_rate`` and lost 24 ps at synthesis
(``allocator-winner-move.rst``), so it was not taken, and the RTL's
allocator is unchanged. The miss stands in ``signoff/pending`` (``copy_rate``)
with the worst window seen in such traffic, 0.800 at N = 5, and the sign-off
bench judges its pattern and rotation runs against 0.80.

Layout
------

Synthesis gives 25,468 cells for the top's own logic (25,413 before). The
layout used ``make layout-top layout-eco`` with four router threads on the
main build, at commit 9364f17.

.. list-table:: Worst slack, ps (setup at SS, hold at FF)
   :header-rows: 1

   * - stage
     - setup
     - hold
     - allocator setup
   * - placement (one corner, placement parasitics)
     - +47.8
     - -5.6
     - +47.8
   * - clock tree, after repair (placement parasitics)
     - -10.4
     - +7.6
     - -2.4
   * - global route, after repair
     - +39.6
     - +9.9
     - +51.9
   * - routed ECO stage, before the slice clock cells
     - +48.0
     - +8.4
     - +48.0
   * - routed ECO stage, extracted
     - +25.3
     - +13.2
     - +25.3
   * - sign-off (``--only parasitics,slack``, main build)
     - +10.0
     - +12.5
     - +10.0

The routed ECO stage puts the slice clock delay cells of attempt 4 of
``top-flat-window.rst`` in front of the slices' clock pins. With that
attempt's list, three cells on ``u_slice3``, the stage read +12.9 ps and the
sign-off -2.5 ps, on ``u_slice3``'s ``req_count[5]`` into the builder
credit ``credit_q[2][2]``. The sign-off's slack out of each slice was then
+12.6 ps (``u_slice0``), +44.0, +48.7 and -2.5 ps, so ``u_slice3`` keeps two
BUFx4f like ``u_slice0`` and loses its BUFx12f. The stage added or resized
1,351 cells and routed 2,695 nets again. Global routing had no overflow and
the router left no violation.

The whole sign-off of this top, with flat timing and the project's other
checks, is the clean ``make signoff`` of release 1.3 (``release-1.3.rst``),
which made byte-identical DEFs: ``bre_top`` SIGNOFF PASS at setup +10.0 ps
and hold +12.5 ps, ``bre_top-eco`` at +8.9 ps and +12.5 ps.
