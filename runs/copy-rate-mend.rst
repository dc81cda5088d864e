Copy rate under load: one-lookup beats, pulled ports and the ranked slice order (taken)
=====================================================================================

Release 1.3 missed the specified 99 % copy rate on traffic inside the load
definition. The mend came in two steps on one RTL change, and the top is
laid out once, with the second. Each step has a bench test that failed
before it and passes after it.

- Step one (commit 6931f59): ``+test=rotation_rate`` judged against 99 %.
  On the RTL of release 1.3 (9364f17) its worst port got 0.936 of its
  offered cycles, and drawn disable pattern ``1011 0111 1000 0101`` (seed
  32) 0.962.
- Step two (commits 3d88f68 and 5cb07cf): ``+test=slice_rotation`` in
  ``make bench``
  (a fixed rotation in which every lookup brings each port one copy and one
  slice two copies, at N = 3, 4 and 5) and ``+test=random_rotations`` in
  ``make bench-eco-all`` (fixed rotations drawn at random inside the load
  definition, 60 draws a run). On the RTL of step one (00d1c5c):

.. list-table:: Worst port of each run, RTL of step one
   :header-rows: 1

   * - run
     - N = 3
     - N = 4
     - N = 5
   * - ``slice_rotation``, seeds 51, 52, 53
     - 1.000, 0.908, 1.000
     - 0.996, 0.857, 1.000
     - 0.861, 0.908, 0.995
   * - ``random_rotations``, seeds 61 to 64, draws missed
     - 28 of 240
     - 20 of 240
     - 26 of 240

After step two every one of these runs gives 0.994 or more, and no draw
misses.

Cause
-----

Both steps were traced on the allocator's, intake's and slices' signals.
When every lookup brings each port one copy and asks one slice for two, the
engine runs at one lookup a cycle, the loaded slice must return two copies
in every cycle and every port must take one. Neither has a cycle to spare.
A copy that misses its cycle stays behind, the loaded slice's queues stay
full, and its pop rule stops the receive FIFO and with it intake.

- Step one. Slice 0 refused port 1, whose copies lay in slice 0 alone, in
  about 72 cycles of 1,000, and in about half of them it served instead a
  port that had a copy in another slice. Two-lookup beats brought the slice
  four copies at once, and a queue of four or five stopped its pops.
- Step two. With step one in place, slice 0 of the N = 4 rotation returned
  two copies in 716 cycles of 1,000 and one in 284. In 282 of those only
  one port asked slice 0 while three of its neighbors held copies, because
  each port chose its slice by its own pointer and the urgent rule sent a
  port there only on every other request, at a queue of four. All four
  ports alternated in step, so in every other cycle the slice was asked by
  one port. Intake then ran at 856 lookups in 1,000 cycles. At N = 5 slice
  1 returned two copies in 795 cycles of 1,000.

Change
------

All in the spine; the slice is unchanged.

- Intake issues one lookup a beat while some neighbor queue held four
  copies or more at the last edge (step one).
