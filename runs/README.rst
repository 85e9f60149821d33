Runs
====

Every run that decided something, newest last. Slack is at the slow corner
(SS, 0.63 V, 100 °C) with 5% derates and 30 ps of setup uncertainty: for
placed runs with ideal clocks from the flow's placed timing report, for
routed runs with the built tree and the extracted SPEF from
``flow/final.tcl``, and for the CTS run from the repair's last line. Hold
is at SS for the routed runs too; the fast corner is in each record. Area is
the placed design area, macros and hardened tiles included. Overflow is the
global router's, DRC the detailed router's count at its last iteration.

============= ===== ======= ========= ======== ========= ========= ======== ======= ========== =================
run           level RTL     stage     WNS (ps) TNS (ps)  hold (ps) overflow DRC     area (µm²) record
============= ===== ======= ========= ======== ========= ========= ======== ======= ========== =================
tile-lanes    tile  550c45c synthesis                                                          tile-lanes.rst
tile-place-32 tile  (1)     placed    −14.1    −269.8    −1.5      not run  not run 3,786      trial-place.rst
tile-place-24 tile  c865f90 placed    −6.2     −40.9     −5.7      not run  not run 3,379      trial-place.rst
top-place-1   top   c865f90 placed    −176.5   −49,263.2 +12.8     not run  not run 114,064    trial-place.rst
top-place-2   top   491ae96 placed    −19.7    −82.1     +9.9      not run  not run 113,972    trial-place.rst
top-place-3   top   ca67003 placed    −24.2    −94.5     +8.7      not run  not run 114,028    trial-place.rst
bench-bringup top   1fbaa1d bench                                                              bench-bringup.rst
mutants-1     top   c865f90 mutants                                                            mutants.rst
mutants-2     top   9fe40dc mutants                                                            mutants.rst
ci-1          both  ca67003 CI                                                                 this table
tile-route-1  tile  c865f90 routed    −21.6    −235.4    +32.0     0        0                  tile-route.rst
tile-route-2  tile  c865f90 routed    −15.4    −81.8     +26.5     0        0                  tile-route.rst
tile-route-3  tile  82a7def routed    −6.7     −21.3     +18.0     0        0 (2)              tile-route.rst
tile-route-4  tile  82a7def ECO       +16.4    0         +8.4      0        0                  tile-route.rst
top-cts-1     top   805629b CTS       −211.5   −423.0    +10.0     not run  not run            top-clock.rst
top-cts-2     top   805629b CTS       −218.4   −917.7    +7.6      40,854   not run            top-clock.rst
top-dens-035  top   805629b placed    −22.8    −119.6    not run   36,339   not run            top-clock.rst
ci-2          both  805629b CI                                                                 this table
top-place-4   top   805629b placed    −507.6   −307,584  not run   67,190   not run            top-floorplan.rst
top-place-5   top   805629b placed    −102.6   −383.9    not run   9        not run            top-floorplan.rst
top-route-1   top   805629b GR        −202.9   −10,257   −63.1     0        (3)                top-route.rst
tile-signoff  tile  82a7def sign-off  +16.4    0         +3.8      0        0                  (4)
top-route-2   top   805629b GR        −158.9   −3,091    −43.9     0        not run            top-route.rst
top-route-3   top   805629b routed    −18.9    −70.9     −8.3 (5)  0        0 (6)              top-route.rst
top-route-4   top   805629b GR        −114.3   not read  −53.1     0        not run            top-route.rst
top-route-5   top   805629b routed    −28.1    −149.1    +13.9 (7) 0        0                  top-route.rst
top-route-6   top   805629b routed    +5.3     0         +7.1 (8)  0        0                  top-route.rst
top-route-7   top   805629b routed    +5.2     0         +11.0 (9) 0        0                  top-route.rst
top-route-8   top   805629b routed    +9.0     0         +3.8 (10) 0        0                  top-route.rst
top-route-9   top   805629b routed    +9.9     0         +16.6(11) 0        0                  top-route.rst
top-gr-study  top   805629b GR        (12)                         0        not run            top-route.rst
top-route-10  top   805629b routed    −106.0   not read  −39.0(13) 0        0                  top-route.rst
top-rebuild-1 top   805629b routed    (14)                         0        0                  top-route.rst
top-rebuild-2 top   805629b routed    −20.5    −84.8     +7.2 (15) 0        0                  top-route.rst
tile-route-5  tile  82a7def ECO       +7.5     0         +22.7(16) 0        0                  tile-route.rst
top-cts-study top   805629b CTS       (17)                                                      top-route.rst
top-route-11  top   805629b GR        −28.3    −61.8     −52.7(18) 0        not run            top-route.rst
top-gr-study2 top   805629b GR        (19)                         0        not run            top-route.rst
top-route-11b top   805629b route ECO (20)                         0        not run            top-route.rst
top-route-12  top   805629b route ECO (21)                         0        not run            top-route.rst
top-route-13  top   805629b floorplan (22)                                                     top-route.rst
rebuild-3     both  805629b routed    −20.5    −84.8     +7.2 (23) 0        0                  top-route.rst
============= ===== ======= ========= ======== ========= ========= ======== ======= ========== =================

