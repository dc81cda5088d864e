# Bayard-BRE

Bayard-BRE is a BIER replication engine for one half of a core router's ingress
pipelines. It looks up each packet descriptor's 256-bit bitstring against the
forwarding-bit masks of its 16 neighbors (RFC 8279) and sends one copy to each
neighbor that the bitstring reaches. It takes two lookups a cycle and sends up
to four copies a cycle at 1.125 GHz in ASAP7.

The design has two levels: the replication slice `bre_slice`, hardened and
placed four times, and the top `bre_top`, which holds the spine (intake,
broadcast, port allocator, crossbar, copy builders and the APB registers) and
the four slices. Each slice holds four neighbors and their eight 64x256 mask
RAMs. A late change, a per-neighbor disable bit, is taken as an ECO on the
frozen slice ([ECO plan](doc/eco.rst)).

![Routed top level with the slices as blocks, cells above and wires below](runs/top-routed-load-picks.png)

## Targets and results

Each figure names the run that made it. Figures on the RAMs rest on their
typical-only view and are estimates. The slice layout is run H6b of
[runs/slice-closure.rst](runs/slice-closure.rst) (RTL 4716ac3, layout flow
of commit c6c5d2d), frozen since release 1.0. The top was implemented again
with the allocator's load picks and overdue neighbors (RTL 56181f9, flow
90c616c, [runs/copy-rate-load-picks.rst](runs/copy-rate-load-picks.rst)).
Rows that name release 1.5 come from its clean `make signoff` of commit
90c616c ([runs/release-1.5.rst](runs/release-1.5.rst)), and rows that name
56181f9 from the benches and probes of that RTL.

| target | limit | result | run |
| --- | --- | --- | --- |
| lookups per 1,000 cycles | at least 2,000 | 2,000 | `workload` of `make bench`, RTL 56181f9 |
| copies per 1,000 cycles | at least 4,000 | 4,000, and with a neighbor disabled each port's share of what the traffic offers (3,750 when every lookup hits every enabled neighbor, 4,000 with every port loaded); 4,000 in every 1,000-cycle window of `four_copies` (every port loaded with copies in two slices or more) on seeds 1 to 200 at N = 3, 4 and 5 | sign-off bench (release 1.5), the ECO bench's `disable` and `four_copies` runs and a probe of seeds 1 to 200, RTL 56181f9 ([review C4, C5, S5](doc/design_review.rst)) |
| copy rate under load | each port 99 % of its offered cycles, the engine 99 % of its offered copies, in every 1,000-cycle window | every judged rate run passes at N = 3, 4 and 5: `slice_rotation`, `step_rotation` and `exact_rotation` (rotations in exact order, on a shifted map at N = 3 and 4), `rotation_rate` (N = 4), loaded, slice-disabled and drawn disable patterns, and the drawn rotations of `make bench-eco-all`; a wider probe misses no draw of 1,440 drawn, 1,440 drawn in exact order and 1,440 doubled at each N (worst port 0.992), and `exact_rotation` passes on seeds 1 to 200 at each N | rate windows of `make bench` and `make bench-eco-all` at RTL 56181f9, probe of the same RTL ([record](runs/copy-rate-load-picks.rst)) |
| first-copy latency | at most 12 cycles | 8 | sign-off bench |
| bench at N = 3, 4, 5 | every run passes | 12 of 12 at each N; `make bench-eco-all` 51 of 51 at N = 3 and 5, 52 of 52 at N = 4 | `make bench`, `make bench-eco-all`, RTL 56181f9 |
| mutants | 26 of 30, 14 of 20 | slice 28 of 30 (one more proved equivalent) and 19 of 20, ECO'd slice the same; top 28 of 30 and 17 of 20, ECO'd top 28 of 30 and 18 of 20 (four allocator and slice survivors, Open) | sign-off `mutants`, default draw, release 1.5 ([slice survivors](runs/mutant-slice-survivors.rst), [record](runs/release-1.5.rst)) |
| coverage | 90% of lines and branches | slice and ECO'd slice 100% and 100%, top and ECO'd top 100% and 99.5% | sign-off `coverage`, release 1.5 |
| cells, all levels | about 118,000 | 145,465 at synthesis (slice 29,553, top 27,253) | [plan, Size](doc/plan.rst), RTL 56181f9 |
| die area | slice at most 34,900 um2, top at most 160,200 um2 | slice 34,880, top 160,105 | frozen outlines |
| strip aspect ratio | about 4:1 | 4.64:1 (861.9 x 185.8 um) | top floorplan (a 4:1 column floorplan failed global route, [record](runs/slice-strip-aspect.rst)) |
| scan chains | four a slice, under 2,500 flops | 4 x 2,490 (after the disable ECO 2,490 to 2,496) | `make check-scan-slice`, `make eco-disable-scan-slice` |
| hold cells on scan hops | a few hundred at most | 179 (34 on functional paths) | routed ECO stage of run H6b |
| RAM clock arrival | the plan's window | 14 of 16 pins inside, with the even RAMs of neighbors 0 and 1 at -72.2 and -72.1 ps against -70.0 ps at SS (a miss) | `make check-ram-clock` on run H6b, release 1.5 |
| SLVT share | at most 32% of cells at each level | every netlist within 32% | `make check-slvt`, release 1.5 |
| setup slack at SS, sign-off | at least 0 | slice +10.0 ps, top +9.6 ps, ECO'd slice +7.9 ps, ECO'd top +8.7 ps | whole sign-off runs of release 1.5 ([record](runs/release-1.5.rst)) |
| hold slack at FF, sign-off | at least 0 | slice +1.7 ps, top +11.1 ps, ECO'd slice +1.1 ps, ECO'd top +11.1 ps | the same runs |
| detailed-route violations | none | 0 at every level and ECO configuration, with no dirty-route flag | the same runs |
| LVS | clean | clean at every level and ECO configuration | the same runs |
| DRC | clean | clean at every level and ECO configuration (no marker beyond the rules that stock blocks break) | the same runs |
| static IR drop | slice 1%, top 2% | slice 0.40% (2.8 mV), top 1.00% (7.0 mV), the same with the ECO'd slice, fed over every M9 pin shape | the same runs |
| disable ECO's cells added, cells moved and nets rerouted | at most 150, 0, 600 | 134, 0, 233 | sign-off of `bre_slice-eco`, release 1.3 (the ECO is unchanged since) |
| flat timing across both levels | setup and hold at least 0, interface clocks in the plan's window | frozen design setup +10.8 ps at SS and hold +1.7 ps at FF, ECO'd design +5.9 ps and +1.1 ps, each with 9 of 40 interface corners outside the window (a miss) | `make check-flat-timing` and `make checks-eco`, release 1.5 |

