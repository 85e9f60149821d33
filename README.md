# Watchet-TAG

Watchet-TAG is the boosted-jet tagger of one φ quadrant of a Level-1 trigger
ASIC, built as an ASAP7 hard macro for 1.0 GHz. Each 25 ns crossing it takes
a header and up to 24 constituents, keeps the 16 hardest, rotates them about
the jet axis, runs a three-layer one-dimensional convolutional network over
sixteen positions, pools, scores the jet with a small dense head and compares
the score with a threshold of the jet's mass bin. One decision word leaves per
jet exactly 120 cycles after its last word. Sixteen placements of one hardened
tile (`tag_tile`) sit under the top (`tag_top`), which also holds two
`fakeram7_64x256` weight banks and the configuration ring.

![placed top](runs/trial/tag_top_place.png)

The placed top of run top-place-3 (commit ca67003): sixteen tiles in grey,
the two SRAMs at the centre of the north band, the units' cells in colour
(`runs/trial/tag_top_place.legend`).

## Status

Each figure below names its run in `runs/README.rst` and the commit whose
RTL that run read. The newest is ca67003.

This is the trial netlist: the full-size RTL, its testbench, the
constraints, and both levels synthesized and placed. Clock trees, routing,
GDS and the whole sign-off are not run yet, so nothing is signed off.

| target | limit | measured | run, commit | status |
|---|---|---|---|---|
| throughput | one jet per 25 cycles | 25.0 cycles per jet | bench workload in ci-1, ca67003 | met at RTL |
| latency, last word to decision | at most 128, the same for every jet | 120 cycles, spread 0 | bench workload in ci-1, ca67003 | met at RTL |
| bench runs | all pass, 40 s together | 10 of 10; 22.9 s of run time at 4912b0a | ci-1, ca67003 | met |
| mutants caught | 85% of 30, 70% of 20 in control | 25 of 30, 20 of 20 | ci-1, ca67003 | open: one short of the bar, listed in `signoff/pending` with the reason for each survivor |
| core clock 1.0 GHz at SS | slack ≥ 0 after sign-off | tile −6.2 ps, top −24.2 ps, placed, ideal clocks | tile-place-24 (c865f90), top-place-3 (ca67003) | open: no clock tree, routing or sign-off yet; within the trial's 5% |
| tile cells | 24,000 planned | 25,502 placed | tile-place-24, c865f90 | within 6% |
| top cells | 17,000 planned, corrected to 45,000 | 47,057 placed | top-place-3, ca67003 | plan corrected |
| tile utilization | 58% | 56.0% placed, before the tree and repair | tile-place-24, c865f90 | open until routed |
| channel between tiles | at most 10 µm | 6.48 µm | top-place-3, ca67003 | met at placement |
| SLVT share | at most 28% of cells | tile 0.9%, top 0.7%, placed | tile-place-24, top-place-3 | met at placement, open until routed |
| core skew across tiles | at most 100 ps | not measured | | open: no clock tree |
| static IR drop | 2% top, 1% tile | not measured | | open |
| idle and partial power | at most 15% and 55% of full load | not measured | | open |
| gated flops | at least 90% | tile 99%, top units about 95%, from synthesis of each unit | unit synthesis | open: no script on the final netlist yet |

Nothing is signed off. Open work: clock trees (the tile's own and the top's
trunk with a gate per tile), timing repair at both corners, routing, GDS, the
tile's timing views for three corners, the whole `signoff run` on both
levels, and the project's own scripts for flat timing, scan shift, the
four-state run, power and the targets above.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: pipeline, tile schedules, formats, floorplan, clocking, resets, scan, power |
| `doc/interface.rst` | ports, word layouts, ring register map, transfers, reset outcomes |
| `doc/design_review.rst` | faults found in the plan, their fixes and the runs that cover them |
| `runs/` | the table of runs and a record of each run that decided something |

## Build and test

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Yosys with read_slang, Verilator and Python 3.

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs `signoff run --only lock,design,bench,mutants` on the top and
`--only lock,design,bench` on the tile (which the top's bench tests where it
stands), the tile's flow through placement with its checks on unconstrained
endpoints, unmatched constraints, illegal macros and unconnected supplies,
the floorplan and scan check on the placed tile, and `signoff run --early` on
the placed tile and on the synthesized top. It takes about half an hour on
eight cores, most of it the mutants and the two syntheses.

The locked limits give planned sizes of 48,000 cells for the tile and 34,000
for the top, twice the 24,000 and 17,000 of the requirements; the size check
is run against the locked figures as they stand.

Other targets: `make tile-place`, `make top-place` (on the abstract of the
placed tile), `make tile-abstract`. Every stage saves a database under
`build/LEVEL/`, which is a local folder and never committed.
