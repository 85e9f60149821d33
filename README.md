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

![top-route-9 final layout](runs/first-pass/tag_top_route9_final.png)

The top's final layout of run top-route-9 (RTL of commit 805629b; flow of
commit eb44b64 to its timing ECO, then of commit fab9aa3), drawn by cell
class (`runs/first-pass/tag_top_route9_final.legend`: buffers blue, flops
green, clock gates red, logic orange; fill left out); the buffers for the
tile pins line the tiles' north edges. Earlier runs' pictures are
`runs/first-pass/tag_top_route8_final.png`,
`runs/first-pass/tag_top_route7_final.png`,
`runs/first-pass/tag_top_route6_final.png`,
`runs/first-pass/tag_top_route5_final.png` and
`runs/first-pass/tag_top_route3_final.png`.

## Status

The tile is signed off: its whole `signoff run` on the layout of
tile-route-4 ended in SIGNOFF PASS at commit 90c37b3, and again at commit
d41c81f after every stage was rebuilt from an empty build folder on a new
machine (26 checks passed, 8 not applicable, the same figures: setup
+16.4 ps, hold +3.8 ps; `runs/excerpts/tile-signoff-pass.txt`).
tile-route-4 stays the tile of record under the top's layouts of record.
The flow at HEAD (since commit 1205cd2) builds the tile with an SLVT
clock tree; tile-route-5, so built, is described below with the skew.
Its whole sign-off run, with `--record`, ended in SIGNOFF PASS (25
passed; `runs/excerpts/tile-route5-signoff.txt`), and `runs/signoff.csv`
holds its figures since then, so tile-route-4's layout would now fail
sign-off's record check on its power (9.49 against 9.80 mW).

