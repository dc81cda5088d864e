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

![Routed top level with the slices as blocks, cells above and wires below](runs/top-routed-run-h6b.png)

**Release 1.0 is commit 8f55934**: the frozen levels, the disable ECO, the
hand-off views and the integration notes. One `make signoff` from a clean
checkout of it ([record](runs/release-1.0.rst), `--record`) gave
**SIGNOFF PASS for `bre_slice` and `bre_top`**. The design is not signed off
as a whole: both ECO configurations say SIGNOFF FAIL. `bre_slice-eco` fails
on a pending row that no longer names a miss (its clock slew now passes) and
counts 628 rerouted nets against 600, and `bre_top-eco` fails on the minimum
period at the slices' clock pins (-31.2 ps), which the ECO'd slice's timing
view asks after one new flop stretched a clock leaf. The misses under Open
stand. Commits after the release drop the stale row and give each new flop
a leaf buffer of its own, which brings the top's check of the slices' clock
pins and the ECO'd design's flat setup back above zero; they were judged by
sign-off runs on the main build, not by a clean `make signoff` (Status).

## Targets and results

Figures come from the runs named, on the commit given. Figures on the RAMs
rest on their typical-only view and are estimates. Run H6b is the slice
layout recorded in [runs/slice-closure.rst](runs/slice-closure.rst): RTL
4716ac3 (stage pointer copies), layout flow of commit c6c5d2d (east mouth
corners kept free of cells, the detailed route run to its end with its
markers mended, and a setup repair on extracted wires in the routed ECO
stage). The top's back end ran again on its views with the routed ECO stage
of commit 14d2d22 ([runs/top-closure.rst](runs/top-closure.rst)). Sign-off
figures come from the whole runs of the Status table.

| target | limit | result | run |
| --- | --- | --- | --- |
| lookups per 1,000 cycles | at least 2,000 | 2,000 | sign-off bench, RTL 4716ac3 |
| copies per 1,000 cycles | at least 4,000 | 4,000; with a neighbor disabled, each port's share of what the traffic offers (3,750 when every lookup hits every enabled neighbor), and 3,992 with every port loaded | sign-off bench; ECO bench `disable` ([review C4, C5](doc/design_review.rst)) |
| first-copy latency | at most 12 cycles | 8 | sign-off bench |
| bench at N = 3, 4, 5 | every run passes | 10 of 10 at N = 4 on RTL 4716ac3; N = 3 and 5 last run on RTL 51a0d55 | `make bench`, `N=3`, `N=5` |
| mutants | 26 of 30, 14 of 20 | slice 28 of 30 (one more proved equivalent), 19 of 20; top 30 of 30, 18 of 20 | sign-off `mutants`, default draw ([slice survivors](runs/mutant-slice-survivors.rst), [top survivors](runs/mutant-write-wait.rst)) |
| coverage | 90% of lines and branches | slice 100% and 100%, top 100% and 99.4% | sign-off `coverage` |
| cells, all levels | about 118,000 | 143,185 at synthesis (slice 29,553, top 24,973) | [plan, Size](doc/plan.rst), RTL 4716ac3 |
| die area | slice at most 34,900 um2, top at most 160,200 um2 | slice 34,880, top 160,105 | frozen outlines |
| strip aspect ratio | about 4:1 | 4.64:1 (861.9 x 185.8 um) | top floorplan; a 4:1 column floorplan failed global route ([record](runs/slice-strip-aspect.rst)) |
| scan chains | four a slice, under 2,500 flops | 4 x 2,490 (after the disable ECO 2,490 to 2,496) | `make check-scan-slice`, `make eco-disable-scan-slice` |
| hold cells on scan hops | a few hundred at most | 179 (34 on functional paths) | routed ECO stage of run H6b |
| RAM clock arrival | the plan's window | 14 of 16 pins inside; the even RAMs of neighbors 0 and 1 at -72.2 and -72.1 ps against -70.0 ps at SS (a miss) | `make check-ram-clock` on run H6b |
| SLVT share | at most 32% of cells at each level | slice 31.3% routed (6.8% placed), top 9.5% routed | `make check-slvt` |
| setup slack at SS, sign-off | at least 0 | slice +10.0 ps; top +31.4 ps, minimum period at the slices' clock pins +7.1 ps; with the ECO, slice +0.4 ps, top +30.9 ps but minimum period -31.2 ps (a miss) | whole sign-off runs of release 1.0 (Status) |
| hold slack at FF, sign-off | at least 0 | slice +1.7 ps, top +12.5 ps; with the ECO, slice +1.4 ps, top +12.5 ps | the same runs |
| detailed-route violations | none | slice 0, top 0 | the same runs |
| LVS | clean | slice and top clean | the same runs |
| DRC | clean | slice and top clean (no marker beyond the rules that stock blocks break) | the same runs |
| static IR drop | slice 1%, top 2% | slice 0.40% (2.8 mV), top 1.00% (7.0 mV), fed over every M9 pin shape | the same runs |
| disable ECO: cells added, moved, nets rerouted | at most 150, 0, 600 | 128, 0, 628 (a miss) | sign-off of `bre_slice-eco`, release 1.0 |
| flat timing across both levels | setup and hold at least 0; interface clocks in the plan's window | frozen design: setup +10.8 ps at SS, hold +1.7 ps at FF; ECO'd design: setup -15.5 ps (a miss), hold +1.4 ps; 6 of 40 interface corners outside the window in both (a miss) | `make check-flat-timing` and `make checks-eco`, release 1.0 |

