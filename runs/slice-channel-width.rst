Slice pin channels: 14 um against 24 um
=======================================

The first slice floorplan gave each facing RAM pair a pin channel of 14 um,
as the plan first had it. Global routing after placement overflowed at the
band-side mouths of all four channels.

.. list-table::
   :header-rows: 1

   * - channel
     - outline (um)
     - band-side mouths (M3, M5)
     - overflow (tracks)
     - setup slack at placement (SS)
   * - 14 um
     - 176.3 x 190.6
     - 95 to 104 %
     - 720
     - +26.6 ps
   * - 24 um
     - 196.1 x 171.2
     - 66 to 75 %
     - 0
     - +49.7 ps

Cause
-----

A facing pair's channel carries 779 nets: 512 rd_out, the 256 wd_in nets
that both RAMs share, six addr_in, two ce_in, two we_in and clk. The global
router took every one of them through the band-side mouth, the shortest way
to their drivers and loads, and even with that mouth's capacity cut it sent
none round by the edge gap. M3 and M5 give about 49 vertical tracks a micron,
so 779 nets need 22.7 um to stay under 70 %.

Fix
---

The channels were widened to 24 um, which leaves room for the few other nets
that pass. The slice got wider and, at the same utilization, shorter. From
the 24 um run (slice at a82ffa8)::

  outline 196.128 x 171.180 um, aspect ratio 1.15
  worst slack max 49.74
  worst mouth use 75 %, M5 over the RAMs 16 %, gaps 28 %, overflow 0 tracks on M2 to M5

Open after this run: the two east mouths stayed above 70 % (73 to 75 %),
which the record on the band-side mouths takes up. Neither run was detail
routed.