The top is signed off: the whole `signoff run signoff/tag_top.toml` on the
final layout of top-route-9, started at commit fab9aa3, ended in SIGNOFF
PASS (29 checks passed, 5 not applicable; setup +9.8 ps, hold +5.1 ps,
electrical 13 of 13 items, worst slew 309.0 ps at SS;
`runs/excerpts/top-route9-signoff.txt`), and top-route-9 is the top's
layout of record; it is described below. Before it, the same run on the
final layout of top-route-7, started at commit 445b5a3, ended in SIGNOFF
PASS (29 checks passed, 5 not applicable; setup +5.2 ps, hold +2.8 ps,
electrical 13 of 13 items; `runs/excerpts/top-route7-signoff.txt`).
top-route-7 rebuilt both levels from an empty build folder after the
machine was replaced (flow of commit eb44b64 up to the top's timing ECO);
its electrical ECO and a last timing ECO of threshold-voltage swaps were
then redone with the flow of commits 914361a and 941e354 on the same
databases (records in `runs/top-route.rst`). The electrical ECO gives the
20 nets that cross the tile row twice the spacing: at twice the width as
well, its route had not converged (the kit's M2 to M5 take rectangles
only, and no width between one and five times the minimum).

The slew at the tiles' input pins, which sign-off does not judge, was
taken on next, in the electrical ECO on top-route-7's timing ECO layout.
top-route-8 (commits 5a5d32a and 1d712e3) gives every tile pin of each
broadcast net with one over 200 ps a BUFx4 of its own just outside the
tile, and those more than 70 µm from their net's driver a BUFx8 halfway
(3,125 and 785 cells); the last timing ECO's hold swaps aim at 12 ps. In
its flat timing no cell inside the tiles is over the slew limit any more
(186 at SS on top-route-7; `runs/excerpts/top-route8-flat.txt`), but its
whole sign-off run (started at 1d712e3) ended in SIGNOFF FAIL on
electrical alone: one pin, `eco_slew_575/A` at 388.6 ps at SS, the buffer
that the same stage puts beside a clock gate's scan enable, 84 µm from
its driver (28 checks passed; `runs/excerpts/top-route8-signoff.txt`).
top-route-9 (commit fab9aa3) puts such a buffer halfway too: the flow's
sessions on its final layout read 0 cell pins over the limit at SS and
FF, setup +9.85 ps and hold +5.10 ps at FF, and every tile pin under
260 ps. Its whole sign-off run passed (above). The flow at HEAD makes
top-route-9's last timing ECO, and its electrical ECO but for one
setting: since commit 8d31ccf it takes cell loads from 260 ps up
(`ECO_SLEW_CELL_TARGET`), where top-route-9's took them from 300 ps; those
of top-route-7 are made with `ECO_SLEW_MACROS = 0` and without
`ECO_SLEW_REACH` and `ECO_LAST_HOLD_TARGET`, as at commit 0166d84.

The project's own checks on top-route-9's final netlists: four-state, scan
proof and shares pass (SLVT 1.88% of 489,312 cells, top 3.38%). Flat
timing (`runs/excerpts/top-route9-flat.txt`): func hold now passes at SS,
TT and FF (+2.4, +3.6 and +3.8 ps), func setup −39.0 ps at SS on the
`jet_valid` port paths as before, slew 4 pins over the limit, none inside
the tiles (the repeaters on tiles' `scan_out` nets, worst 482.5 ps at SS),
shift hold −13.4, −18.3 and −21.6 ps at SS, TT and FF, from `scan_in[0]`
into tile 0 and from the `jet_data` ports; skew across the tile registers
159.0 ps with OCV at SS, 111.4 ps at TT and 100.6 ps at FF. The scan shift
of the top (`make scan-shift-top`, started at f467c8b) passes: all 11
chains in three runs, 0 mismatches (`runs/excerpts/top-route9-scan-shift.txt`).
Power on the three workloads (`make -j3 power-workloads`, started at
f467c8b) passes: idle 4.1% (7.745 mW) and partial 44.3% (84.062 mW) of
189.835 mW at full load, standard cells, the SRAMs' 5.64 mW apart
(`runs/excerpts/top-route9-power.txt`).

The project's own checks on top-route-7's final netlists: the scan shift
of all 11 chains (three runs, 0 mismatches), the scan proof and the
four-state runs of both levels, and the shares pass. Flat timing fails in
all six sessions (`runs/excerpts/top-route7-flat.txt`): setup −37.3 ps
(func, SS, input paths whose port budget the flat session counts from the
mean over all registers, the tiles' included), hold −4.5 ps (func, FF,
from tile 13 to the head's pool registers, which the tile's views time at
+2.82 ps) and −19.8 ps (shift, FF, from the `jet_data` and scan inputs);
slew over the limit at 190 pins at SS, 186 of them the first cells behind
tile input pins on the broadcast nets, which sign-off's electrical check
does not judge, since it times each tile as a black box; and the skew
across all tile registers is 143.6 ps with OCV at SS (51.0 ps without)
against 100 ps. Power on the three workloads (`make -j3 power-workloads`,
started at 0166d84) passed on top-route-7's final netlists and SPEF too: idle
4.1% and partial 44.2% of 188.1 mW at full load (standard cells; the SRAMs'
5.64 mW apart; `runs/excerpts/top-route7-power.txt`).

`make signoff` was started whole in a fresh clone of commit f467c8b with
an empty build folder, at 20:46 UTC on 2026-12-27, beside other runs. It
built both levels to GDS by 01:00 UTC (4 hours 14 minutes at 8 threads);
the tile's netlist, DEF, LEF and SS Liberty came out byte for byte those
of tile-route-4, and the top's synthesis (source paths apart) and global
route those of top-route-7, while the top's first detailed route
differed a little from top-route-7's (883,882 µm of wire and 656,373
vias, as top-route-3's, against 883,833 µm and 655,912), so the clean top
is a layout of its own (top-rebuild-1). The tile's whole sign-off in it
ended in SIGNOFF PASS (26 passed). The top's failed electrical: 2 pins
over the 320 ps slew limit, worst `u_broadcast.u_gap_gate.u_icg/SE` at
331.9 ps at SS (`runs/excerpts/rebuild-f467c8b-signoff.txt`). Both pins
had been under the electrical ECO's 300 ps aim on its input; its own
route of the whole layout moved them up by 48.4 and 30.3 ps. The flow
now aims that stage's cell loads at 260 ps (`ECO_SLEW_CELL_TARGET`,
commits 5fc8e83 and 8d31ccf).

top-rebuild-2 is that rebuild's top redone from its timing ECO layout
with the 260 ps aim (electrical ECO, last timing ECO, final, GDS), in the
same clone. `make signoff` (the Makefile of commit 5b99415, with the
checks side by side) then ran on it to its end, with both levels up to
date: the tile's sign-off PASS, the top's whole `signoff run` SIGNOFF
PASS (29 passed; setup +6.6 ps, hold +0.8 ps, electrical 13 of 13), power
PASS (idle 4.1%, partial 44.3% of 189.819 mW), scan shift PASS (11 of 11
chains, three runs, 0 mismatches), scan proof, four-state and shares PASS,
and flat timing FAIL (setup −41.1 ps and hold −4.2 ps at SS in func, shift hold −14.0 to −19.6 ps, 4 `scan_out` repeaters over the slew limit, and tile register skew 152.7, 107.7 and 99.7 ps with OCV at SS, TT and FF); so `make signoff` failed,
on flat timing alone (`runs/excerpts/rebuild2-make-signoff.txt`,
`runs/top-route.rst`; picture
`runs/first-pass/tag_top_rebuild2_final.png`). Its start at 04:41 UTC ran
the tile's sign-off and power; the kernel ended its top sign-off for
memory when a detailed route was started beside it, and its start at
06:24 UTC took the tile and power from their kept status and ran the rest
in 2 hours 9 minutes (06:24 to 08:33 UTC). top-rebuild-2 is
built by the flow at HEAD (from the rebuild's timing ECO layout on) and
signed off; top-route-9 stays the layout of record named in this README,
whose own checks and flat timing were run at length, and top-rebuild-2
is its equal in sign-off, with skew 152.7 ps at SS against 159.0.

The skew across the tile registers (159.0 ps with OCV at SS on
top-route-9, against 100 ps) is taken on next. Most of it is the OCV on
the clock path below the trunk's root, which no two tiles share (770.7 ps
to tile 6's registers on top-route-9, 92.5 ps of OCV at SS). Two ways
to shorten that path were tried:

- Routes. In global routes of top-route-7's CTS database
  (`runs/top-route.rst`, trunk routing studies), the router's
  `-resistance_aware` flag put the tile gates 313 to 341 ps below the
  root at SS, against 414 to 559 ps with the stock router. top-route-10
  ran the top so: on its first detailed route's extraction the gates
  stood 368 to 409 ps below the root (top-route-7: 471 to 577 ps), their
  skew with OCV 80.6 ps (157.2 ps). Its route ECOs needed the setup
  repair without buffer removal (GRT-0703 otherwise), and its timing ECO
  ran, but the detailed route of its electrical ECO did not converge on
  those guides (915 violations after sixteen iterations, 41 minutes an
  iteration, where top-rebuild-2's went to 0 in nine); it was stopped
  and is not run further. The resistance-aware guides carry much of the
  wire to M6 and M7, with a fifth more vias. Why that route alone did
  not converge was not found there; the slow routes of top-route-11's
  route ECOs were later traced to the SRAM gap (below).
- Faster clock cells. Since commit 1205cd2 both levels build their
  clock trees of SLVT cells (the tile: BUFx16f root, x8/x12/x16f
  buffers, ICGx4 gates; the top: BUFx16f trunk, ICGx5 tile gates, SLVT
  tree and gates), and the tile's timing ECO leaves clock cells' flavours
  alone and slows early leaves (`ECO_CLOCK_TRIM`). tile-route-5, the
  tile so rebuilt from tile-route-4's placement, has its registers at a
  mean of 203.2 ps at SS on its extraction (236.5 ps) with 58.0 ps of
  skew with OCV inside the tile (58.6 ps); its whole sign-off run passed
  every check but record (setup +7.5 ps, hold +6.6 ps; its power, 9.80
  mW on the workload's stream, is 3.3% over tile-route-4's recorded
  9.49 mW, and the record allows 2%). The top's SLVT trunk puts the tile
  gates some 80 ps nearer the root on the placement estimate (239.4 to
  244.4 ps against 320.1 to 325.7 ps, gate skew with OCV 34.4 against
  41.5 ps; `runs/top-route.rst`, clock tree flavour studies).
  top-route-11 ran the top of commit 1205cd2 on tile-route-5's views
  from top-route-10's placement and was stopped in its second route
  ECO's detailed route. Its first route ECO's layout was measured
  instead (`runs/top-route.rst`): the tile gates 305.8 to 335.5 ps
  below the root at SS (29.7 ps apart), and in flat timing in func mode
  at SS a tile register skew with OCV of 120.4 ps (top-route-9: 159.0
  ps; `runs/excerpts/top-route11-route-eco-flat.txt`), 54.3 ps without
  OCV. The trunk's arrivals had moved alike for every tile between the
  two routes (within 2.8 ps); the trims had not, because each delay
  buffer added 39 to 43 ps where the route ECO's session took 32 ps.
- Finer trims. Since commit 7ec7238 both timing ECOs trim the tiles'
  clock pins by the masters of each pin's own clock cells (flavours
  after the last route, other buffer sizes before it), and the second
  route ECO trims again. In top-route-12 (top-route-11 from its first
  route ECO layout) the timing ECO took the pins from 46.5 to 11.2 ps
  apart at SS; with the cost of commit 4fbfd25 the same trim reached 4.0
  ps in a study session on the same layout. top-route-12's timing ECO
  route was still running when this README was written: it has no final
  layout, sign-off or flat timing yet.
- The SRAM gap. The detailed routes of the route ECOs converged slowly
  because of hold buffers in the gap between the SRAMs: the SRAMs took
  the clock 241 ps before the registers of their read data, and the
  first route ECO of top-route-11 put 484 hold buffers there; 480 of the
  520 violations left after four iterations of a rerun of its second
  route lay in that gap. Commit 559225c clocks each SRAM behind delay
  buffers (two since commit d4405f0); top-route-13, the top from the
  floorplan with the gap widened to 36.288 µm (commit 090690f; the
  placer filled the extra room) and that delay, added 242 hold buffers
  in its first route ECO against 1,466, and that route ECO's detailed
  route went to no violation in seven iterations, against nineteen
  (`runs/first-pass/tag_top_route13_route_eco.png`, drawn by cell class
  as the final layouts are; `runs/excerpts/top-route13-route-ecos.txt`).
  Its setup is worse, though: its second route ECO read −124.2 ps on
  the first one's extraction (top-route-11: −47.6 ps). Its later stages
  were running when this README was written.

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
| gate-level runs | pass from three random starts and all ones | tile: 16 of 16; top: 20 of 20 | tile sign-off at 90c37b3; top: sign-off run on top-route-9, started at fab9aa3 | met on both routed netlists |
| core clock 1.0 GHz, tile | slack ≥ 0, SS and FF, extracted | setup +16.4 ps, hold +3.8 ps; tile-route-5 (SLVT clock tree): setup +7.5 ps, hold +6.6 ps | tile-route-4, 82a7def (flow a4c9ea5); tile-route-5, 82a7def (flow ef4e8fe, settings of 1205cd2), in its sign-off run | met |
| core clock 1.0 GHz, top | slack ≥ 0, SS and FF, extracted | slack passes at every corner and mode on the tile's views (42 of 42 items; setup +9.8 ps, hold +5.1 ps); flat: setup −39.0 ps (func, SS, `jet_valid` port paths), func hold +2.4 ps (SS) and +3.8 ps (FF), shift hold −21.6 ps (FF) | sign-off run on top-route-9, started at fab9aa3; flat: `make flat-timing-*` sessions on top-route-9 at fab9aa3 | met in sign-off; flat timing open |
| slew, top | at most 320 ps at every pin | 0 pins over in both modes at SS, TT and FF (worst 309.0 ps at SS); in flat timing, 0 cells behind the tile input pins over (top-route-7: 186 at SS, worst 700.3 ps), and 4 repeaters on tiles' `scan_out` nets over (worst 482.5 ps at SS) | sign-off run and flat timing sessions on top-route-9, fab9aa3; top-rebuild-1, in `make signoff` from a clean clone of f467c8b: 2 pins over (331.9 ps at SS, `runs/excerpts/rebuild-f467c8b-signoff.txt`); top-rebuild-2 (flow of f467c8b to its timing ECO, then of 8d31ccf, with the electrical ECO aimed at 260 ps): electrical 13 of 13 in its whole sign-off run in `make signoff` of 5b99415 (`runs/excerpts/rebuild2-make-signoff.txt`) | met in sign-off on top-route-9 and top-rebuild-2; open for the 4 `scan_out` repeaters in flat timing |
| clock pin slew and port register skew, top | 60 ps at TT; port registers within 50 ps of the mean | clocks passes (16 of 16 items) | sign-off run on top-route-9, started at fab9aa3 (top-route-7: worst register clock pin 45.3 ps at TT, port registers within 37.1 ps of core_clk's mean) | met |
| layout checks, top | drc, lvs, routing and parasitics clean | all pass (drc on 419 of 2,093 windows, as sign-off draws them) | sign-off run on top-route-9, started at fab9aa3 | met |
| scan shift, top | every chain shifts | 11 of 11 chains, three runs, 0 mismatches | `make scan-shift-top` on top-route-9, started at f467c8b (and on top-route-7, 445b5a3) | met |
| tile cells | 24,000 planned | 25,989 synthesized | tile-route-4, 82a7def | within 8% |
| top cells | 17,000 planned, corrected to 45,000 | 45,644 synthesized | top-cts-2, 805629b; the same netlist in top-route-3 | plan corrected |
| tile utilization | 58% | 57.9% (3,491.1 of 6,031.7 µm²) | `make shares` on top-route-7's tile (as tile-route-4), 445b5a3 | met within 3 points |
| channel between tiles | at most 10 µm | 6.48 µm | `make shares` on top-route-7, 445b5a3 | met |
| SLVT share | at most 28% of cells | 1.88% of 489,312 cells (tile 1.66%, top 3.38%) | `make shares` on top-route-9, fab9aa3 | met |
| skew across tile registers | at most 100 ps | 159.0 ps with OCV at SS, 111.4 ps at TT, 100.6 ps at FF (top-route-7: 143.6, 122.2 and 119.3 ps) | `make flat-timing-*` sessions on top-route-9, fab9aa3; top-rebuild-2 (flow of f467c8b to its timing ECO, then of 8d31ccf) in `make signoff` of 5b99415: 152.7, 107.7 and 99.7 ps; top-route-11's route ECO layout (SLVT trees, 1205cd2), func at SS only: 120.4 ps | open |
| static IR drop | 1% tile, 2% top | tile passes; top passes (top-route-7: 1.16%, 8.1 mV, VSS; VDD 1.08%) | sign-off of tile-route-4 (90c37b3); sign-off run on top-route-9, started at fab9aa3 | met |
| tile power | | 9.49 mW on the workload's stream; tile-route-5: 9.80 mW | sign-off of tile-route-4, 90c37b3; sign-off run of tile-route-5 (commit f303509, flow scripts as ef4e8fe) | measured |
| idle and partial power | at most 15% and 55% of full load | idle 4.1% (7.745 mW), partial 44.3% (84.062 mW) of 189.835 mW (standard cells, SRAMs' 5.64 mW apart) | `make -j3 power-workloads` on the final netlists and SPEF of top-route-9 (its tile as tile-route-4), started at f467c8b | met |
| gated flops | at least 90% | 98.24% (31,461 of 32,026) | `make shares` on top-route-9, fab9aa3 | met |

The locked limits give planned sizes of 48,000 cells for the tile and 34,000
for the top, twice the 24,000 and 17,000 of the requirements; the size check
is run against the locked figures as they stand.

Open work, in order: the skew across tile registers, for which the
unshared clock path below the trunk's root must fall by some 250 ps and
the tiles come within some 10 ps of each other (`signoff/pending`):
top-route-13 (SLVT trees, SRAM clock delay, tile trims) is to be
finished, signed off and timed flat, with top-route-12 as the check on
the trims; the core reset's retiming register, which top-route-13's
tree clocked 209 ps after the pool registers that it feeds, is to be
looked at first; the flat
timing misses, which are port paths whose budget flat timing counts from
the mean over all registers, and hold from the `jet_data` and scan
inputs in shift mode (top-route-9: −21.6 ps at FF from `scan_in[0]` into
tile 0): a hold margin at the tile pins and the input registers of some
25 ps, which needs a route, is the next step, and func hold across the
tile edges, which passes on top-route-9 by 2.4 ps at SS, but moved by
some 10 ps between top-route-7 (−4.5 ps at FF), top-route-8 (−7.9 ps at
SS) and top-route-9, needs that margin too; the four repeaters on tiles'
`scan_out` nets, over the slew limit in flat timing only (482.5 ps at
SS), which a buffer at the tile's pin would mend; and a whole `make signoff` from a clean checkout
in one go: the flow (4 hours 14 minutes) and the checks (some 2 hours
side by side) have each run to their end, on top-rebuild-1's and
top-rebuild-2's layouts (above), but not yet both in one run at the
flow at HEAD. The repair on the routed layout still loses about 100 ps
of setup after its route in each round, because long nets extract at up
to twice their Steiner estimate; the timing ECO on the extraction closes
setup and hold in its place, and each route of the whole layout after it
moves hold by some 9 ps (top-route-7: +3.8 to −5.2 ps), which the last
ECO's swaps mend. The electrical ECO stage repeats blocks of the timing
ECO's apply and route stages, and logs one line for each pin that it
leaves, some 900 lines a run.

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
its inputs change (delete it to run the check again). The flow takes
about 4 hours 15 minutes from an empty build folder at 8 threads; the
checks after it took 2 hours 9 minutes for the six that the last start ran, with the tile's sign-off (14 minutes) and power (95 minutes) taken from an earlier start (run in
`runs/top-route.rst`, the rebuild's `make signoff`). The top's sign-off
run took about an hour alone and 1 hour 44 minutes beside the other checks; nothing else heavy should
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
and hold repair with a 20 ps margin, `route_eco_repair.odb`), the detailed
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
