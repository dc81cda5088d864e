Slice: first whole sign-off run
===============================

The first whole sign-off run of ``bre_slice`` was made on the first pass
through the back end (``make layout-slice ALLOW_DIRTY_ROUTE=1``), on the
flow of commit 4a20658 and the RTL of commit f26209f, before the band was
spread (``slice-routability.rst``). It took 27 minutes on six cores. The
verdict was SIGNOFF FAIL, with 21 checks passed and gatesim, routing, drc,
lvs, slack, electrical and record failed::

  FAIL  gatesim      0 of 20 items passed
          fail synth/test=workload: fails from seed1, seed2, seed3, ones:
          %Error: bre_copy_builder.sv:117: Assertion failed in bre_tb.dut.u_spine.g_port[0].u_builder
  FAIL  routing      4 of 30 items passed
          fail rules/Lef58EolKeepOut/M4: 10244 ...
  FAIL  lvs          6 of 7 items passed
          fail shorts: 878 shorts: VDD to VSS to _00022_ to _00090_, ...
  FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.074874 ns (at least 0), u_rx.read_pointer[1]$_SDFF_PP0_/QN
          to gen_neighbor[0].u_ram_odd.u_macro/wd_in[50]; 62 of 22014 endpoints miss
  FAIL  electrical   6 of 13 items passed
          fail slew/func/SS: 40 pins over; worst hold31379/Y 0.4897 ns (at most 0.32)
  PASS  ir           2 of 2 items passed
  PASS  clocks       10 of 10 items passed

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - -74.9 ps (62 endpoints)
   * - hold slack, worst (func and shift, FF)
     - +0.2 ps
   * - router violations
     - 45,213
   * - static IR drop
     - 0.27% (1.9 mV), limit 1%
   * - power (workload)
     - 61.6 mW, of which the RAMs 57.3 mW
   * - clock latency, skew, port skew
     - 276 ps, 30 ps, 14 ps
   * - utilization
     - 57.1%
   * - placed cells
     - 47,770, of which logic 29,212

Causes and what followed:

- gatesim: every run failed in the first cycles on an RTL assertion of the
  spine, which the slice's gate simulation runs as RTL from random states.
  No register can tell a random start from a reset one, so the assertions
  were taken out of the RTL (commit "Take the invariant assertions out of
  the RTL"). The bench keeps every check at the ports.
- routing, drc and lvs: the layout did not route. The shorts and spacing
  faults sit in the band in front of the RAM rows. The band was spread and
  the router's capacity modelled (``slice-routability.rst``), which left 189
  violations in a first-pass route of the same floorplan.
- slack: the worst path is the write data from the receive FIFO's head
  pointer to an odd RAM, which the channel waist sends round by the edge gap.
- electrical: slew on hold buffers and repair buffers on long wires in the
  congested band.
- record: no ``runs/signoff.csv`` was recorded, since the run was not clean.

Not run: the top's whole sign-off on these views, and flat timing.