The CI run ci-1 is ``.ci/run`` on a clean clone with an empty HOME: it
passed in 16 minutes on eight cores (bench and mutants of the top, bench
of the tile, the tile through placement with its checks, the floorplan
check, and the early runs on the placed tile and the synthesized top), with
the mutant miss open in signoff/pending.

The CI run ci-2 is ``.ci/run`` at commit 107d83d on a clean clone with an
empty HOME, with coverage added to the landing checks: it passed in 17
minutes. The run before it, at 980ceea, stopped in the placed views that
the top's synthesis reads, which 107d83d fixes, and the one before that, at
96b09d8, in the floorplan check's chain trace (check-floorplan-fault.rst).

The floorplan check was also run once on a database with a pin moved to the
wrong edge, and failed as it should (check-floorplan-fault.rst).

The overflows of top-cts-2, top-dens-035, top-place-4 and top-place-5 are
those of a global route with five extra iterations and congestion allowed;
for top-cts-2 it followed the flow's own global route, which had not
converged in 31 of its 100 iterations.

(2) The sign-off's own routing check found 8,055 markers on that layout,
because extraction had dropped the router's patches before the database was
written (tile-route.rst).

(3) The detailed router of top-route-1 stopped at its first iteration: the
SRAMs' pins were off the M4 track grid (top-route.rst).

(4) The whole sign-off run of the tile layout of tile-route-4 at commit
90c37b3, with the bench whose resets fall before the first clock edge
(e970c61): SIGNOFF PASS, 27 checks passed and 7 not applicable
(excerpts/tile-signoff-pass.txt).

(5) top-route-3's hold is sign-off's, at FF; the final stage's report at
SS alone read +2.1 ps. Its setup is that report's and sign-off's alike.

(6) The detailed router ended with no violations, but two clock trim nets
had no routing guides and were left without wires; sign-off's lvs and
parasitics checks name them (top-route.rst).

(7) top-route-5 is top-route-3's routed layout with the repair on the
routed layout built again in two rounds (flow of commits ff313ee to
82e9a4f): clock leaf and port register repairs, repair_design and a 20 ps
hold margin in the first, timing alone in the second. Its setup and SS
hold are the final stage's report; hold at FF read +7.3 ps in the flow's
own session on the final layout. Its whole sign-off run (commit f84dee3)
ended in SIGNOFF OPEN with 27 checks passed and slack (setup −28.0 ps at
SS) and electrical (11 slew pins at SS) open (top-route.rst).

(8) top-route-6 is top-route-3's routed layout with the route ECO of
commit 4f76eef (the placement estimate for the nets that its repairs
change, and the plain hold margin) and the timing ECO of commit 915399d on
its extraction: threshold voltages, one detour replaced, sizes, slew sizes
and hold swaps, then the route of the whole layout. Its setup and SS hold
are the final stage's report; hold at FF read +2.7 ps in the flow's own
session on the final layout. Its sign-off run (commit 29ffd5b) passed
slack at every corner and mode and left electrical open (24 slew pins at
SS) before the machine's out-of-memory handler killed it
(top-route.rst).

(9) top-route-7 is the first rebuild of both levels from an empty build
folder by the committed flow (commit 0c948ff and the electrical ECO stage
of eb44b64), after the machine was replaced: the tile as tile-route-4, the
top with a detailed route of its own, every repair and the timing ECO.
Its timing ECO's routed layout read setup −0.9 ps and hold +3.8 ps (SS and
FF together), and the electrical ECO's route at twice the width stood at
46 violations when that session's work landed. In the next session the run
went on from that layout with the flow of commits 914361a and 941e354: the
electrical ECO at twice the spacing (route 41.3 minutes, 0 violations)
and a last timing ECO of flavour swaps only. Its setup and SS hold are the
final stage's report; hold at FF read +2.82 ps in the flow's own session
on the final layout. Its whole sign-off run (started at 445b5a3) ended in
SIGNOFF PASS (excerpts/top-route7-signoff.txt, top-route.rst).

(10) top-route-8 is top-route-7's timing ECO layout with the electrical
ECO of commit 1d712e3 (a buffer for every tile pin of each broadcast net
with a tile pin over 200 ps, and a repeater halfway to those more than
70 µm from the driver: 3,125 BUFx4 and 785 BUFx8) and the last timing ECO
with its hold swaps aimed at 12 ps. Its setup and SS hold are the final
stage's report; hold at FF read +5.46 ps in the flow's own session on the
final layout. A first apply without the repeaters (5a5d32a) left 108 of
the new buffers' inputs over 320 ps at SS (top-route.rst).