## Releases

The last release, 1.5, is commit 90c616c
([runs/release-1.5.rst](runs/release-1.5.rst)): one `make
signoff SIGNOFF_FLAGS=--record` from a clean checkout with an empty
`build/` and `HOME`, then `make handoff` (all 24 views). All four
configurations give SIGNOFF PASS. The project's own checks miss on the RAM
clock window and on the flat timing window of the interface registers, as
`signoff/pending` lists. Its top carries the allocator's load picks and
overdue neighbors ([design review, S5](doc/design_review.rst)). The name 1.4
went to a clean run of f6d5249 that stopped when the machine that ran it was
replaced, and the top of ad09951 was never signed off. Releases 1.0 to 1.3
are recorded in [runs/release-1.0.rst](runs/release-1.0.rst),
[runs/release-1.1.rst](runs/release-1.1.rst),
[runs/release-1.2.rst](runs/release-1.2.rst) and
[runs/release-1.3.rst](runs/release-1.3.rst). `runs/signoff.csv` and the
[integration notes](doc/integration.rst) hold release 1.5's figures.

## Closed

- The specification, the reference model, the RTL at full size (N = 4) and
  the testbench with ten runs and its checkers. A surviving slice mutant is
  proved equivalent (`make prove-return-valid`).
- Slice closure. Run H6b routes with no violation and meets setup and hold
  at sign-off ([runs/slice-closure.rst](runs/slice-closure.rst)).
- Top closure, with repeaters across the inner slices, scan and slew repair
  and M6 straps over the slices ([runs/top-closure.rst](runs/top-closure.rst)).
- The neighbor disable as an ECO on the routed slice, equivalent to the
  patched RTL ([runs/slice-eco.rst](runs/slice-eco.rst)), and review C4 on
  the ECO bench's rate check.
- Hand-off views, pin order tables and integration notes.
- The disable ECO within its targets: the stage holds every net that it
  does not touch as special wires while it routes, so 233 nets get new wires
  against at most 600 ([runs/slice-eco.rst](runs/slice-eco.rst)). The held
  clock trunks keep their rule's spacing and the leaf copies stand beside
  the buffer they copy, so the ECO'd slice's registers are clocked within
  0.6 ps of the frozen slice's mean at SS and FF (`make check-eco-clock`,
  7.6 ps late in release 1.1).
- The release build without a dirty-route flag. The route stage accepts the
  band's residual overflow up to the bound that the plan derives (9 tracks
  on M2 to M5, [plan, Routing](doc/plan.rst)) and stops above it, and every
  routed stage stops on a marker of the router's rule check or a connection
  fault in extraction.
- Three recorded attempts on each closure miss that is still open (RAM clock
  arrival, flat timing window and strip aspect).
- The allocator's second chance in the RTL, with the allocator invariants
  restated for a retry ([runs/second-chance-rtl.rst](runs/second-chance-rtl.rst)),
  and the top implemented again with it; release 1.2 signs off `bre_top`
  with it.
