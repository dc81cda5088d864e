Runs
====

Every layout run that decided something, in order. Slack is setup at SS
(WNS, TNS) and hold at SS, from placement estimates with ideal clocks. The
area is that of cells and macros (slices included at the top). Overflow is
from global route after placement. No run has been detail routed yet, so no
run has a DRC count. Commits name the RTL and flow that the run used; runs
marked "+" used the flow changes that their record describes, before they
were committed.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 8 8 8 9 6 9 10

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow (tracks)
     - DRC
     - area (um2)
     - commit
   * - `14 um channels <slice-channel-width.rst>`_
     - slice
     - global route
     - +26.6
     - 0
     - not measured
     - 720
     - none
     - not kept
     - before a82ffa8
   * - `24 um channels <slice-channel-width.rst>`_
     - slice
     - global route
     - +49.7
     - 0
     - not measured
     - 0
     - none
     - 18,090
     - a82ffa8
   * - `first top placement <top-first-placement.rst>`_
     - top
     - global route
     - -385.9
     - -5,479
     - not measured
     - 0
     - none
     - 140,255
     - a82ffa8, scratch constraints
   * - `six-deep queues, 24 um <slice-band-mouths.rst>`_
     - slice
     - global route
     - +41.7
     - 0
     - -5.4
     - 0
     - none
     - 18,758
     - aa4bfae
   * - `hard channel keep-outs <slice-band-mouths.rst>`_
     - slice
     - global route
     - +60.6
     - 0
     - -5.3
     - 0
     - none
     - 18,729
     - aa4bfae +
   * - `waist at 80 %, 18 um <slice-band-mouths.rst>`_
     - slice
     - global route
     - -28.9
     - -28.9
     - not measured
     - 0
     - none
     - 18,762
     - aa4bfae +
   * - `waist closed, 18 um <slice-band-mouths.rst>`_
     - slice
     - global route
     - -50.4
     - -97.6
     - not measured
     - 0
     - none
     - 18,788
     - aa4bfae +
   * - `waist closed, 20 um <slice-band-mouths.rst>`_
     - slice
     - global route
     - +44.2
     - 0
     - not measured
     - 0
     - none
     - 18,800
     - aa4bfae +
   * - `waist closed, 22 um, 10 um gaps <slice-band-mouths.rst>`_
     - slice
     - global route
     - +64.6
     - 0
     - not measured
     - 0
     - none
     - 18,797
     - aa4bfae +
   * - `waist closed, 22 um <slice-band-mouths.rst>`_
     - slice
     - global route
     - +6.4
     - 0
     - -5.3
     - 0
     - none
     - 18,738
     - aa4bfae +
   * - `gated scan, one repair round <top-placement-repair.rst>`_
     - top
     - global route
     - -59.4
     - -59.4
     - -5.3
     - 0
     - none
     - 145,491
     - dfd8cdb +
   * - `two repair rounds <top-placement-repair.rst>`_
     - top
     - global route
     - +7.9
     - 0
     - -0.1
     - 0
     - none
     - 145,548
     - dfd8cdb +
   * - `two repair rounds <top-placement-repair.rst>`_
     - top
     - global route
     - -9.9
     - -17.2
     - +0.1
     - 0
     - none
     - 145,512
     - a712bb2 +
   * - `committed constraints <top-placement-repair.rst>`_
     - top
     - global route
     - -474.9
     - -9,483
     - 0.0
     - 0
     - none
     - 145,430
     - a712bb2 +

The pictures show the placed slice of the last slice run (channels and the
aprons in front of their band-side mouths hatched as keep-outs) and the placed
strip of the last top run.

.. image:: slice-placement.png
.. image:: top-placement.png
