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

![rebuild-3 final layout](runs/first-pass/tag_top_rebuild3_final.png)

The top's final layout of rebuild-3, the layout of record (RTL of commit
805629b, flow of commit f1de7b7), drawn by cell class
(`runs/first-pass/tag_top_rebuild3_final.legend`: buffers blue, flops
green, clock gates red, logic orange; fill left out); the buffers for the
tile pins line the tiles' north edges. Earlier runs' pictures are in
`runs/first-pass/`.

## Status

The design is not signed off. The requirements call it signed off when
one `make signoff` from a clean checkout gives SIGNOFF PASS at every level
and the project's own checks pass. On the layout of record the project's
flat timing fails, and with it the skew across the tile registers (at
most 100 ps); both misses stand in `signoff/pending` with their figures
and causes.

The layout of record is rebuild-3: both levels built from an empty build
folder and judged by one `make signoff` in a fresh clone of commit
f1de7b7 on a new machine, at the flow's 14 threads, with the locked limits
beside the clone, so that the lock checks ran (`runs/top-route.rst`,
rebuild-3; `runs/excerpts/rebuild3-make-signoff.txt`). The commits after
f1de7b7 change documents, records, comments, study scripts and
`signoff/pending`, and no setting or script of the build. The flow took
3 hours 15 minutes (15:35 to 18:50 UTC on 2026-12-29) and the checks
2 hours 21 minutes (to 21:11 UTC). Its results:

- The tile: `signoff run signoff/tag_tile.toml` SIGNOFF PASS, 27 checks
  passed, 7 not applicable (setup +16.4 ps at SS, hold +3.8 ps at FF,
  9.49 mW on the workload's stream); every recorded figure equals
  tile-route-4's.
- The top: `signoff run signoff/tag_top.toml` SIGNOFF PASS, 30 checks
  passed, 4 not applicable (slack 42 of 42 items, setup +6.6 ps at SS,
  hold +0.8 ps at FF; electrical 13 of 13, worst slew 304.5 ps at SS;
  IR drop 1.16%), in 100 minutes beside the other checks.
- The project's own checks: power on the three workloads, scan shift
  (11 of 11 chains), scan proof, four-state and shares PASS; flat timing
  FAIL in all six sessions: func setup −41.1 ps at SS on the `jet_valid`
  input paths, func hold −4.2 ps at SS and −0.6 ps at TT (into and
  across the tiles), shift hold −14.0, −18.9 and −19.6 ps at SS, TT and
  FF (from `scan_in[0]` and the `jet_data` ports), the 4 repeaters on
  tiles' `scan_out` nets over the slew limit, and tile register skew
  with OCV 152.7, 107.7 and 99.7 ps at SS, TT and FF.
- `make signoff` therefore failed, on flat timing alone. Every figure of
  these checks equals top-rebuild-2's.

The flow at HEAD is the one that built top-rebuild-2 before (the flow of
commit 220d6c9): LVT clock trees at both levels, the stock global router,
the SRAMs clocked from the trunk beside the nearest tile gate, an SRAM
gap of 24.192 µm, and the electrical ECO taking cell loads from 260 ps.
rebuild-3 came out as top-rebuild-2 in every figure that the flow logs:
the tile's 135,350 µm of wire and 254,982 vias and its slack (+16.42 ps,
hold +8.37 ps at SS, as tile-route-4), the top's first detailed route
(883,882 µm, 656,373 vias), the electrical ECO's 3,243 buffers and 787
repeaters, the last timing ECO's 94 swaps (setup −16.09 to +6.58 ps,
hold −0.93 to +0.78 ps, both corners in one session) and the final
stage's session at SS (setup −20.46 ps, TNS −84.84 ps, on the `jet_valid`
input paths, whose port budget that session counts from another reference
register than sign-off's; hold +7.23 ps).

The skew work that followed top-rebuild-2 is not in the build.
top-route-10 to top-route-13 built SLVT clock trees, routed the top
resistance-aware, clocked the SRAMs behind delay buffers, widened the SRAM
gap to 36.288 µm and trimmed the tile clock pins by the masters of their
clock cells. None reached a final layout: the last, top-route-13, read
setup −124.2 ps at its second route ECO, on paths from the core reset's
retiming register, which its tree clocked 209 ps after the pool registers
that it feeds; the best measured skew, on top-route-11's first route ECO
layout, was 120.4 ps with OCV at SS in func mode. Those flow changes are
kept in `flow/study/skew-clock-trees.patch`, the difference between the
flow of commit 220d6c9 and that of commit 9bd165b, where they run. The
scripts in `flow/study` are studies that read a stage's database
(`make -f flow/flow.mk LEVEL=LEVEL run RUN_IN=DB SCRIPT=...`), not stages
of the build.

Each figure below names its run in `runs/README.rst` and the commit whose
RTL or flow that run read.

