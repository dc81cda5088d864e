Slice: the east channels' band-side mouths
==========================================

With 24 um channels the two east channels' band-side mouths stayed at 73 to
75 % of their M3 and M5 tracks at global route, against the review's limit of
70 %. The west mouths were at 66 to 69 %. All runs below are on the slice RTL
with six-deep queues (aa4bfae), judged at global route after placement, with
setup slack at SS from placement estimates.

Diagnosis
---------

We counted the nets whose M3 or M5 guides cross each mouth, by the RAM pin
that they reach and by whether they have a cell inside the channel:

.. list-table::
   :header-rows: 1

   * - mouth (north row)
     - nets
     - rd_out
     - wd_in
     - other
     - nets with a cell in the channel
   * - east
     - 791
     - 512
     - 186
     - 90
     - 115
   * - west
     - 730
     - 510
     - 203
     - 17
     - 25

The east channel held about 175 repair cells (rebuffer, load_slew and
inverters on wd_in and the RAM controls), the west one 20 to 30. wd_in is
shared by the four RAMs of a row and comes from the receive FIFO beside the
east channels. A wd_in net buffered inside the east channel leaves it again
through the same mouth for the west pair, and the FIFO's own wiring crowds the
gcells in front of the east mouths.

Keeping the repair buffers out of the channels was tried first: hard
keep-outs over the channels with their rows cut, and a hard 4 um apron in
front of each band-side mouth. It made the east mouths worse (76 to 78 %).
The buffers then stood just outside the mouth and each RAM of the pair got a
buffered wd_in net of its own, so 307 wd_in nets crossed the east mouth
instead of 186.

The cause that remains is where the nets enter. The RAM's pins lie along its
pin edge from the band side: rd_out at 0 to 12.3 um, wd_in at 19.5 to 31.8 um,
addr_in at 39 um, and we_in, ce_in and clk at 46.5 um, at the edge end. Only
rd_out belongs at the band-side mouth. The router took wd_in and the controls
through it as well, because their drivers stand in the band.

Fix
---

- A waist in each channel, 13 to 19 um from the band side (between the rd_out
  and wd_in pins), is closed to vertical routes on M3 and M5
  (``close_channel_waists``, set before global placement, since the placer
  reads global routes). wd_in and the controls then come in from the edge
  gap, over the RAMs on M5 and along the gap on M2 and M4, and the band-side
  mouth carries rd_out and the band's wiring.
- Channels hold no cells and have no rows (hard keep-outs), and a 4 um hard
  apron in front of each band-side mouth keeps the band's cells back from it.
- With the mouth relieved of 256 wd_in nets the channels could narrow. We
  tried 18, 20 and 22 um, and a 10 um edge gap for the wider route along it.

.. list-table::
   :header-rows: 1

   * - run
     - channel, edge gap
     - outline (um)
     - band-side mouths
     - edge-side mouths
     - gaps (M2, M4)
     - setup slack
   * - before
     - 24, 5
     - 196.13 x 177.66
     - 66 to 75 %
     - 6 to 20 %
     - 14 to 26 %
     - +41.7 ps
   * - hard keep-outs
     - 24, 5
     - 196.13 x 177.66
     - 65 to 78 %
     - 4 to 20 %
     - 6 to 26 %
     - +60.6 ps
   * - waist at 80 %
     - 18, 10
     - 184.03 x 189.00
     - 74 to 81 %
     - 13 to 27 %
     - 7 to 13 %
     - -28.9 ps
   * - waist closed
     - 18, 10
     - 184.03 x 189.00
     - 60 to 72 %
     - 29 to 40 %
     - 13 to 20 %
     - -50.4 ps
   * - waist closed
     - 20, 10
     - 188.35 x 184.68
     - 55 to 72 %
     - 24 to 41 %
     - 16 to 23 %
     - +44.2 ps
   * - waist closed
     - 22, 10
     - 192.24 x 180.90
     - 51 to 70 %
     - 24 to 38 %
     - 16 to 22 %
     - +64.6 ps
   * - waist closed (taken)
     - 22, 5
     - 192.24 x 180.90
     - 48 to 65 %
     - 21 to 39 %
     - 28 to 37 %
     - +6.4 ps

The 18 and 20 um channels kept one mouth at 72 % on M5, from the routes that
go up over the RAMs' edges to the gap, which shares the mouth's gcells. The
wider gap was not needed: the 5 um gap carries the rerouted nets at 28 to
37 %. From the taken run::

  outline 192.240 x 180.900 um, aspect ratio 1.06
  worst slack max 6.43
  worst mouth use 65 %, M5 over the RAMs 33 %, gaps 36 %, overflow 0 tracks on M2 to M5

The slack varies by tens of picoseconds between these runs with the
placement. Its worst path in the taken run runs from the receive FIFO's head
(``u_rx.head_lookup[0]``) through the pop rule to ``ce_in`` of the RAMs,
which are 100 um apart across the slice.

Strip
-----

The narrower slice brings the strip closer to the specification's 4:1:

.. list-table::
   :header-rows: 1

   * - slice
     - strip (um)
     - aspect ratio
   * - 24 um channels
     - 877.4 x 182.0
     - 4.82
   * - 22 um channels with waists
     - 861.9 x 185.2
     - 4.65

Not checked: detailed routing of the waist plan. The router must keep to the
global routes, and the route stage must close the same waists before its
global route.
