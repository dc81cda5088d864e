First full pass to GDS and sign-off
===================================

Both levels were taken from the frozen RTL (commit c826edb) through the
back end of commit 3aac5a2 with ``make layout-slice layout-top
ALLOW_DIRTY_ROUTE=1``, and each was given a whole sign-off run with
``--record``, the slice first. Each run covers both modes, ``func`` and
``shift``, at SS, TT and FF.

Slice
-----

The slice's route was a first pass: the detailed router stopped after eight
rounds with 189 violations (sign-off's own checker counts 275 markers). The
run took 24 minutes on eight cores::

  PASS  gatesim      20 of 20 items passed
  FAIL  routing      3 of 25 items passed
          fail opens: 1 of 46547 signal nets open: net12000 (gen_neighbor[1].u_queue...SE)
  FAIL  lvs          5 of 7 items passed
          fail shorts: 39 shorts: VDD to _12199_ to net1258 to net16896, ...
  FAIL  slack        31 of 36 items passed
          fail setup/func/SS: -0.30202 ns (at least 0), u_rx.read_pointer[0]$_SDFF_PP1_/QN
          to gen_neighbor[0].u_ram_odd.u_macro/wd_in[9]; 5917 of 22014 endpoints miss
          fail hold/func/FF: -0.001681 ns (at least 0), ... to u_rx.gen_entry[3].data_q[145]$_DFF_P_/SI
  FAIL  electrical   6 of 13 items passed
          fail slew/func/SS: 9 pins over; worst rebuffer32599/A 0.8474 ns (at most 0.32)
  PASS  ir           2 of 2 items passed
  PASS  clocks       10 of 10 items passed
  SIGNOFF FAIL bre_slice (not signed off): 21 passed; failed: routing, drc, lvs,
  parasitics, slack, electrical

The worst setup path runs from the receive FIFO's head pointer through the
head select to the write data of an odd RAM. The channel waist sends the
write data round by the edge gap, and the last inverter drives a 420 ps
wire. The RAM clock arrives at 175 ps against 305 ps at the launching flop,
about 130 ps early, against about 50 ps by design and 53 to 79 ps in the
clock tree's own estimate, so the write side loses what the read side gains.
Both are the next work on the slice.

.. list-table:: Slice figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS
     - -302.0 ps, 5,917 endpoints
   * - hold slack, FF
     - -1.7 ps, 9 scan hops
   * - clock skew, port skew
     - 29.5 ps, 15.8 ps
   * - static IR drop
     - 0.35% (2.5 mV), limit 1%
   * - power
     - 61.7 mW, most of it the RAMs at 4 mW each
   * - utilization
     - 56.6%
   * - wire length
     - 855,600 um

Top
---

The top routed clean (no router violation) on the slice's routed views.
The run took 34 minutes on ten cores, most of it in the DRC deck::

  PASS  lvs          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  clocks       16 of 16 items passed
  FAIL  slack        33 of 36 items passed
          fail setup/func/SS: -0.058999 ns (at least 0), u_slice3/ret0_data[89] to
          u_spine.g_port[0].u_builder.head_q[89]$_DFF_P_/D; 57 of 18292 endpoints miss
          fail min_period/func/SS: -0.30436 ns (at least 0), u_slice0/clk
  FAIL  ir           1 of 2 items passed
          fail drop/VDD: 2.1659 % (at most 2), 15.2 mV at u_slice1 (337.298, 92.88)
  FAIL  electrical   6 of 13 items passed
          fail slew/func/SS: 12 pins over; worst load_slew15857/A 0.4228 ns (at most 0.32)
          fail port_buffers: 34 ports meet logic with no buffer or pad between: scan_in[0], ...
  FAIL  drc          3 of 6 items passed
          fail rule/M4.S.2: 10 of 'Min. horizontal spacing between M4 : 40nm' at (330.75, 68.70) ...
  FAIL  levels       0 of 1 items passed
          fail bre_slice: build/signoff/bre_slice/report.json says FAIL
  SIGNOFF FAIL bre_top (not signed off): 24 passed; failed: ir, drc, slack,
  electrical, levels

The DRC markers lie inside the slices, from their first-pass routes. The
setup miss is the return lane of the far east slice into the copy builders,
and the min_period item is the slice's own setup miss as its timing view
carries it. The IR drop is taken with the supplies fed over all 40 M9 pin
shapes, since the bump positions have not been given to the sign-off
configuration yet. The 34 scan ports drive their scan_en gates directly.

.. list-table:: Top figures
   :header-rows: 1

   * - figure
     - value

   * - setup slack, SS
     - -59.0 ps, 57 endpoints
   * - hold slack, FF
     - +12.2 ps
   * - clock latency, skew, port skew
     - 488.6 ps, 37.0 ps, 24.9 ps
   * - static IR drop
     - 2.17% (15.2 mV), limit 2%
   * - power
     - 250.3 mW, of which the slices 246.7 mW
   * - wire length
     - 1,157,530 um
   * - cells, all levels
     - 141,814

Flat timing
-----------

``make check-flat-timing`` linked both levels' final netlists from these
runs, read each slice's SPEF under its instance path, and timed the top's
constraints in four sessions (ten minutes in all). Slack in ps::

  mode   corner  flat setup  flat hold  top setup  top hold  slice setup  slice hold
  func   slow        -302.4       23.0      -59.0      38.9       -302.0        18.0
  shift  slow         645.4       23.0      645.4      37.5       4368.5        18.0
  func   fast          45.0       -1.7      257.7      12.2         47.7        -1.7
  shift  fast         774.5       -1.7      774.5      12.2       4585.0        -1.7

The flat figures follow the slice's own worst paths, within 0.4 ps at SS and
2.7 ps at FF, and the ten worst flat setup endpoints all lie inside the
slices. The top's -59 ps miss on the far east return lane was not looked up
in the flat reports, which keep ten endpoints a group. With the bad constraints in tests/cases/flat_timing_bad
(a 300 ps clock), the same check fails at -890.4 ps.

Not run: the ECO that adds the per-neighbor disable, and the hand-off.
