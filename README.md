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

![Routed top level with the slices as blocks, cells above and wires below](runs/top-routed-second-eco.png)

**Not signed off.** No level has a SIGNOFF PASS yet: the slice does not route
clean and misses setup by 62 ps at SS (see Status). Release 1.0 is not named.

## Targets and results

Figures come from the runs named, on the commit given. Figures on the RAMs
rest on their typical-only view and are estimates. Run F is the slice layout
recorded in [runs/slice-closure.rst](runs/slice-closure.rst) (flow commit
bc23876, RTL 51a0d55); its routed ECO stage as of commit cbfb532 moves the
grant loads to the input buffers and swaps SLVT cells back to LVT, and the
sign-off figures below come from that database. The top's routed ECO stage
of commit 746ca9d was run again on that slice's views; the top is recorded
in [runs/top-closure.rst](runs/top-closure.rst).

| target | limit | result | run |
| --- | --- | --- | --- |
| lookups per 1,000 cycles | at least 2,000 | 2,000 | bench `workload`, sign-off bench, commit 51a0d55 |
| copies per 1,000 cycles | at least 4,000 | 4,000 (3,750 with one neighbor without traffic, a miss) | bench `workload`; ECO bench `disable` ([review C4](doc/design_review.rst)) |
| first-copy latency | at most 12 cycles | 8 | bench `workload`, commit 51a0d55 |
| bench at N = 3, 4, 5 | every run passes | 10 of 10 at each | `make bench`, `N=3`, `N=5`, RTL 51a0d55 |
| mutants | 26 of 30, 14 of 20 | top 30 of 30, 18 of 20; slice 28 of 30, 19 of 20 | sign-off `mutants` of `bre_top` and `bre_slice`, default draw, on the runs of the Status table ([top survivors](runs/mutant-write-wait.rst), [slice survivors](runs/mutant-slice-survivors.rst), one of them proved equivalent by `make prove-return-valid`) |
| coverage | 90% of lines and branches | top 100% and 99.4%, slice 100% and 100% | sign-off `coverage` of both levels, the same runs |
| cells, all levels | about 118,000 | 142,217 at synthesis (slice 29,272, top 25,129) | [plan, Size](doc/plan.rst), commit 51a0d55 |
| die area | slice at most 34,900 um2, top at most 160,200 um2 | slice 34,880, top 160,105 | frozen outlines |
| strip aspect ratio | about 4:1 | 4.64:1 (861.9 x 185.8 um) | top floorplan; a 4:1 column floorplan failed global route ([record](runs/slice-strip-aspect.rst)) |
| scan chains | four a slice, under 2,500 flops | 4 x 2,485 (after the disable ECO 2,486 to 2,489) | `make check-scan-slice`, `make eco-disable-scan-slice`, commit cbfb532 |
| hold cells on scan hops | a few hundred at most | 330 (40 on functional paths) | routed ECO stage of run F, commit cbfb532 |
| RAM clock arrival | the plan's window | all 16 pins inside (62.8 to 67.2 ps early at SS, 29.6 to 33.3 at FF) | `make check-ram-clock`, commit cbfb532 |
| SLVT share | at most 32% of cells at each level | slice 31.0% routed (27.0% placed), top 8.8% | `make check-slvt`, commit cbfb532 |
| setup slack at SS, sign-off | at least 0 | slice -62.4 ps (-108.3 ps before the grant loads moved), -65.0 ps after the disable ECO; top +22.6 ps, with a minimum period at the slices' clock pins of -77.0 ps (-78.3 ps with the ECO'd slice) from the slice's own miss | whole sign-off runs of all four configurations, commits cbfb532 and 746ca9d |
| hold slack at FF, sign-off | at least 0 | slice +1.8 ps, +1.7 ps after the disable ECO; top +11.4 ps | the same runs |
| flat timing across both levels | setup and hold at least 0; interface clocks in the plan's window | frozen design: setup -66.7 ps at SS, hold +1.8 ps at FF, 7 of 40 interface corners outside the window; ECO'd design: setup -68.4 ps, hold +1.7 ps, 8 of 40 outside | `make check-flat-timing` and `make checks-eco` on the sign-off runs above |
| detailed-route violations | none | slice 66 after its routed ECO stage (sign-off: 68 rule markers and 19 shorts), top 0 | the sign-off runs above |
| LVS | clean | slice 18 shorts (39 after the disable ECO), top clean | the same runs |
| DRC | clean | slice 1 marker (4 after the disable ECO), top 13 markers, all of them the slices' own | the same runs |
| static IR drop | slice 1%, top 2% | slice 0.42% (2.9 mV), top 1.00% (7.0 mV), fed over every M9 pin shape | the same runs |
| disable ECO: cells added, moved, nets rerouted | at most 150, 0, 600 | 128, 0, 213 by the stage; sign-off counts 4,130 rerouted nets, the router having reworked the frozen slice's unfinished spots (a miss) | `make layout-eco`, sign-off `bre_slice-eco`, commit cbfb532 |
| ECO'd design, sign-off | SIGNOFF PASS | not signed off at either configuration (below) | whole sign-off runs of the ECO configurations |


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

