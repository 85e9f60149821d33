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

![top after placement](runs/first-pass/tag_top_place5.png)

The top after placement in run top-place-5 (RTL of commit 805629b, flow of
commit aaece5b): sixteen routed tiles and the two SRAMs in grey, coloured by
unit (`runs/first-pass/tag_top_place5.legend`; `top` is the synthesized
logic, which keeps no unit name). The north band is 68 µm tall, so that the
buses pass under the SRAMs, and the half copies of the broadcast word (purple
blocks over tiles 3 to 4 and 11 to 12) stand at the middle of each half.

![top-route-5 final layout](runs/first-pass/tag_top_route5_final.png)

The top's final layout of run top-route-5 (flow of commits 32adf1f to
82e9a4f), drawn by cell class (`runs/first-pass/tag_top_route5_final.legend`:
buffers blue, flops green, clock gates red, logic orange; fill left out).
top-route-3's is `runs/first-pass/tag_top_route3_final.png`.

## Status

The tile is signed off: its whole `signoff run` on the layout of
tile-route-4 ends in SIGNOFF PASS at commit 90c37b3 (27 checks passed, 7 not
applicable; `runs/excerpts/tile-signoff-pass.txt`), now that the bench's
resets fall before the first clock edge.

The top is not signed off. Its run of record is top-route-5 (RTL of commit
805629b; top-route-3's tree, global and detailed route, with the repair on
the routed layout built again in two rounds by the flow of commits ff313ee
to 82e9a4f; records in `runs/top-route.rst`). Its whole `signoff run
signoff/tag_top.toml -j 6 --record`, started at f84dee3
(`runs/excerpts/top-route5-signoff.txt`), ended in SIGNOFF OPEN: 27 checks pass, drc (on the 419 of
the die's 2,093 windows that it draws), lvs, routing, parasitics, clocks, ir (1.20%), gatesim, crossings and
mutants among them; slack stays open on setup at SS (−28.0 ps, 10
endpoints; hold is met at every corner) and electrical on 11 slew pins at
SS (10 at TT, 13 at FF); frozen, antenna, rebuilt, faults and record are
not applicable, and record wrote the run's 19 figures to `runs/signoff.csv`. The project's own
checks on its final netlists: the scan proof, the four-state run and the
shares pass; the scan shift of all 11 chains passes (three
runs, 33 chain results, 0 mismatches); flat timing misses by −53.5 ps setup
(func, SS) and −20.9 ps hold (shift, FF, ending in the tiles), and the skew
across all tile registers is 143.8 ps with OCV at SS (121.2 ps at TT, 115.1
ps at FF) against 100 ps, 51.7 ps without OCV. Power on the three workloads
passes on top-route-3's final netlists (idle 4.0%, partial 44.2% of full
load) and was not run on top-route-5's. The flow after top-route-5 aims
the clock leaf repair's buffers at their sinks' pins (ffbe2df), so `make
signoff` builds the route ECO again with that change and does not
reproduce top-route-5 exactly.

Each figure names its run in `runs/README.rst` and the commit whose RTL or
flow that run read.

