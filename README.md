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

## Status

This is the trial netlist: the full-size RTL, its testbench, the
constraints, and both levels synthesized and placed. Clock trees, routing,
GDS and the whole sign-off are not run yet, so nothing is signed off.

TARGETS_TABLE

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

It runs `signoff run --only lock,design,bench` (and the mutants) on both
levels, the tile's flow through global placement with its checks on
unconstrained endpoints, unmatched constraints, macros and supplies, the
floorplan and scan check on the placed tile, and `signoff run --early` on the
placed tile and on the synthesized top.

Other targets: `make tile-place`, `make top-place` (on the abstract of the
placed tile), `make tile-abstract`. Every stage saves a database under
`build/LEVEL/`, which is a local folder and never committed.