(11) top-route-9 is top-route-8 with the electrical ECO of commit fab9aa3,
which also puts a far group of cell loads' buffer halfway to its driver,
run again from top-route-7's timing ECO layout. Its setup and SS hold are
the final stage's report; hold at FF read +5.10 ps in the flow's own
session on the final layout. Its whole sign-off run (started at fab9aa3)
ended in SIGNOFF PASS (excerpts/top-route9-signoff.txt, top-route.rst).

(12) top-gr-study is a set of global routes of top-route-7's CTS
database in sessions of their own (stock, trunk buffers moved up the
band, clock on M8, ``-resistance_aware``), read for the clock arrival at
the tile gates and the slack before repair; its figures are in
top-route.rst, under the trunk routing studies.

(13) top-route-10 is top-route-7's CTS database routed by the flow of
commit ea4a74f with ``ROUTE_GRT_FLAGS=-resistance_aware``. Its row is
the first detailed route's extraction read in one SS session (setup and
hold at SS, before the route ECO). Its route ECOs and timing ECO ran; the
detailed route of its electrical ECO did not converge (915 violations
after sixteen iterations) and was stopped; it is not run further
(top-route.rst).

(14) top-rebuild-1 is the top that ``make signoff`` built in a fresh clone
of commit f467c8b with an empty build folder; its first detailed route
differs a little from top-route-7's. Its final stage's report was not
kept (the clone's log was written over by top-rebuild-2). Sign-off: slack
42 of 42, electrical failed on 2 pins (excerpts/rebuild-f467c8b-signoff.txt).

(15) top-rebuild-2 is top-rebuild-1 from its timing ECO layout, with the
electrical ECO taking cell loads from 260 ps up (commits 5fc8e83 and
8d31ccf). Its setup and hold are the final stage's report at SS, whose
port budgets count from another reference register than sign-off's
session; sign-off's slack passed (top-route.rst).

(16) tile-route-5 is tile-route-4's placed database with the SLVT clock
tree and the timing ECO's leaf trim (flow of commits ef4e8fe and
1205cd2). Setup and hold are the final stage's report at SS; its whole
sign-off run read setup +7.5 ps and hold +6.6 ps and failed on record
alone, the tile's power 3.3% over tile-route-4's recorded figure; run
again with ``--record``, which wrote its figures to ``runs/signoff.csv``,
it ended in SIGNOFF PASS (tile-route.rst).

(17) top-cts-study is three tree builds of top-route-10's placed
database (LVT as before, SLVT with a BUFx12 trunk, SLVT with a BUFx16f
trunk), read for the tile gates' arrival below the trunk's root on the
placement estimate; its figures are in top-route.rst, under the clock
tree flavour studies.

(18) top-route-11 is top-route-10's placed database with the SLVT clock
trees of commit 1205cd2, on tile-route-5's views. Its row is the global
route stage's last report (after its repairs); it was stopped in its
second route ECO's detailed route (top-route.rst).

(19) top-gr-study2 is four global routes of top-route-11's CTS database
(stock and resistance-aware, clock on M4 to M7 or on M6 and M7), read
for the tile gates' arrival below the root and the slack before repair,
and a run of top-route-10's electrical ECO with stock incremental routes,
read for its detailed route's convergence; figures in top-route.rst.

(20) top-route-11b is top-route-11's first route ECO layout, measured in
study sessions: the tile gates 29.7 ps apart at SS, flat timing in func
mode at SS with a tile register skew with OCV of 120.4 ps
(``runs/excerpts/top-route11-route-eco-flat.txt``), the trims' delays by
master, and a detailed route of its second route ECO to four iterations,
read for where its violations lie (top-route.rst).

(21) top-route-12 is top-route-11 from its first route ECO layout with
the tile trims of commit 7ec7238; its timing ECO brought the tile pins
from 46.5 to 11.2 ps apart at SS; its route stood at one violation after
49 iterations when the session ended, and the run has no final layout (its
databases were lost with the machine).

(22) top-route-13 is the top from the floorplan with the SRAM gap of
commit 090690f, and from its tree on with the SRAM clock delay of commit
d4405f0 and the tile trims; its first route ECO added 242 hold buffers
(top-route-11: 1,466), and that route ECO's route converged in seven
iterations (top-route-11's: 19); its second route ECO read setup −124.2
ps and its route converged in seven iterations; its timing ECO was
running when the session ended, and the run has no final layout (its
databases were lost with the machine).

(23) rebuild-3 is one ``make signoff`` of both levels from an empty build
folder in a fresh clone of commit f1de7b7 (the flow of top-rebuild-2,
at 14 threads) on a new machine. Its setup and hold are the top's final
stage's report at SS, as top-rebuild-2's, every one of whose logged
figures it repeats; both sign-off runs passed, and ``make signoff`` failed
on flat timing alone (top-route.rst,
excerpts/rebuild3-make-signoff.txt).

The RTL column gives the commit whose RTL the run read. (1) is the tile's
RTL as it stood before commit 550c45c, with LANES = 32, which differs from
550c45c in the operand-select decode. The flow scripts of the placed runs are
those of commit 6bea026, which adds the flow, and its later fixes.