- A queue is urgent at three copies. A slice with an urgent queue pulls
  every port with two copies or more in one of its queues into an urgent
  pick, unless the port's round-robin request is due. The turns go round
  the ports, one port a cycle, and a turn that passes while the port does
  not ask stays due until its next request (step two; step one alternated
  each port's requests).
- The slice step ranks the ports that picked it: starved (round-robin pick
  refused at the last two requests), then alone (no candidate in another
  slice in this cycle), then refused (last round-robin pick refused), then
  urgent here, then the slice pointer (step two; step one put first the
  ports with no copy held from the last cycle in another slice, or refused).

The pull, turn, refusal, starved and urgent terms come from registers. The
alone flags come from this cycle's counts, beside the requests, and select
last among orders formed from registers (Layout). The fairness bound was
derived again for the port's flags: at most seven requests lie between two
accepted round-robin requests, so B = 294k + 24, 1,200 cycles at N = 4 with
the default map (plan, Port allocation). It replaces step one's 144 k².

Variants
--------

Each variant changes only ``bre_xbar`` (and intake where said) and was run
on a copy of the ECO tree with the bench of step two: ``slice_rotation``
with seeds 51 to 66 at each N, ``random_rotations`` with seeds 61 to 64
(240 draws at each N) and, as a wider probe, seeds 65 to 76 (720 draws at
each N), besides ``loaded_rate``, ``fairness``, ``disable_patterns`` 32 to
34, ``disable``, ``slices_disabled`` and ``random``.

.. list-table::
   :header-rows: 1

   * - variant
     - ``slice_rotation`` runs failed (N = 3, 4, 5)
     - draws missed, seeds 61 to 64
     - draws missed, seeds 65 to 76
     - other failures
   * - step one (00d1c5c)
     - 8, 7, 11
     - 28, 20, 26
     - 55, 78, 83
     - none
   * - urgent at three, and a ranked slice order (starved, first, urgent)
     - 8, 1, 0
     - 7, 4, 6
     - not run
     - ``disable_patterns`` seed 32 at N = 4: 0.940
   * - the above, and slices with a queue of four pull their ports
     - 9, 0, 0
     - 5, 5, 6
     - not run
     - none
   * - the above, and round-robin turns one port a cycle
     - 0, 0, 0
     - 0, 0, 6
     - not run
     - none
   * - the turns alone, without the pull
     - 0, 8, 0
     - 6, 1, 6
     - not run
     - none
   * - pull and turns, with single beats from a queue of three
     - 0, 0, 0
     - 0, 0, 1
     - 2, 2, 4
     - ``workload``: 1,998 lookups per 1,000 cycles
   * - the above, with the alone term from this cycle's counts
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - ``workload`` as above
   * - pull, turns and the alone term, single beats from four
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 4
     - none
   * - the same with the alone term from last cycle's counts
     - 0, 0, 0
     - 0, 0, 6
     - 3, 1, 22
     - none
   * - taken: the above, with refused ranked below alone
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 1
     - none

Single beats from a queue of three gave the most margin, but the interface
promises two lookups a cycle while no queue holds more than two copies, and
``workload`` measures that at 2,000 per 1,000 cycles. A term of neighbors
with a copy left from the last cycle in place of the alone term stays off
the count path, but it misses a port's copy that arrived at the last edge,
so a port whose only other copy is new can win a lane that a port with
nothing else needed. In the taken order a refused port still ranks above
urgent ports but below ports that would idle, and the starved flag keeps
the bound. The taken design keeps a missed turn due (Fairness); under load
every port asks in every cycle, and it gives the same draws as the row
above it.

Fairness
--------

A rank that put urgent ports above refused ones let ports 0 and 1 of the
fairness probe (neighbors 0 and 1 of slice 0 kept loaded) hold slice 0
against port 2: no probe copy left within 400 cycles, seven errors in
``+test=fairness`` at N = 3, 4 and 5. The starved flag above every other
rank passes it, each probe copy leaving within the probe's limit of 64
cycles. With the starved flag stuck at zero the same probe fails at N = 4
(six errors), since port 2 then ranks below the two urgent ports at every
request.

On 3d88f68 the turns moved on every cycle. A port not ready one cycle in
four, with no builder credit in its turn cycles, then made no round-robin
request while another slice pulled it. A new probe holds port 0 not ready
one cycle in four at each of the four phases while a neighbor of port 0 in
another slice is loaded, and sends single copies for neighbor 0. On 3d88f68
no probe copy left within 400 cycles at one phase (six errors); on 5cb07cf,
where a missed turn stays due, each left within 15 cycles.

Layout
------

``make layout-top`` on the main build with the released floorplan and flow,
for each RTL. Synthesis gives 26,293 cells for the
top's own logic at 5cb07cf (26,223 at step one), and estimates the clock met
with 4 ps to spare (12 ps at step one).

.. list-table:: Worst setup slack at SS, ps
   :header-rows: 1

   * - stage
     - step one (6931f59)
     - 3d88f68
     - 5cb07cf
     - 5cb07cf, allocator
   * - placement
     - +87.8
     - +41.8
     - +50.7
     - +50.7
   * - clock tree, after repair
     - -30.2
     - -44.6
     - -29.0
     - -24.3
   * - global route, after repair
     - +13.5
     - +3.5
     - +20.6
     - +41.3
   * - routed ECO stage, extracted
     - +40.0
     - +1.8
     - +34.0
     - +34.0
   * - sign-off (``slack``)
     - +54.2
     - +6.6
     - +23.0
     - not reported

Hold at FF on 5cb07cf is +7.4 ps after the clock tree, +8.7 ps on global
routes, +13.5 ps at the routed ECO stage and +12.6 ps at sign-off. The
worst path runs from a slice's pending count through the port and slice
steps to a grant register. At 3d88f68 the alone flags fed the rank
comparison of every pair of ports. At 5cb07cf the order is formed from
registers and the two alone flags select last; with the comparison after
the flags, the same RTL reached +21.7 ps at the routed ECO stage. Global
routing had no overflow. Both sign-off figures come from partial runs on
the main build (``--only parasitics,slack``); step one's from the clean run
of its RTL (99a4021).

Rates
-----

``make bench`` (15 runs) and ``make bench-eco-all`` (26 runs at N = 4, 25 at
N = 3 and 5) pass at N = 3, 4 and 5. The judged runs' worst windows, worst
port:

.. list-table::
   :header-rows: 1

   * - run
     - release 1.3
     - step one
     - step two
   * - ``rotation_rate`` (N = 4)
     - 0.936
     - 1.000
     - 1.000
   * - ``slice_rotation`` seeds 51 to 53, N = 3, 4, 5
     - not run
     - as above
     - 1.000 in every run
   * - ``random_rotations`` seeds 61 to 64, N = 3, 4, 5
     - not run
     - as above
     - no draw missed, worst 0.994 (N = 5)
   * - ``loaded_rate`` seeds 21 and 22 (N = 4, ECO bench)
     - 0.996, 0.991
     - 1.000, 0.999
     - 1.000, 0.999

Drawn disable patterns that ask one slice for three copies or more in a
lookup lie outside the load definition, and the bench reports them without
judging them. The lowest seen now are 1.000 (N = 3), 0.998 (N = 4) and 0.994
(N = 5), against 0.870, 0.924 and 0.925 at step one.

Mutants
-------

The sign-off's ``mutants`` check of ``bre_top`` (default draw, through ``make
ci`` on 5cb07cf's RTL) caught 29 of 30 and 18 of 20. The two control
survivors are the slice's ``head_write`` mutants of earlier releases. The
new survivor is ``~starved_q[p]`` stuck at 1 in the order of slice 2 and
port 0 (survivor 19): with it a starved port stands before port 0 at slice
2 even when port 0 is starved too. It changes the order only when two
starved ports ask one slice in one cycle, and no bench run makes that
happen, since a refused port outranks unrefused ones and is accepted
before it turns starved. A probe that loaded every neighbor of one slice
in turn, so that three or four ports want its lanes in every cycle, passed
on the mutant as on the design and was not kept. The survivor is open.

The held flags and their ``allocator_held`` checker are gone, and with them
the two survivors of step one in those flags.

Not run, and weaknesses
-----------------------

- The wider probe (seeds 65 to 76 of ``random_rotations``, 720 draws at each
  N) missed one draw at N = 5: seed 71, draw 48, worst port 0.986, a
  rotation that asks slice 1 for two copies in every lookup. It is not in
  the bench lists; the bench runs seeds 61 to 64.
- Whether a rotation misses is settled in its first cycles: a run either
  falls into a steady state below 99 % or stays at 0.99 or above. On the RTL
  of step one 7 of 16 seeds of ``slice_rotation`` failed at N = 4, so the
  three seeds of ``make bench`` catch such a fault about four times in five.
- The interface does not say whether a fixed rotation is counted in the
  order of acceptance or of the lanes; with sets of equal parity on both
  lanes the bench's acceptance order can reorder it locally.
- No bench run measures the fairness bound B; it is derived.
- ``rotation_rate`` names neighbors of N = 4 and runs at N = 4 only.