The figures above come from the commits that the table names. No level is
signed off: no run below ends in SIGNOFF PASS, and every miss stands in
[signoff/pending](signoff/pending).

Whole sign-off runs on the final layouts, one after another on this
commit's flow (the slice's routed ECO stage of commit cbfb532, the top's of
746ca9d):

| configuration | verdict | passed | failing or open checks |
| --- | --- | --- | --- |
| `bre_slice` | SIGNOFF FAIL | 24 | drc (1 V4 marker at a channel mouth), routing (68 markers, 19 shorts), lvs (18 shorts), slack (setup -62.4 ps), record |
| `bre_top` | SIGNOFF FAIL | 25 | record (figures differ from the first pass's record; the pending row was added after the run), drc (13 markers, all inside the slices), slack (minimum period -77.0 ps at the slices' clock pins, from the slice's miss; setup +22.6 ps), electrical (2 pins at 0.327 ns), levels |
| `bre_slice-eco` | SIGNOFF OPEN | 20 (frozen among them) | bench (`+test=disable`, rate 3.75), and with it coverage, mutants and gatesim; routing, drc (4 markers), lvs (39 shorts), slack (-65.0 ps), goals (nets rerouted 4,130 against 600), record |
| `bre_top-eco` | SIGNOFF OPEN | 20 (lvs, routing, ir, clocks among them) | bench (`+test=disable`) and with it coverage, mutants and gatesim; frozen and goals (refused by the command, see below); drc (25 markers, all inside the ECO'd slices), slack (minimum period -78.3 ps at the slices' clock pins; setup +22.0 ps), electrical (2 pins at 0.327 ns), levels, record |

The top's frozen check is one that the sign-off command refuses here: the
ECO leaves the top's layout as it is, and the command will not compare a
layout with itself. That row of `signoff/pending` is a `tool:` row, and
`make check-top-eco-frozen`, part of `make checks-eco`, compares the two
DEFs in its place (seen to fail on `tests/cases/frozen_def_bad.sed`).

Closed:

- Specification, reference model, RTL at full size (N = 4), testbench with
  ten runs, testbench checkers for the invariants and the write wait, and
  proofs that the surviving crossbar mutant and the slice's surviving return
  lane mutant are equivalent (`make prove-granted-term`, `make
  prove-return-valid`).
- The slice's write data timed over two cycles behind a one-cycle write wait
  (the first pass missed there by 302 ps), scan chains reordered by clock
  leaf after the tree (hold cells on scan hops from 5,047 to 330), RAM clock
  drivers in pockets of the edge gaps (every RAM clock inside its window),
  and the grant's pop loads moved to the input buffers in the routed ECO
  stage (setup -108.3 to -62.4 ps). The slice routes with 66 router
  violations against 2,138.
- SLVT share: the routed ECO stage swaps slack-rich SLVT cells to LVT
  (slice 37.7% to 31.0%).
- The top: repeaters across the inner slices, margins obstructed, scan port
  buffers, the scan_en tree kept, M6 straps over the slices' centre line and
  edges (static IR 2.17% to 1.00%); its own paths meet setup and hold.
- The neighbor disable as an ECO: specification, review (E1 to E11), patch
  in `eco/`, model and two bench runs, a scripted stage on the routed slice
  (128 cells, none moved, equivalent to the patched RTL), its own sign-off
  configurations, and `make signoff` running all of it.
- Hand-off views (`make handoff`, all 24 built from the databases above),
  pin order tables and integration notes.

Open:

- The slice misses setup by 62 ps at SS on the stage select into the queue
  entries, and its route leaves short spots at one channel mouth. The top
  inherits the miss as a minimum period at the slices' clock pins.
- Two of the slice's surviving mutants (a RAM enable stuck at 1 and the
  write wait inverted) change only the timing of a RAM write. The sign-off
  bench cannot see them; the write-wait checker of `make bench` catches both
  (`make check-write-wait-bad WRITE_WAIT_CASE=...`), and no formal proof was
  reached ([record](runs/mutant-slice-survivors.rst)).
- The copy rate drops to 3.75 a cycle when one neighbor has no traffic
  (single-round allocator, review C4); the ECO bench's `disable` run fails on
  it and stays in as a listed miss.
- Two slew pins at the top (0.327 ns against 0.32 ns) on wires across the
  slices.
- Seven of the 40 interface corners of flat timing lie outside the plan's
  window.
- The strip is 4.64 to 1 against about 4 to 1.
- `make signoff` has not been run whole from a clean checkout: its stages
  were run one by one on this commit's flow (with the frozen stages taken as
  they stood where only their reports changed), and the sign-off command
  once on each configuration.
- Release 1.0 waits for closure; these layouts are the best routed
  databases, not a release.

On the databases above, `make own-checks` passed scan shift of both levels,
four-state reset, the SLVT share, utilization and the RAM clock arrival.
Checks that the sign-off command does not make run in `make own-checks`,
`make check-flat-timing` and, for the ECO, `make checks-eco`: scan shift of
every chain, a four-state simulation of the reset, the SLVT share, the
slice's utilization, the RAM clock arrival, flat timing across both levels
with the clock arrivals at every slice interface, and the comparison of the
top's layout under the ECO with its frozen start.