| target | limit | measured | run, commit | status |
|---|---|---|---|---|
| throughput | one jet per 25 cycles | 25.0 cycles per jet | bench workload in both sign-off runs of rebuild-3, f1de7b7 | met at RTL and on the netlists |
| latency, last word to decision | at most 128, the same for every jet | 120 cycles, spread 0 | as above | met |
| bench runs | all pass, 40 s together | 10 of 10, 17.8 s of run time; bench 14 of 14 items (top) and 11 of 11 (tile) in rebuild-3 | run time: bench at 4c08c16; rebuild-3, f1de7b7 | met |
| coverage | 90% of lines and branches | 100% and 100% on both levels (coverage 3 of 3 items at each level in rebuild-3) | coverage at ed870a3; rebuild-3, f1de7b7 | met, in CI |
| mutants, tile | 85% of 30, 70% of 20 in control | 27 of 30, 17 of 20 | sign-off of the tile in rebuild-3, f1de7b7 | met |
| mutants, top | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | sign-off of the top in rebuild-3, f1de7b7 | met |
| gate-level runs | pass from three random starts and all ones | tile: 16 of 16; top: 20 of 20 | both sign-off runs in rebuild-3, f1de7b7 | met on both routed netlists |
| core clock 1.0 GHz, tile | slack ≥ 0, SS and FF, extracted | setup +16.4 ps (SS), hold +3.8 ps (FF) | sign-off of the tile in rebuild-3, f1de7b7 | met |
| core clock 1.0 GHz, top | slack ≥ 0, SS and FF, extracted | on the tile's views, 42 of 42 items: setup +6.6 ps (SS), hold +0.8 ps (FF); flat: setup −41.1 ps (func, SS, `jet_valid` port paths), func hold −4.2 ps (SS), −0.6 ps (TT) and +0.8 ps (FF), shift hold −19.6 ps (FF) | sign-off of the top and flat timing in rebuild-3, f1de7b7 | met in sign-off; flat timing open |
| slew, top | at most 320 ps at every pin | 0 pins over in both modes at SS, TT and FF (worst 304.5 ps at SS); flat timing: 4 repeaters on tiles' `scan_out` nets over (worst 482.6 ps at SS), none inside the tiles | as above | met in sign-off; open in flat timing |
| clock pin slew and port register skew, top | 60 ps at TT; port registers within 50 ps of the mean | clocks 16 of 16 items: worst register clock pin 48.9 ps at TT, core_clk port registers within 37.2 ps of the mean | sign-off of the top in rebuild-3, f1de7b7 | met |
| layout checks | drc, lvs, routing and parasitics clean | all pass at both levels (the top's drc on 419 of 2,093 windows, the tile's on 36 of 75, as sign-off draws them) | both sign-off runs in rebuild-3, f1de7b7 | met |
| scan shift, top | every chain shifts | 11 of 11 chains, three runs, 0 mismatches | `make scan-shift` in rebuild-3, f1de7b7 | met |
| tile cells | 24,000 planned | 25,989 synthesized | rebuild-3, f1de7b7 | within 8% |
| top cells | 17,000 planned, corrected to 45,000 | 45,626 synthesized | rebuild-3, f1de7b7 | plan corrected |
| tile utilization | 58% | 57.9% (3,491.1 of 6,031.7 µm²) | `make shares` in rebuild-3, f1de7b7 | met within 3 points |
| channel between tiles | at most 10 µm | 6.48 µm | as above | met |
| SLVT share | at most 28% of cells | 1.87% of 489,267 cells (tile 1.66%, top 3.34%) | as above | met |
| skew across tile registers | at most 100 ps | 152.7 ps with OCV at SS, 107.7 ps at TT, 99.7 ps at FF (60.7 ps at SS without OCV) | flat timing in rebuild-3, f1de7b7 | open |
| static IR drop | 1% tile, 2% top | tile 0.31% (VSS), top 1.16% (VSS; VDD 1.07%) | both sign-off runs in rebuild-3, f1de7b7 | met |
| tile power | | 9.49 mW on the workload's stream | sign-off of the tile in rebuild-3, f1de7b7 | measured |
| idle and partial power | at most 15% and 55% of full load | idle 4.1% (7.720 mW), partial 44.3% (84.040 mW) of 189.819 mW (standard cells, SRAMs' 5.64 mW apart) | `make power-workloads` in rebuild-3, f1de7b7 | met |
| gated flops | at least 90% | 98.24% (31,461 of 32,026) | `make shares` in rebuild-3, f1de7b7 | met |

The locked limits give planned sizes of 48,000 cells for the tile and 34,000
for the top, twice the 24,000 and 17,000 of the requirements; the size check
is run against the locked figures as they stand.

Open work, in order:

- The skew across the tile registers (`skew_tile_registers`). The
  unshared clock path below the trunk's root must fall by some 250 ps and
  the tiles come within some 10 ps of each other. The work kept in
  `flow/study/skew-clock-trees.patch` is where to go on from: first the
  core reset's retiming register that top-route-13's tree clocked late,
  then a final layout of that flow.
- Flat timing (`flat_timing`): the port paths whose budget flat timing
  counts from the mean over all registers, the tiles' included
  (`jet_valid`); hold from the `jet_data` and scan inputs in shift mode,
  which needs a hold margin of some 25 ps at the tile pins and input
  registers, and func hold across the tile edges, which needs the same;
  and the four repeaters on tiles' `scan_out` nets, over the slew limit
  in flat timing only, which a buffer at the tile's pin would mend.
- The repair on the routed layout loses about 100 ps of setup after its
  route in each round, because long nets extract at up to twice their
  Steiner estimate; the timing ECO on the extraction closes setup and
  hold in its place, and the last ECO's swaps mend the hold that each
  later route of the whole layout moves. The electrical ECO stage repeats
  blocks of the timing ECO's apply and route stages, and logs one line for
  each pin that it leaves, some 900 lines a run.

Known weaknesses of the top's bench, found by reasoning and not yet
mended: the first-response check after a core reset has three edges of
margin and rests on a handshake taking at least six ring cycles; the
rounding set R covers requantization shift 1 only; and at a mid-run reset
the ring node's input is held at 0, so a reset that acts one edge late is
caught only by the random-start check at time 0. Three top mutants survive
(27 of 30 caught); the runs' notes on them are in
runs/excerpts/top-route6-signoff.txt and, the same three,
runs/excerpts/top-route7-signoff.txt. Reading them against the
specification, two change nothing that it defines (an extra load of the
head's factor register that is overwritten before any read, and one
shadow byte loaded half a ring cycle early while nothing reads it). The
third (tile 6's gate held open outside reset and shut during it) breaks
the plan's gating of an idle tile's clock, but no port shows it, and the
bench may not look inside the design; a project script that counts each
tile's clock pin toggles in the idle workload would catch it and is not
written. The bench does not read scan_out; the scan proof shows it 0 with
scan_en at 0 on the netlists.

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
`scan-proof`, `four-state`, `power-workloads`, `shares`, `flat-timing`), and
fails at the end if any failed. The checks run `SIGNOFF_JOBS` (3) at a
time, each sign-off run at `SIGNOFF_CORES` (6) threads; flat timing waits
for the top's sign-off run, since the two together need more memory than
the machine's 47 GB. Each check writes its output to
`build/signoff-results/CHECK.log` and its exit status to `CHECK.status`,
and the target prints PASS or FAIL for each at the end. A status is newer
than the layouts, sources and settings that it judged, so a `make signoff`
that stopped part way runs again only the checks that had not ended, and
one whose inputs changed runs them again; a check's status stands until
its inputs change (delete it to run the check again). In rebuild-3 the
flow took 3 hours 15 minutes from an empty build folder at its 14
threads, and the checks after it 2 hours 21 minutes (`runs/top-route.rst`,
rebuild-3). The top's sign-off
run took about an hour alone and 100 minutes beside the other checks; nothing else heavy should
run beside it: a detailed route started beside `make signoff` (about 18
GB) brought the kernel to end a process for memory twice in one session,
once the route and once the top's sign-off run. `make handoff` collects
the GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, DEF and SDCs of
each level under `build/handoff/`.

Stage targets are `make tile-STAGE` and `make top-STAGE`, with STAGE one of
synth, floorplan, pdn, scan, global-place, place, checks, cts, global-route,
detail-route, eco, final, gds and abstract. Every stage saves a database
under `build/LEVEL/`, which is a local folder and never committed; the top's
stages read the abstract of the routed tile. After its detailed route the
top has six more stages, which `make top-eco` runs: the extraction of the
routed layout (`route_extracted.spef`), a first repair on it (clock leaf
slew, port register delays, clock trims and balance, repair_design, setup
and hold repair with the level's margins, `route_eco_repair.odb`), the detailed
route of the whole layout on its guides (`route_eco.odb`), and a second
extraction, repair (timing only) and route (`route_eco2_extracted.spef`,
`route_eco2_repair.odb`, `route_eco2.odb`).
Where the level's configuration names `ECO_SLEW_BUFFER` (the top), the
electrical ECO (`flow/eco_slew.tcl`, `eco_slew.odb`) follows the timing
ECO: buffers for loads over the slew target, and twice the spacing for
nets that cross the tile row, then the route of the whole layout on its
guides. A last timing ECO on its extraction (`flow/eco.tcl` with
`FLOW_ECO_SIZES=0`, `eco_last_swaps.txt`, `eco_last.odb`) changes
threshold voltages only, of logic and, for a hold miss that the logic
cannot mend, of the endpoint's flop, and needs no route; it feeds the
final stage.
