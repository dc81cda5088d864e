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
RAMs.

![Routed top level, slices as blocks](runs/top_small.png)

**Not signed off.** The slice does not route clean yet (see Status), and no
level has a SIGNOFF PASS.

## Targets and results

Figures come from the runs named, on the commit given in
[runs/README.rst](runs/README.rst) for each run. Figures on the RAMs rest on
their typical-only view and are estimates.

| target | limit | result | run |
| --- | --- | --- | --- |
| lookups per 1,000 cycles | at least 2,000 | 2,000 | bench `workload`, commit ffb2dc1 |
| copies per 1,000 cycles | at least 4,000 | 4,000 | bench `workload`, commit ffb2dc1 |
| first-copy latency | at most 12 cycles | 8 | bench `workload`, commit ffb2dc1 |
| bench at N = 3, 4, 5 | every run passes | 10 of 10 at each | `make bench N=3`, `N=5` ([record](runs/bench-n3-n5.rst)) |
| mutants | 26 of 30, 14 of 20 | passed at both levels (30 of 30, 20 of 20 on commit 84a8ac6) | whole sign-off runs, commit 3aac5a2 |
| coverage | 90% of lines and branches | 100% and 99.5% | sign-off `coverage`, commit 84a8ac6, and the whole runs |
| cells, all levels | about 118,000 | 141,997 at synthesis (slice 29,217, top 25,129) | [cell counts](runs/cell-counts.rst) |
| slice utilization at the floorplan | 53% | 52.7% | `make check-utilization`, commit 3aac5a2 |
| SLVT share | at most 32% at each level | slice 32.0% placed and 31.6% routed, top 9.1% placed and 24.9% routed | `make check-slvt`, commit 3aac5a2 |
| pin channel mouths (R9) | under 70% at global route | 64% at placement, 70% after repair at the route stage | `make route-slice`, commit 3aac5a2 |
| M6 over the inner slices (R10) | under 70% | 50% and 46%, no overflow | `make route-top`, commit 3aac5a2 |
| scan chains | four a slice, under 2,500 flops | 4 x 2,485 | `make place-slice`, commit 3aac5a2 |
| placed setup slack at SS (issue target) | no worse than -44 ps | slice +45.0 ps, top +33.7 ps | `make place-slice`, `make place-top`, commit 3aac5a2 |
| setup slack at SS, sign-off | at least 0 | slice -302.0 ps, top -59.0 ps, flat -302.4 ps | whole sign-off runs and `make check-flat-timing`, commit 3aac5a2 |
| hold slack at SS and FF, sign-off | at least 0 | slice -1.7 ps, top +12.2 ps, flat -1.7 ps | the same runs |
| detailed-route violations | none | slice 189, top 0 | `make route-slice`, `make route-top` (`ALLOW_DIRTY_ROUTE=1`), commit 3aac5a2 |
| static IR drop | slice 1%, top 2% | slice 0.35% (2.5 mV), top 2.17% (15.2 mV) | whole sign-off runs, commit 3aac5a2 |
| strip aspect ratio | about 4:1 | 4.64:1 (861.9 x 185.8 um) | top floorplan, commit 3aac5a2 |

## Documents

- [Interface](doc/interface.rst): ports, formats, registers, ordering and resets.
- [Plan](doc/plan.rst): pipeline, loops and buffer depths, floorplan, power grid, budgets and cell counts.
- [Design review](doc/design_review.rst): faults found in the plan, their fixes and the tests that cover them.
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
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each level, and the project's own checks; `ALLOW_DIRTY_ROUTE=1` takes a first pass through a layout that does not route yet |
| `make lint` | lint of both levels |
| `make synth-slice`, `make synth-top` | synthesis, with cell counts in `build/<level>/synth/cells.txt` |
| `make place-slice`, `make place-top` | floorplan, power grid, scan and placement |
| `make own-checks`, `make check-flat-timing` | the project's own checks (scan shift, four-state reset, SLVT share, utilization) and flat timing across both levels |

`.ci/run` installs what CI needs and runs `make ci`.

## Status

The figures above come from commit 3aac5a2 (layout) and c826edb (RTL),
unless the row names another. The RTL is frozen at c826edb (plan, section
RTL freeze).

Closed:

- Specification, reference model, RTL at full size (N = 4), testbench with
  ten runs, constraints by mode, synthesis and the layout flow of both levels.
- CI (`.ci/run`): bench, coverage and mutants, the slice flow through global
  placement with its checks, equivalence of the placed slice, early sign-off
  of both levels and the floorplan check.
- Scan at both levels (four chains in each slice, five in the spine), clock
  trees, routing, GDS and the slice's routed views, through `make signoff`.
- First whole sign-off runs of both levels in both modes: `bre_slice`
  SIGNOFF FAIL (21 checks passed; routing, drc, lvs, parasitics, slack and
  electrical failed), `bre_top` SIGNOFF FAIL (24 checks passed, LVS and
  routing among them; ir, drc, slack, electrical and levels failed)
  ([record](runs/first-full-pass.rst)).

Open (each stands in [signoff/pending](signoff/pending)):

- The slice does not route clean: 275 markers of the sign-off router check
  (189 by the flow's router) and one open net in the first-pass route, and setup misses by 302 ps at SS on the write data that
  the channel waists send round by the edge gap, with the RAM clocks about
  130 ps early after routing.
- The top misses setup by 59 ps at SS on the return lanes of the far east
  slice and static IR by 2.17% against 2% (fed over the M9 pins, with no
  bump positions given yet), has 12 slew faults, and has no buffer between
  34 scan ports and their scan_en gates.
- The design holds 141,997 cells at synthesis against about 118,000, and the
  strip is 4.64 to 1 against about 4 to 1.
- Flat timing across both levels (`make check-flat-timing`) fails with the
  slice's own misses: setup -302.4 ps at SS and hold -1.7 ps at FF, equal to
  the slice's sign-off figures.
- `make signoff` has not been run whole from a clean checkout: its stages
  were run one by one for the first full pass (same targets, same order).
- The per-neighbor disable ECO and the hand-off to the router's top-level
  team have not started.

Checks that the sign-off command does not make run in `make own-checks` and
`make check-flat-timing`: a scan shift simulation of every chain of the
placed netlists, a four-state simulation of the reset, the SLVT share of
every netlist, the slice's utilization at the floorplan, and flat timing
across both levels. Port skew and insertion delay at the port registers are
the sign-off command's `clocks` check, so no script of the project repeats
them.
