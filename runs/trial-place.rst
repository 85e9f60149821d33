Trial placement of both levels
==============================

Both levels were synthesized with ORFS at the slow corner (LVT, RVT and
SLVT libraries, no adder map, ``-noabc``), every flop was swapped for its
scan flop, and the flow's own stages placed them: floorplan, power grid,
scan swap, timing-driven global placement, detailed placement with the
chains stitched by location. Timing is read after placement at the slow
corner with ideal clocks, 5% derates and 30 ps of setup uncertainty, by
``flow/report_timing.tcl``. The top is placed on the abstract of the placed
tile.

Tile
----

With LANES = 32 the placed tile had 28,596 cells and a worst slack of
−14.1 ps. With LANES = 24 (RTL of commit c865f90) it has 25,502 cells,
1,403 scan flops behind seven clock gates, and a utilization of 56% of a
6,032 µm² core against the target of 58% within 3 points::

    worst slack max -6.2
    tns max -40.9
    worst slack min -5.7
    cells 25502: LVT 6227, RVT 19039, SLVT 236 (0.9%)

    east_out[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  946.56  952.80   -6.24 (VIOLATED)
    operand[6]$_DFF_P_/D (SDFHx4_ASAP7_75t_R)  928.32  934.22   -5.91 (VIOLATED)
    channel[3].acc_sum[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  941.58  944.73   -3.15 (VIOLATED)

The worst paths are the layer round into the activation register (which
drives ``east_out``), the operand select and the accumulator, all within
1% of the period. The MAC and requantization paths, the ones that DR-9 and
DR-10 were about, meet within that margin.

Top, first placement
--------------------

The first placed top (RTL of commit c865f90) missed by 176.5 ps::

    worst slack max -176.5
    tns max -49263.2
    cells 48367: LVT 12794, RVT 32935, SLVT 2638 (5.5%)

    u_head.u_dense.lane0_operand[6]$_DFF_P_/D   932.73 1109.27 -176.54 (VIOLATED)
    u_frontend.u_cordic.g_lane[9].u_lane.x[12]$_DFF_P_/D  947.20 1123.34 -176.14 (VIOLATED)
    u_head.u_pool.tile_byte[3]$_DFF_P_/D   938.41 1107.98 -169.57 (VIOLATED)

Two causes were read off the paths. In the rotator, one control register
(``op_turn``) and the shared shift and direction registers drove all sixteen
lanes across the south band, about 450 ps of buffer chains, in the same
cycle as each lane's adder. In the head, a binary step counter was decoded
into wide selects and enables in the cycle that used them, with fanouts of
40 to 55, and the pool's channel select reached all sixteen tiles across the
row. Both were fixed in the RTL: the rotator's lane 1 now leads by one cycle
and each pair of lanes holds registered copies of the controls (commit
20072f3), and the head's step is one-hot with every select registered a
cycle ahead, a copy of the pool's select for each quarter of the row, and
compressor trees with prefix adders in its lanes (commit 491ae96).

Top, second placement
---------------------

On the RTL of commit 491ae96 the top misses by 19.7 ps, 2% of the period::

    worst slack max -19.7
    tns max -82.1
    worst slack min 9.9
    cells 46497: LVT 13896, RVT 32096, SLVT 505 (1.1%)
    flops 9573, of which scan 9565; clock gates 340

    u_sequencer.read_address[2]$_SDFFCE_PP1P_/D  946.26  966.00  -19.73 (VIOLATED)
    u_frontend.u_cordic.g_lane[9].u_lane.y[12]$_DFF_P_/D  941.90  947.38   -5.48 (VIOLATED)

=================== ============ ============
figure              first        second
=================== ============ ============
worst slack         −176.5 ps    −19.7 ps
total slack         −49,263 ps   −82 ps
cells               48,367       46,497
SLVT share          5.5%         1.1%
=================== ============ ============

The floorplan check passed on this database: pins on their edges, 16 tiles
in R0 with channels of 6.48 µm and no cell in a channel, both SRAMs with
their pin edges facing the gap, signals to M7 and supplies on M9, and all
eleven scan chains connected from ``scan_in`` to ``scan_out`` through all
9,400 scan flops.

Top, third placement
--------------------

The worst path of the second placement ran from ``u_distribute.count`` in
the south band to the sequencer's SRAM address register in the north band.
The sequencer holds its own copy of the kept count, but flat synthesis had
merged the two equal registers into the distribution's, so the sequencer's
loads crossed the tile row. Commit ca67003 keeps the sequencer's descriptor
block. Synthesis then merged the other way, the distribution's count into
the sequencer's register, which placement pulled towards the row, and the
miss stayed::

    worst slack max -24.2
    tns max -94.5
    worst slack min 8.7
    cells 47057: LVT 14373, RVT 32363, SLVT 321 (0.7%)

    u_sequencer.read_address[1]$_SDFFCE_PP1P_/D  941.30  965.47  -24.17 (VIOLATED)
    u_frontend.u_input.drop_headers[5]$_SDFFE_PN0P_/D  946.79  954.60   -7.81 (VIOLATED)
    u_head.u_dense.g_lane[7].value[19]$_DFF_P_/D  946.87  953.01   -6.13 (VIOLATED)

The path is 2.4% of the period, inside the trial target of about 5%. The
fix that follows from it is to keep the distribution's count as well, so
that each band has its own register. The floorplan check passed on this
database with all eleven chains through 9,565 scan flops.

=================== ============ ============ ============
figure              first        second       third
=================== ============ ============ ============
worst slack         −176.5 ps    −19.7 ps     −24.2 ps
total slack         −49,263 ps   −82 ps       −95 ps
cells               48,367       46,497       47,057
SLVT share          5.5%         1.1%         0.7%
=================== ============ ============ ============

Not run: clock trees, routing, parasitic extraction, the fast corner, hold
repair, and sign-off's timing.
