Allocator: a second chance for refused ports (trial, not taken)
===============================================================

In the frozen allocator each port picks one neighbor, and each slice accepts
at most two of the ports that picked it. A port refused at its slice idles
for that cycle even where another of its neighbors has a copy pending in a
slice with a free return lane (design review, finding C5, and the
``copy_rate`` row of the pending list). The loss shows where three or more
ports pick one slice in the same cycle: after a change of the target set
under load, and whenever some slices hold more of the offered copies than
others, as with a slice disabled at N = 3.

The trial gives the refused port a second request in the same cycle. It asks
the next slice, counted on from the one it picked, in which it has a
candidate, and takes its pick there from the same per-slice choice that the
port step already forms. A refusal means that three or four ports picked one
slice, so every other slice has at most one request, which takes lane 0, and
lane 1 stays free. A slice with no request can take the two ports refused
when all four picked one slice, the lower port on lane 0. The retry takes a
builder credit and sets the grant and select registers like any grant, but
leaves the port pointer on the refused pick, so the port asks for it again
at once. No port, register or interface changes. The diff is
``copy-rate-second-chance.patch`` (``bre_xbar`` only, 63 lines in and 8
out), on RTL 8f55934. It is not in the frozen RTL.

Bench
-----

``make bench`` (THREADS=4) passes 10 of 10 runs with and without the change.
``make bench-eco-all`` passes 12 of 12 at N = 4 with and without it. At
N = 3 the frozen RTL fails ``+test=disable +seed=6`` on the slice-disabled
rate, and the change passes 12 of 12::

  rate copies with slice 3 disabled: 2718 in 1000 cycles (2.718 a cycle), below the expected 3.00 a cycle
  copies with slice 3 disabled: copies by port 906 604 604 604

The review's runs with the target set drawn every cycle were made in copies
of the bench, so we made one again outside the repository: the ECO copy of
the bench (rtl, tb and model after ``make rtl-eco``) with two edits in
``bre_tb.sv``. The loaded case draws its target set at random every cycle
(``target_sets[range(0, target_sets.size() - 1)]`` instead of one set per
250 cycles), and the slice-disabled rate runs once for each of the four
slices instead of one drawn slice. A checker bound into ``bre_xbar`` for
these runs stops the run if a slice lane is granted twice in a cycle or the
grants differ in number from the ports that took a credit. Each copy ran
``+test=disable`` on seeds 1 to 12 at N = 4 and N = 3. A third copy added 60
random disable patterns (each slice's bits drawn at random, then the
slice-disabled rate) on seed 1 at N = 4, with the watchdog raised to 400,000
cycles. Those patterns are not the same in the two runs, because the
bench's random draws follow the engine's behavior.

.. list-table:: Copy rate, copies a cycle over 1,000 cycles
   :header-rows: 1

   * - case
     - frozen RTL
     - with the second chance
   * - loaded, held sets, ``make bench-eco-all`` ``+seed=6``, N = 4 (offered 4.0)
     - 3.992 (by port 999 997 999 997)
     - 4.000 (1,000 on every port)
   * - loaded, held sets, ``make bench-eco-all N=3`` ``+seed=6``
     - 3.981 (fewest on a port 991)
     - 3.990 (fewest 993)
   * - loaded, set drawn every cycle, copy of the bench, 12 seeds, N = 4
     - 3.932 to 3.985 (fewest 980, seed 9)
     - 3.986 to 4.000 (fewest 995, seed 9)
   * - loaded, set drawn every cycle, 12 seeds, N = 3
     - 3.859 to 3.923 (fewest 962)
     - 3.984 to 3.996 (fewest 993)
   * - one slice disabled, 4 slices x 12 seeds, N = 3 (offered 3.0)
     - 2.700 to 2.718
     - 2.997 to 3.003
   * - one slice disabled, 4 slices x 12 seeds, N = 4 (offered 4.0)
     - 4.000
     - 4.000
   * - 60 random disable patterns, N = 4
     - 18 more than 0.02 below the offered rate, worst 0.386 below
     - none, worst 0.017 below
   * - copy of the bench, ``+test=disable``, 12 seeds at N = 4 and 12 at N = 3
     - 12 and 0 pass, lane checker silent
     - 12 and 12 pass, lane checker silent

At N = 4 the frozen RTL lost at most 20 of a port's 1,000 copies with the
set drawn every cycle, where the review saw 975 of 1,000 on seed 9 with its
own copy. The slice-disabled rate at N = 3 matches the review's 2.70.
With the change a port still lost up to 7 copies in 1,000. We did not trace
those cycles.

Timing at synthesis
-------------------

``make synth-top THREADS=4`` builds the top with the slice as a black box.
Synthesis then starts the slice's outputs at a guessed 0.4 of the period and
moves the guess earlier where it would otherwise set the worst slack. In the
frozen run the guess stands and the count path meets it with 0.05 ps to
spare. With the change the guess was moved 205 ps earlier, which we read as
the count path no longer meeting the guessed arrival. The synthesis slack of
the two runs therefore cannot be compared as it stands. From
``estimate.txt``, frozen::

  Path from u_slice2/req_count[5] to u_spine.u_xbar.grant_out_q[15]$_SDFF_PP0_/D: starts at 352.635, arrives at 832.194, is needed at 832.246, slack 0.052