| target | limit | measured | run, commit | status |
|---|---|---|---|---|
| throughput | one jet per 25 cycles | 25.0 cycles per jet | bench workload, sign-off of the tile, 4514a8c | met at RTL and on the tile's netlists |
| latency, last word to decision | at most 128, the same for every jet | 120 cycles, spread 0 | as above | met |
| bench runs | all pass, 40 s together | 10 of 10, 17.8 s of run time | bench at 4c08c16, and in the tile's sign-off at 90c37b3 | met |
| coverage | 90% of lines and branches | 100% and 100% on both levels | coverage at ed870a3 | met, in CI |
| mutants, tile | 85% of 30, 70% of 20 in control | 27 of 30, 17 of 20 | sign-off of tile-route-4, ed870a3 | met |
| mutants, top | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | mutants run at 4c08c16 | met |
| gate-level runs | pass from three random starts and all ones | tile: 16 of 16; top: 20 of 20 | tile sign-off at 90c37b3; top: whole sign-off run on top-route-5, started at f84dee3 | met on both routed netlists |
| core clock 1.0 GHz, tile | slack ≥ 0, SS and FF, extracted | setup +16.4 ps, hold +3.8 ps | tile-route-4, 82a7def (flow a4c9ea5) | met |
| core clock 1.0 GHz, top | slack ≥ 0, SS and FF, extracted | setup −28.0 ps at SS (10 endpoints), hold met at every corner, on the tile's views (whole sign-off run started at f84dee3); flat: setup −53.5 ps (func, SS), hold −20.9 ps (shift, FF) (`make flat-timing-*` sessions at f84dee3) | top-route-5, RTL 805629b (flow 32adf1f to 82e9a4f) | open |
| slew, top | at most 320 ps at every pin | 11 pins over at SS, 10 at TT, 13 at FF (worst 408.3 ps at SS) | whole sign-off run on top-route-5, started at f84dee3 | open |
| clock pin slew and port register skew, top | 60 ps at TT; port registers within 50 ps of the mean | 47.2 ps at most; core_clk port registers within 40.6 ps at every corner | whole sign-off run on top-route-5, started at f84dee3 (skew: flow's sessions on its final layout) | met |
| layout checks, top | drc, lvs, routing and parasitics clean | all pass (drc on 419 of 2,093 windows, as sign-off draws them) | whole sign-off run on top-route-5, started at f84dee3 | met |
| scan shift, top | every chain shifts | 11 of 11 chains, three runs, 0 mismatches | `make scan-shift-top` on top-route-5, started at f84dee3 | met |
| tile cells | 24,000 planned | 25,989 synthesized | tile-route-4, 82a7def | within 8% |
| top cells | 17,000 planned, corrected to 45,000 | 45,644 synthesized | top-cts-2, 805629b; the same netlist in top-route-3 | plan corrected |
| tile utilization | 58% | 57.3% routed (3,453.7 of 6,031.7 µm²) | tile-route-4, 82a7def | met within 3 points |
| channel between tiles | at most 10 µm | 6.48 µm | `make shares` on top-route-5, f84dee3 | met |
| SLVT share | at most 28% of cells | 1.87% of 492,524 cells (tile 1.66%, top 3.27%) | `make shares` on top-route-5 and tile-route-4, f84dee3 | met |
| skew across tile registers | at most 100 ps | 143.8 ps with OCV at SS, 115.1 ps at FF; 51.7 ps without OCV | `make flat-timing-*` sessions on top-route-5, f84dee3 | open |
| static IR drop | 1% tile, 2% top | tile passes; top 1.20% (8.4 mV) | sign-off of tile-route-4 (90c37b3); whole sign-off run on top-route-5, started at f84dee3 | met |
| tile power | | 9.49 mW on the workload's stream | sign-off of tile-route-4, 90c37b3 | measured |
| idle and partial power | at most 15% and 55% of full load | idle 4.0%, partial 44.2% of 187.9 mW (standard cells, SRAMs apart) | `make power-workloads` (scripts of 2eaac44) on the final netlists and SPEF of top-route-3 and tile-route-4, started at ff313ee | met on top-route-3; not run on top-route-5 |
| gated flops | at least 90% | 98.24% (31,461 of 32,026) | `make shares` on top-route-5 and tile-route-4, f84dee3 | met |

The locked limits give planned sizes of 48,000 cells for the tile and 34,000
for the top, twice the 24,000 and 17,000 of the requirements; the size check
is run against the locked figures as they stand.

Open work, in order: the last setup misses at SS (−28.0 ps, from the core
reset's retiming register to the pool's quarter channel registers) and the
slew misses at the inputs of long-wire buffers. Each round of repair on the
routed layout gains on nets that have parasitics and leaves its own new nets
without them, and the route of the whole layout after it took back 75 and 94
ps of setup in top-route-5's two rounds; a repair with margins for the new
nets, or a last round that keeps the routed nets and routes only the changed
ones, comes next. Then the skew across tile registers, for which the trunk's
unshared delay below its root must fall (top-route-4's trunk at twice the
width and spacing is the next trial); the shift hold misses of flat timing
that end in the tiles; the east SRAM's clock buffer, which the leaf repair
of top-route-5 placed at the macro's centre instead of its pin (111.5 ps of
slew at TT on the SRAM's clock pin, which sign-off's register clock pin
limit does not cover; the flow now aims at the pin, which put both SRAMs'
leaf buffers within 5 µm of their pins after legalization on top-route-3's
routed database, but no layout has been routed with it); power on
top-route-5's netlists.

Known weaknesses of the top's bench, found by reasoning and not yet
mended: the first-response check after a core reset has three edges of
margin and rests on a handshake taking at least six ring cycles; the
rounding set R covers requantization shift 1 only; and at a mid-run reset
the ring node's input is held at 0, so a reset that acts one edge late is
caught only by the random-start check at time 0. Three top mutants survive
(27 of 30 caught); the run's notes on them are in
runs/excerpts/top-route3-signoff.txt.

## RTL freeze

The RTL is frozen at commit 805629b, whose tree holds the last changes of
both levels (the tile's in 82a7def, the top's in 805629b). Later RTL changes
need a reason from a report, a review or a failing test, given in their
commit message.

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
platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and
Python 3.

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on the top
and `--only lock,design,bench,coverage` on the tile (which the top's bench
tests where it stands), the tile's flow through placement with its checks on
unconstrained endpoints, unmatched constraints, illegal macros and
unconnected supplies, the floorplan and scan check on the placed tile, and
`signoff run --early` on the placed tile and on the synthesized top, whose
synthesis reads views of the placed tile. It takes about half an hour on
eight cores.

`make signoff` builds both levels from a clean checkout to GDS, runs the
whole `signoff run` on each level and the project's own checks (`scan-shift`,
`scan-proof`, `four-state`, `flat-timing`, `power-workloads`, `shares`), and
fails at the end if any failed. It takes hours; the top's scan shift alone
takes about 80 minutes in Icarus. Power on the three workloads took about two and a half
hours beside other runs (two Verilator builds of the whole design and three
replays). `make handoff` collects the GDS, LEF,
Liberty for SS, TT and FF, netlist, SPEF, DEF and SDCs of each level under
`build/handoff/`.

Stage targets are `make tile-STAGE` and `make top-STAGE`, with STAGE one of
synth, floorplan, pdn, scan, global-place, place, checks, cts, global-route,
detail-route, eco, final, gds and abstract. Every stage saves a database
under `build/LEVEL/`, which is a local folder and never committed; the top's
stages read the abstract of the routed tile. After its detailed route the
top has six more stages, which `make top-eco` runs: the extraction of the
routed layout (`route_extracted.spef`), a first repair on it (clock leaf
slew, port register delays, clock trims and balance, repair_design, setup
and hold repair with a 20 ps margin, `route_eco_repair.odb`), the detailed
route of the whole layout on its guides (`route_eco.odb`), and a second
extraction, repair (timing only) and route (`route_eco2_extracted.spef`,
`route_eco2_repair.odb`, `route_eco2.odb`).