## Documents

- [Interface](doc/interface.rst): ports, formats, registers, ordering, resets and the neighbor disable.
- [Plan](doc/plan.rst): pipeline, loops and buffer depths, floorplan, clocks and their windows, power grid, budgets and size.
- [ECO plan](doc/eco.rst): the neighbor disable taken on the frozen slice.
- [Integration notes](doc/integration.rst): outline, pins, budgets, clocks, supplies, scan, resets and the hand-off views.
- [Design review](doc/design_review.rst): faults found in the plan, in closure and in the ECO's plan, their fixes and the tests that cover them.
- [Runs](runs/README.rst): the table of runs and a record of each run that decided something.
- [Tools](tools/README.rst): the tools that run each step, and their versions.

## Building and testing

The project needs the sign-off command `signoff` (only its SIGNOFF PASS signs
a level off), the design tools listed in [tools/README.rst](tools/README.rst),
Verilator, OpenROAD, KLayout and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`, by default `/opt/orfs/flow`). `build/` is created on first use.

| command | what it does |
| --- | --- |
| `make ci` | the test command: testbench, coverage and mutants through the sign-off command at both levels, the slice flow through global placement with its checks, equivalence of the placed slice with its RTL, early sign-off of both levels and the floorplan check; its last line counts the steps that passed and failed |
| `make signoff` | every level from a clean checkout to GDS, then the disable ECO on the routed slice, the sign-off command on each level and ECO configuration, and the project's own checks; `ALLOW_DIRTY_ROUTE=1` takes a first pass through a layout that does not route clean |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty at each corner, netlists, SPEF at each corner, SDC for each mode) into `build/handoff` |
| `make bench`, `make bench-eco` | the testbench runs of the frozen RTL, with the project's checkers bound, and of the patched ECO copy |
| `make lint` | lint of both levels |
| `make synth-slice`, `make synth-top` | synthesis, with cell counts in `build/<level>/synth/cells.txt` |
| `make place-slice`, `make place-top` | floorplan, power grid, scan and placement |
| `make own-checks`, `make check-flat-timing` | the project's own checks (scan shift, four-state reset, SLVT share, utilization, RAM clock arrival) and flat timing across both levels with the interface clocks |
| `make pictures`, `make pin-order` | layout pictures and congestion map, and the generated pin tables in `doc/` |

`.ci/run` installs what CI needs and runs `make ci`.

## Status

One `make signoff` from a clean checkout of release 1.0, commit 8f55934
(empty `build/`, `ALLOW_DIRTY_ROUTE=1`, `--record`, [record](runs/release-1.0.rst)):

| configuration | verdict | passed | failing or open checks |
| --- | --- | --- | --- |
| `bre_slice` | SIGNOFF PASS | 27 | none; setup +10.0 ps at SS, hold +1.7 ps at FF |
| `bre_top` | SIGNOFF PASS | 28 | none; setup +31.4 ps at SS, hold +12.5 ps at FF |
| `bre_slice-eco` | SIGNOFF FAIL | 26 | clocks: the pending row `bre_slice-eco:clocks` names no miss any more (clock slew 42.9 ps against 60 ps); goals (open): 628 nets rerouted against at most 600, 128 cells added, none moved; setup +0.4 ps, hold +1.4 ps, routing, LVS and DRC clean |
| `bre_top-eco` | SIGNOFF FAIL | 25 | slack: minimum period at the slices' clock pins -31.2 ps at SS (the ECO'd slice's view asks 919.2 ps); frozen and goals open on two `tool:` rows, since removed with the top's `[frozen]` table because the ECO changes nothing of the top's layout; levels (the ECO'd slice's run says FAIL); setup +30.9 ps, hold +12.5 ps |

The same run ended `signoff: 5 passed, 5 failed` (failed steps:
signoff-slice-eco, signoff-top-eco, own-checks, check-flat-timing,
checks-eco). The project's own checks in it:

| check | result |
| --- | --- |
| `make own-checks` | 5 of 6 pass: scan shift of both levels, four-state reset, SLVT share, utilization; the RAM clock arrival misses the plan's window on 2 of 16 pins by 2.2 ps at most |
| `make check-flat-timing` | setup +10.8 ps at SS and hold +1.7 ps at FF pass; 6 of 40 interface corners lie outside the port-register window (a miss) |
| `make checks-eco` | the ECO'd routed netlist is equivalent to the patched RTL, its four chains shift, the top's layout under the ECO equals its frozen start (a check since removed, for the same reason) and the four-state reset passes; flat timing of the ECO'd design misses setup by 15.5 ps at SS (hold +1.4 ps), and 6 of 40 interface corners lie outside the window |

Run on the main build of the same databases, outside that run: `make
handoff` rebuilt all 24 views, and `.ci/run` passed 7 of 7 steps with an
empty `HOME`.

After the release, the disable stage of commit 9e307dd (each new flop on
a copy of its nearest leaf buffer) on the main build, with the
configuration of commit c769f68 for the frozen check:

| run | result |
| --- | --- |
| `bre_slice-eco`, whole run (configuration before c769f68) | SIGNOFF FAIL, 28 passed: frozen failed only on the twelve leaf copies, which c769f68 lists as exceptions with their reason; goals (open): 657 nets rerouted against 600, 139 cells added, none moved; setup +9.0 ps, hold +0.7 ps, clock slew 50.2 ps |
| `bre_slice-eco --only frozen,goals` (c769f68) | frozen passes; nets_rerouted 657 stays open |
| `bre_top-eco --only slack` | passes: setup +30.6 ps, hold +12.5 ps, minimum period at the slices' clock pins +4.1 ps |
| `make check-flat-timing` on those runs | setup +8.3 ps and hold +0.8 ps pass; 9 of 40 interface corners outside the window (a miss) |
| `make eco-disable-eq-slice`, `make eco-disable-scan-slice` | the routed netlist is equivalent to the patched RTL; the four chains shift |

Closed:

- Specification, reference model, RTL at full size (N = 4), testbench with
  ten runs, testbench checkers for the invariants and the write wait, and
  proofs that the surviving crossbar mutant and the slice's surviving return
  lane mutant are equivalent (`make prove-granted-term`, `make
  prove-return-valid`).
- Slice closure (issue classes 1 to 4 of the closure plan): the write data
  timed over two cycles behind a one-cycle write wait, scan chains reordered
  by clock leaf after the tree, RAM clock drivers in pockets of the edge
  gaps, the grant's pop loads at the input buffers, six copies of the stage
  pointer (review C6), cells kept out of the east channel's band-side mouth
  corners, the detailed route run to its end with its markers mended, and a
  setup repair on extracted wires in the routed ECO stage. The slice routes
  with no violation and meets setup and hold at sign-off.
- The top: repeaters across the inner slices, scan port buffers, the
  scan_en tree, M6 straps over the slices (static IR 2.17% to 1.00%), slew
  repair with scan_en free and the held crossing wires routed again.
- Review C4: the ECO bench's rate check expected more than its traffic
  offers; it now expects each port's share, and a new case keeps every port
  loaded.
- The neighbor disable as an ECO: specification, review (E1 to E11), patch
  in `eco/` (rebased on the stage pointer copies), model and bench runs, a
  scripted stage on the routed slice (143 cells added, none moved, 237 nets
  routed again, 0 router markers), equivalent to the patched RTL.
- Hand-off views, pin order tables and integration notes.
- Release 1.0 (8f55934): one `make signoff` from a clean checkout of it,
  compared with this README ([record](runs/release-1.0.rst)).
- Three recorded attempts on each remaining closure miss: the RAM clock
  arrival, the flat timing window, the strip aspect and the global route
  overflow (Open).

Open:

- The disable ECO's count of rerouted nets: 628 against at most 600 at
  sign-off of release 1.0, 657 with the stage after it
  (`bre_slice-eco:goals`). The stage routes the
  untouched nets first, keeps new cells off free sites under frozen Metal2,
  and puts back every frozen wire that the router's rule check finds clear;
  the nets left routed anew gather in the band, where routing is full.
- The ECO'd slice's timing in release 1.0: a new flop put on a frozen leaf
  42 um away stretched the leaf's wire and clocked its registers late.
  Setup came to +0.4 ps at the slice's sign-off, -15.5 ps in flat timing,
  and the slice's view asked 919.2 ps of the top's clock (`bre_top-eco`
  slack, -31.2 ps). After the release the stage gives each new flop a copy
  of the leaf buffer nearest it and splices it into its chain where the
  flop that drives the scan input has setup in hand
  ([runs/slice-eco.rst](runs/slice-eco.rst)). That is judged by the runs
  above, not by a clean `make signoff`; the window of the interface clocks
  grew from 6 to 9 of 40 corners outside with it.
- The RAM clock arrival: two RAM clock pins 2.1 and 2.2 ps outside the plan's
  window at SS (`ram_clock` in `signoff/pending`), after three recorded
  attempts (runs C, D and F of [runs/slice-closure.rst](runs/slice-closure.rst)).
- Six of the 40 interface corners of flat timing lie outside the plan's
  window (`flat_timing`). The outer slices' clock paths are mostly wire and
  the inner slices' mostly buffers, so the two part by corner, and each
  slice's port registers take 24 ps of the 40 ps window. Three attempts on
  the top's clock pins were recorded and not kept, the best at 4 of 40
  ([runs/top-flat-window.rst](runs/top-flat-window.rst)); a fix needs a new
  closure of the frozen levels.
- The allocator idles a port refused at its slice for that cycle (review C5,
  `copy_rate`): up to 2.5% of a port's copies under loaded traffic drawn anew
  every cycle. A trial of a second chance for refused ports kept every port
  busy in every case tried, at 18.6 ps of the allocator's slack at
  placement ([record](runs/copy-rate-second-chance.rst)); it is not in the
  frozen RTL.
- Two of the slice's surviving mutants (a RAM enable stuck at 1 and the
  write wait inverted) change only the timing of a RAM write. The sign-off
  bench cannot see them; the write-wait checker of `make bench` catches both
  (`make check-write-wait-bad WRITE_WAIT_CASE=...`), and no formal proof was
  reached ([record](runs/mutant-slice-survivors.rst)).
- The strip is 4.64 to 1 against about 4 to 1 (`strip_aspect`), after three
  recorded attempts at a narrower slice (14 um channels, 18 and 20 um
  channels, RAM columns).
- The route stage still needs `ALLOW_DIRTY_ROUTE=1` to pass global route,
  which reports 6 to 9 tracks of overflow before the detailed route closes.
  The pockets, read gate regions, queue regions and channel waists tried
  for it are recorded in [runs/slice-closure.rst](runs/slice-closure.rst)
  and [runs/slice-band-mouths.rst](runs/slice-band-mouths.rst).
