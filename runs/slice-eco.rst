Slice: the neighbor disable ECO on run F
========================================

The disable ECO (``doc/eco.rst``) ran as a scripted stage
(``flow/bre_slice/disable_eco.tcl``, ``make layout-eco``) on the routed slice
of run F after its routed ECO stage (``runs/slice-closure.rst``), with the
patched RTL's synthesis (``make synth-slice-eco``) as the source of the new
registers' names and of the logic in front of them. Flow commit 61ac8e4.

::

  disable: 20 groups of lookup loads to gate, 3 loads kept, 3 shared gates gated at their outputs
  disable: 132 cells added (12 flops, 36 copied gates, 18 inverters, 20 lookup gates, 25 source buffers, 21 repair cells)
  disable: 132 cells added, 0 cells moved, 217 nets routed again
  disable after setup slow: worst -114.3 ps, total -43319.6 ps
  disable after hold fast: worst 2.3 ps, total 0.0 ps
  disable after: paths through new cells, setup 12.7 ps, hold 22.7 ps

Every existing cell was locked while the new ones were legalized, so none
moved. The three loads of ``stage_lookup`` that were kept feed the receive
FIFO's room check. Three gates shared by all four queues (the entry clock
enables) were gated at their outputs rather than copied, since their outputs
are fixed while no lookup is in the stage.

The paths through the new cells meet setup and hold. The frozen paths lose a
little, because new loads and source buffers sit on nets that they share:

.. list-table:: Worst slack from the slice's inputs, extracted wires, SS (setup) and FF (hold)
   :header-rows: 1

   * - from
     - run F
     - after the ECO
   * - ``bc0_*``, setup
     - +47.3 ps
     - +44.7 ps
   * - ``bc1_*``, setup
     - +15.5 ps
     - +10.4 ps
   * - ``grant*``, setup
     - -108.8 ps
     - -114.0 ps
   * - ``bc*``, hold
     - +41.1 ps
     - +42.7 ps

The broadcast inputs keep their margin (review E1). The grant's miss is run
F's own, 5.2 ps worse.

The routed netlist is proved equal to the patched RTL (``make
eco-disable-eq-slice``)::

  Verdict: EQUIVALENT (exit 0)

and the scan check shifts its four chains, 2,486 to 2,489 flops with the
twelve new flops spliced in by place (``make eco-disable-scan-slice``)::

  PASS  scan shift bre_slice: 4 chains, 9952 scan flops, 2809 shift cycles at 10 ns

The scan check first failed here, and on run F too: it took any net whose
name begins with ``scan_out`` for the output port, and the buffers that the
routed ECO stage puts at the scan ports have inner nets named so. It now
matches the port names exactly, and still fails on its bad case. The whole sign-off runs of the ECO's
configurations are in ``runs/README.rst`` and the README.