- The copy rate under load ([design review, S2](doc/design_review.rst)):
  intake issues one lookup a beat while a neighbor queue holds four copies,
  slices with an urgent queue pull their ports, the ports take round-robin
  turns one a cycle, and the slice step ranks starved, alone, refused and
  urgent ports ([runs/copy-rate-mend.rst](runs/copy-rate-mend.rst)).
  `+test=rotation_rate` (0.936 on release 1.3's RTL), `+test=slice_rotation`
  (down to 0.857 on the first step's RTL) and `+test=random_rotations` (20
  to 28 of 240 draws missed on the first step's RTL) meet 99 % at N = 3, 4
  and 5, every draw included, and so does every drawn disable pattern
  inside the load definition. The change was reviewed in two rounds (R1 to
  R6 and Q1 to Q7 in the design review), and Q1, a port pulled for ever
  while it misses its turns, has a fairness probe that failed before the
  fix. The pulled ports and the turns have since given way to the
  load picks and overdue neighbors of S5 (below), reviewed in the same way
  (L1).
- Releases 1.0 to 1.3 and 1.5, each from one clean `make signoff`.
- Reset pulses that one edge samples, in both domains, and the order of a
  command's result and done across the clock crossing
  ([design review, S1 and S3](doc/design_review.rst)), each with a test that
  failed before the fix (`+test=reset_pulse`, `make check-drop-order`).
- The interface's fairness bound (B = 336k + 234 cycles, 1,578 at N = 4),
  derived in the [plan, Port allocation](doc/plan.rst).
- Rotations offered in exactly their order and four copies a cycle with
  every port loaded ([design review, S4 and S5](doc/design_review.rst)). A
  load pick starts at a queue one copy short of full, else in the slice
  that held the most copies, and a neighbor pending eight cycles without a
  grant sends its port to a round-robin pick, in place of fixed turns (RTL
  56181f9, [runs/copy-rate-load-picks.rst](runs/copy-rate-load-picks.rst)).
  `+test=four_copies` and `+test=exact_rotation` in `make bench-eco-all`
  failed on 112 and 109 of 200 seeds at N = 5 on the allocator of ad09951
  (3,994 copies in a window and 0.981 at worst), and `+test=step_rotation`
  on every seed at N = 4 and 5 on that of 5cb07cf; all pass at N = 3, 4
  and 5, as do the drawn runs in exact order and doubled. The top was laid
  out again and signed off in release 1.5 (top flow 90c616c).
- The ECO'd design's reset run judged in its sign-off bench, and coverage
  and mutants of both levels in CI.
- A slice that the traffic hits alone returns two copies a cycle to three
  or four ports as well as to two ([interface, Throughput and
  latency](doc/interface.rst)). `+test=slice_share`, chained behind the
  fairness test in both sign-off benches, fails on a slice pointer that
  moves on the inverse condition, a fault that every earlier bench run
  passed (`make check-slice-share-bad`,
  [runs/mutant-slice-pointer.rst](runs/mutant-slice-pointer.rst)).

## Open

An item that stands in `signoff/pending` names its row in parentheses.

- Flat timing has 9 of its 40 interface corners outside the plan's window
  on both the frozen and the ECO'd design in release 1.5 (`flat_timing`; 5
  and 9 in release 1.3). Setup and hold of the flat design pass. The top's
  routed ECO stage puts delay cells in front of the slices' clock pins,
  chosen for release 1.2's top (attempt 4 of
  [runs/top-flat-window.rst](runs/top-flat-window.rst)), with `u_slice3`
  down to one cell for setup. The corners left are the broadcast capture of
  every slice and `u_slice3`'s count, credit and return lanes.
- Two RAM clock pins of run H6b lie 2.1 and 2.2 ps outside the plan's
  window at SS (`ram_clock`), after runs C, D and F of
  [runs/slice-closure.rst](runs/slice-closure.rst). Setup and hold on every
  RAM path pass at sign-off.
- The strip is 4.64 to 1 against about 4 to 1 (`strip_aspect`), after three
  attempts at a narrower slice.
- The fixed rotation of `+test=step_rotation` at N = 3 passes on the
  allocator of 5cb07cf as well, so the test shows the fault at N = 4 and 5
  only.
- Drawn disable patterns whose turns ask one slice for three copies or more
  in a lookup lie outside the copy rate's load definition. The ECO bench
  reports them without judging them; the lowest seen are 1.000 (N = 3),
  0.998 (N = 4) and 0.994 (N = 5) of a port's offered cycles.
- The interface does not say whether a fixed rotation is counted in the
  order of acceptance or of the lanes. `slice_rotation` and
  `random_rotations` top both lanes up and can reorder a rotation locally;
  `step_rotation` and `step_rotations` offer it in exactly its order.
