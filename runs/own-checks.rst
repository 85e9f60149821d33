The project's own checks
========================

Each check below is a make target (``flow/checks_*.mk``) that exits non-zero
on a miss, a missing input or an unparsed result. Each was run once on a
bad input and failed.

Scan shift (``make scan-shift``)
--------------------------------

``scripts/scan_shift.py`` traces every chain from ``SI`` to ``QN`` in the
netlist, then shifts a zero fill, a marker and random bits through it in
Icarus on the kit's RVT cell models, and checks the length, the polarity and
every bit. Verilator was not used, because in a two-flop test it gave the
kit's UDP flop the new value at the same edge.

============================ ==================================================== ==========
netlist                      result                                               time
============================ ==================================================== ==========
routed tile (tile-route-4)   1,403 flops traced and measured, 4,218 bits, no miss 3.0 min
placed top with placed tile  all 11 chains, measured = traced, no miss            79.6 min
============================ ==================================================== ==========

The placed top's chains 0 to 7 hold 2,806 flops each, chain 8 4,401, chain 9
3,564 and chain 10 (``ring_clk``) 1,600. Bad inputs: an ``SI`` tied to 0 (the
trace reports the tie, the simulation misses the marker), two ``SI`` nets
swapped (a loop of 350 flops outside every chain), a missing netlist. The
top's run on the routed top is not done yet.

Scan-port proof (``make scan-proof``)
-------------------------------------

``scripts/scan_proof.tcl`` cuts every register, builds a miter of two copies
that differ only in ``scan_in`` (bits 0 to 9 at the top) with ``scan_en`` at 0
and proves with ``sat`` that every register's data, clock, set and reset,
every clock-gate, SRAM and tile input and every output but ``scan_out`` is
the same. It also proves each tile's ``scan_en`` 0 at the top, and must find
a counterexample with ``scan_en`` at 1. Passed on the routed tile (102 s) and
the placed top (288 s). Bad inputs: the first flop's ``SE`` tied to 1, and a
NAND2 input rewired to ``scan_in``, both found.

Four-state run (``make four-state``)
------------------------------------

``tb/four_state_tb.sv`` starts every net unknown in Icarus, applies both
resets for their minimum length with the clocks running, idles about 300
cycles and sends five jets. No control output may be unknown after reset:
``dec_valid``, the ring outputs, ``scan_out``, and the decision bits 15:8 of a
valid word (the score bits stay unknown, because the weight SRAMs are not
loaded). On the tile it checks ``res_data``, ``west_out`` and ``east_out`` from
the first kept jet and ``scan_out`` from reset. The third routed tile failed,
because its chain ended on a flop without reset and ``scan_out`` stayed
unknown; the fourth, with the gated scan output, passes. Bad inputs: a bench
that never asserts reset, and a netlist copy with one reset input cut, both
fail.

Flat timing (``make flat-timing``)
----------------------------------

``scripts/flat_timing.tcl`` reads both netlists, links the top, reads the top
SPEF and the tile SPEF once for each of the sixteen copies, then the mode's
SDC, and reports setup, hold, unannotated nets and the spread of clock
arrival over every tile register, one sta session for each mode and corner.
When this record was first written it had run only as a trial (placed
top, routed tile), which always fails: inside one tile the clock arrives
within 28.7 ps at SS. It has since run on the final layouts of
top-route-3, top-route-5, top-route-6 and top-route-7 (``excerpts/``, and
top-route.rst), and since commit d41c81f it also judges slew at every
pin, the tiles' inside included, tie nets left out. Bad inputs: a
missing tile SPEF, a tile SPEF with 200 nets removed (3,200 unannotated
drivers), the top SPEF given as the tile's, and a netlist with two drivers
on a port, each failed; for slew, the routed top of top-route-7 before its
repairs failed with 447 pins over the limit
(``excerpts/flat-slew-bad-input.txt``).

Power on three workloads (``make power-workloads``)
---------------------------------------------------

The unchanged bench runs the idle, partial and workload tests on the
untraced netlists in Verilator and records every input change and the
outputs at each falling core edge; a second build replays the recording into
the traced netlists, must match every output sample, and writes the activity
over the stream window. OpenSTA computes power at TT with the tile netlist
linked sixteen times. The bench could not drive a traced netlist directly:
Verilator 5.046 stopped with an internal error (V3Localize) at the bench's
fork. On the routed tile with the placed top of top-cts-2 (no top tree, no
parasitics, so not a final figure) every pin had activity, and standard-cell
power was 3.05 mW idle, 59.4 mW partial and 146.2 mW full (idle 2.1%, partial
40.6%); the SRAMs add 5.64 mW from their typical-only view. Bad inputs:
lowered bars, an activity file without the top's cells (89.6% of pins), a
missing top SPEF, one replayed output flipped, a shorted netlist.

Shares (``make shares``)
------------------------

``scripts/design_shares.tcl`` counts flops whose clock traces back to an
integrated clock gate (31,461 of 32,026, 98.24%; the rest are 495 core
flops and 70 on ``ring_clk``), the SLVT share (1.63% over both levels, 1.66%
in the tile, 1.36% in the top), the tile utilization (57.9% with taps) and
the channels (6.48 µm between tiles, 1.08 µm to the bands), on the same
databases. Each bar was seen to fail on a bad input: a tile moved 4 µm, 30%
of the tile's cells swapped to SLVT, raised bars and a missing database. No
SDC limits clock-path slew, so there is no clock-slew check.