and with the change::

  Path from u_slice2/req_count[2] to u_spine.u_xbar.credit_q[3][1]$_SDFFE_PP0P_/D: starts at 147.317, arrives at 825.662, is needed at 833.714, slack 8.052

For a like-for-like figure we ran the same synthesis script once more on
both RTLs, outside the make flow, with the placed slice's slow timing view
(from ``make place-top`` in the same clone) added to the libraries, so that
the counts start at the slice's own clock-to-output. The allocator's worst
path came to +9.7 ps on the frozen RTL (``u_slice3/req_count[1]`` to
``slice_pointer_q[2][3]``) and +0.04 ps with the change
(``u_slice3/req_count[4]`` to ``port_pointer_q[0][5]``). Synthesis sizes
toward zero slack, so that difference understates the added logic.

Timing at placement
-------------------

``make place-top PNR_THREADS=4 THREADS=4`` ran on both netlists, on the
slice's placed views that the same command builds from the frozen slice
(worst setup of the placed slice +54.1 ps). The placement script of the
clone had a report of the allocator's endpoints added after its own
reports, so that the allocator's worst path is listed where it is not among
the top's ten worst. Frozen::

  worst slack max 49.37
  allocator path     93.5 ps  u_slice3/req_count[2] -> u_spine.u_xbar.credit_q[0][0]$_SDFFE_PP0P_/D
  allocator path     95.1 ps  u_slice3/req_count[2] -> u_spine.u_xbar.grant_out_q[7]$_SDFF_PP0_/D

With the change::

  worst slack max 72.19
  allocator path     74.9 ps  u_slice0/req_count[2] -> u_spine.u_xbar.has_credit_q[2]$_SDFF_PP0_/D
  allocator path     77.3 ps  u_slice3/req_count[10] -> u_spine.u_xbar.grant_q[28]$_SDFF_PP0_/D

On the worst allocator path the logic between the crossing receiver and the
register grew from 14 cells and 408.9 ps to 16 cells and 427.5 ps. The worst
path now ends at the builder credits, because a retry takes a credit and so
the credit update waits for the refusal. The top's worst path is elsewhere
in both runs (return data into the builders at +49.4 ps frozen, the
broadcast at +72.2 ps with the change), and neither passes through the
allocator.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen RTL
     - with the second chance
   * - ``make bench``, N = 4
     - 10 of 10 pass
     - 10 of 10 pass
   * - ``make bench-eco-all``, N = 4 and N = 3
     - 12 of 12, and 11 of 12
     - 12 of 12, and 12 of 12
   * - loaded case, ``+test=disable +seed=6``
     - 3.992 a cycle
     - 4.000 a cycle
   * - allocator slack at synthesis, ``make synth-top``
     - +0.05 ps from the guessed count arrival
     - guess moved 205 ps earlier, +8.1 ps from there
   * - allocator slack at synthesis, slice's placed timing view
     - +9.7 ps
     - +0.04 ps
   * - allocator slack at placement, SS
     - +93.5 ps
     - +74.9 ps (18.6 ps less)
   * - top's cells at synthesis
     - 24,973
     - 25,413 (440 more)
   * - top's area at placement, slices included
     - 145,607 um2
     - 145,686 um2

Not run
-------

- The clock tree, the route and sign-off of the top with the change, so
  the allocator's routed slack at SS is not known. The review put what
  the spine has in hand at about 20 ps, against the 18.6 ps lost here at
  placement.
- Equivalence, mutants, coverage and flat timing.
- ``make prove-granted-term`` fails with the change (a counterexample at
  step 5). The proof holds that the granted term of the free masks is
  redundant because a grant moves the port pointer past its neighbor. A
  retry does not, so the term now keeps a retried neighbor with a count of
  one from a second grant. The proof and its record would have to go, and
  the mutant that it covers would have to be killed by the bench. The bad
  cases ``granted_term_bad.patch`` and ``invariant_allocator_lanes.patch``
  no longer apply to the changed ``bre_xbar`` and would need rebasing.
- The review's behavioral model of disable patterns. The RTL runs of random
  patterns above stand in for it.

Result
------

The second chance closes C5 in every case tried. A port is no longer idled
by a refusal while another of its slices has a candidate, N = 3 with a slice
disabled sends the offered 3.0 copies a cycle, and no random disable pattern
falls more than 0.02 below its offered rate. It costs 18.6 ps on the
allocator at placement and 440 cells, and under the make flow's synthesis
the count path no longer meets the slice's guessed arrival, which the frozen
allocator meets.
The result argues for taking it in a later release, once a routed run of the
top shows the allocator's paths still meeting setup at SS, with the granted
term's proof and the two bad cases reworked. Taking the credit update off
the refusal, which now sets the allocator's worst path, is the first place
to look for the time.