- Review A3 (a refused neighbor waiting behind a slow port's retries) is
  open in the [design review](doc/design_review.rst).
- The fairness bound B = 336k + 234 is derived in the plan and no bench run
  measures it. The rotation of `+test=rotation_rate` names neighbors of
  N = 4, so `make bench-eco-all` leaves it out at N = 3 and 5.
- Two surviving top mutants of the allocator in release 1.5 besides the
  one below: `load_start_next[61]` inverted changes only where port 3's load
  pick starts when the map gives it neighbor 13, which the sign-off bench's
  runs do not, and `count_many[14]` stuck at 1 in the queued term is caught
  by `+test=four_copies` in `make bench-eco-all` (6 of 6 seeds at N = 4),
  which the sign-off bench does not hold. No sign-off bench run was added
  for them in this change.
- One surviving top mutant of the release 1.4 run's top, also in release 1.5, `~starved_q[p]` stuck at 1 in the slice order
  of slice 2 and port 0, changes the order only when two starved ports ask
  one slice in one cycle. No bench run makes that happen, since a refused
  port outranks unrefused ones and is accepted before it turns starved, and
  a probe that loads every neighbor of one slice did not kill it either. No
  better test was found in this change.
- The `workload` test with seed 21 at N = 4, which no bench list runs,
  takes 1,996 lookups in 1,000 cycles against 2,000, on the allocators of
  ad09951 and 56181f9 alike. The lists run it with its default seed.
- Only the three-port cases of `+test=slice_share` fail on the slice
  pointer fault, the best of them 22 copies under the floor of its
  1,000-cycle window. The four-port and two-copy cases have no bad case of
  their own.
- Two surviving slice mutants, in both slice configurations, change only
  the timing of a RAM write. The sign-off bench cannot see them. The write-wait checker of `make bench`
  catches both, and no formal proof was reached
  ([runs/mutant-slice-survivors.rst](runs/mutant-slice-survivors.rst)).

## Building and testing

The sign-off command `signoff` is a tool that the project needs and does not
contain, and only its SIGNOFF PASS signs a level off. The design tools, their
versions and the step that each runs are listed in
[tools/README.rst](tools/README.rst). Verilator, OpenROAD, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`, by default
`/opt/orfs/flow`) are needed as well. `build/` is created on first use.

| command | what it does |
| --- | --- |
| `make ci` | The test command, which CI calls through `.ci/run`. It runs the testbench, coverage and mutants through the sign-off command at both levels, the drop-order bench (`make check-drop-order`), the slice flow through global placement with its checks, equivalence of the placed slice with its RTL, early sign-off of both levels and the floorplan check. |
| `make signoff` | Every level from a clean checkout to GDS, then the disable ECO on the routed slice, the sign-off command on each level and ECO configuration, and the project's own checks. `ALLOW_DIRTY_ROUTE=1` takes a new floorplan through a first pass, past overflow, router markers and connection faults. |
| `make handoff` | The hand-off views of both levels (GDS, LEF, Liberty and SPEF at each corner, netlists, SDC for each mode) in `build/handoff`. |
| `make bench`, `make bench-eco` | The testbench runs of the frozen RTL with the project's checkers bound, and of the patched ECO copy. `N=3` or `N=5` sizes the package. |
| `make bench-eco-all` | The ECO bench's runs and the extra rate runs of `eco/bench_runs.txt`, each judged against the specification's 99 %. Drawn disable patterns outside the load definition are reported and not judged. |
| `make check-drop-order` | The bench with the command result's wire into the APB block delayed by the constraints' bound plus a clock skew; every command that a core reset dropped must read `DROPPED`. `make check-drop-order-bad` sees it fail on the old answer logic. |
| `make own-checks`, `make check-flat-timing` | The project's own checks (scan shift, four-state reset, SLVT share, utilization, RAM clock arrival), and flat timing across both levels with the interface clocks. |

`make lint`, `make synth-slice`, `make place-slice`, `make pictures` and
`make pin-order` run single steps, and the top has its own synthesis and
placement targets (`make synth-top`, `make place-top`).

## Documents

- [Interface](doc/interface.rst): ports, formats, registers, ordering, resets and the neighbor disable.
- [Plan](doc/plan.rst): pipeline, loops and buffer depths, floorplan, clocks and their windows, power grid, budgets and size.
- [ECO plan](doc/eco.rst): the neighbor disable taken on the frozen slice.
- [Integration notes](doc/integration.rst): outline, pins, budgets, clocks, supplies, scan, resets and the hand-off views.
- [Design review](doc/design_review.rst): faults found in the plan, in closure and in the ECO's plan, their fixes and the tests that cover them.
- [Runs](runs/README.rst): the table of runs and a record of each run that decided something.
- [Tools](tools/README.rst): the tools that run each step, and their versions.
