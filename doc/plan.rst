Watchet-TAG design plan
=======================

Watchet-TAG tags one large-radius jet per bunch crossing for one φ quadrant of
a Level-1 trigger. It is an ASAP7 hard macro clocked at 1.0 GHz, so a crossing
lasts 25 core cycles. A header and up to 24 constituents arrive each crossing,
and one 16-bit decision word leaves for each jet a fixed 120 cycles after the
jet's last word. The ports, word layouts, register map and the arithmetic are
given in the Watchet-TAG interface manual, which this plan does not repeat.

The macro has two levels. The top, ``tag_top``, holds the input stage, the
sorter, the rotator, the weight memories, the sequencer, the pool, the dense
head, the decision stage and the configuration ring. The tile, ``tag_tile``,
is one position of a one-dimensional convolutional network. It is hardened
once and placed sixteen times.

======= ============ ========= ======== ========= ===================================
level   module       instances planned  measured  contents
======= ============ ========= ======== ========= ===================================
top     ``tag_top``  1         45,000   45,383    front end, array control, head,
                                                  ring, two ``fakeram7_64x256``
tile    ``tag_tile`` 16        24,000   25,502    24 multiply-accumulate lanes
======= ============ ========= ======== ========= ===================================

The measured figures are the cells of the first ORFS synthesis of the top
(hardened tiles and SRAMs counted as one cell each) and of the placed tile.
The top was planned at 17,000 cells. Its units came out larger than that
plan allowed: the front end about 16,400 cells, the configuration unit about
7,200 with its 151 shadow bytes, 151 active copies and 256-bit buffer and
response, the head about 11,200 with its eight lanes, and the array side
about 6,800. The planned size is therefore corrected to 45,000. The tile
stays planned at 24,000, which LANES = 24 meets within 6%. With sixteen
tiles the macro holds about 453,000 cells.

Units
-----

================== ===================== ==========================================
module             level                 function
================== ===================== ==========================================
``tag_frontend``   top, south band       input register, crossings, centroid
                                         subtraction, insertion sorter, holding
                                         buffer, rotator, feature shifts
``arr_*``          top, both bands       feature distribution, sequencer, broadcast
                                         registers, tile clock gates, tile reset
``weight_memory``  top, north band       the two SRAM banks and their ports
``tag_tile``       tile                  three convolution layers of one position
``tag_head``       top, north band       pool, dense head, threshold, decision,
                                         output delay line
``tag_config``     top, north band       ring node, shadow registers, handshake,
                                         parameter-set control
``reset_sync``     top                   one reset synchronizer for each clock
``clock_gate``     both                  wrapper of the ASAP7 integrated clock gate
``sync_2ff``       top                   wrapper of a two-stage synchronizer
================== ===================== ==========================================

Pipeline
--------

Every stage takes one jet per 25 cycles and holds it for at most 25 cycles,
so two jets never meet in a stage. Each stage starts at a fixed edge counted
from the edge h that sampled the jet's header. Because processing is aligned to
the header while the jet's last word comes 0 to 24 edges after it, the output
delay line waits s_last more edges, and every jet sees the same latency L from
its last word.

=============================================== ================= ===========
stage                                           edges             cycles
=============================================== ================= ===========
crossing, input register and subtraction        h + 1 to h + 25   25
last insert into the sorter                     h + 26            1
rotator: load, 180° turn, 12 iterations, shifts h + 27 to h + 44  18
hand-over to the array                          h + 46            2
feature distribution (three registers)          h + 47 to h + 49  3
tile frame to the layer-3 results (LANES = 24)  h + 50 to h + 77  27
hand-over to the head                           h + 82            5
pool, dense head, requantization, threshold     h + 82 to h + 109 27
output delay line                               h + s_last + 120  s_last + 11
=============================================== ================= ===========

The edges h + 46 and h + 82 are fixed hand-over points between the front end,
the array and the head, set in the design package, so that each unit can be
timed on its own. The array pass needs 27 slots with LANES = 24 and 22 with
LANES = 32. The hand-over at h + 82 holds for both, so L does not depend on
LANES.

Tile schedule
-------------

With G = LANES / 8 lane groups, each MAC cycle takes G (input channel, tap)
pairs. Layer 1 has 12 pairs and layers 2 and 3 have 24.

LANES = 32 (G = 4, 15 MAC cycles):

====== =================== ==============================================
slot   bus word            tile action
====== =================== ==============================================
0      layer 1 parameters  bias into the accumulators, scale and shift held
1–3    layer 1 MAC         own features, west, east
4      layer 2 parameters  layer 1 product, layer 2 bias in
5      idle                layer 1 shift, round and clamp
6–11   layer 2 MAC         own tap (6, 7), west (8, 9), east (10, 11)
12     layer 3 parameters  layer 2 product, layer 3 bias in
13     idle                layer 2 shift, round and clamp
14–19  layer 3 MAC         as layer 2
20     idle                layer 3 product
21     idle                layer 3 results into the result register
22–24  idle
====== =================== ==============================================

LANES = 24 (G = 3, 20 MAC cycles):

====== =================== ==============================================
slot   bus word            tile action
====== =================== ==============================================
0      layer 1 parameters  bias into the accumulators, layer 3 product of
                           the previous jet
1–4    layer 1 MAC         layer 3 results of the previous jet in slot 1
5      layer 2 parameters  layer 1 product, layer 2 bias in
6      idle                layer 1 shift, round and clamp
7–14   layer 2 MAC         own tap (7, 8 and part of 9), then west, east
15     layer 3 parameters  layer 2 product, layer 3 bias in
16     idle                layer 2 shift, round and clamp
17–24  layer 3 MAC
====== =================== ==============================================

With 24 lanes the last two steps of layer 3 fall into slots 0 and 1 of the
next frame. The product and result registers are separate from the
accumulators, and each jet's parameters come in its own words, so two jets
never share a register or a word. The neighbour activations are registered at
the receiving tile, one cycle after the sending tile writes them, and the own
tap is always used first, which hides that cycle.

Both schedules fit 25 slots. The first synthesis gave 25,711 cells with 24
lanes and 30,016 with 32, so LANES = 24, the count nearest the planned
24,000, is built.

Tile structure
--------------

Each lane group has an 8-bit operand register, loaded at the start of its
MAC slot from the tile's own activations, ``west_in`` or ``east_in`` through
a select decoded from the bus operation one cycle ahead, and held while the
group is idle. The neighbour activations are therefore registered on the
receiving side, in the operand registers, and the own tap takes the round
result directly, so a layer starts in the slot after its inputs are rounded.
Each product is formed as radix-4 Booth rows of the signed weight, whose
constant offsets are folded into the accumulator's start value, and a tree of
3:2 compressors adds the rows of all groups into the channel's carry-save
accumulator. No carry propagates in the accumulate loop.

Requantization takes two cycles from registers. The first resolves the
accumulator, multiplies it by the held scale and adds the rounding half, and
keeps the product in carry-save form. The second resolves the product,
shifts it and clamps it into the activations or the results. The tile's seven
clock gates cover 99% of its flops, and only 11 control flops have a reset.

Front end and head
------------------

The rotator's sixteen lanes hold the sorted list through the rotation, so the
next jet is sorted into the sorter while the current one rotates and no
separate holding buffer is needed. Lane 1 steers the rotation and runs one
cycle ahead of the other fifteen, and each pair of lanes holds registered
copies of the direction, selects and shift amounts, so no control signal
crosses the south band within a lane's adder cycle.

The pool reads one channel of every kept tile per cycle while the tiles hold
their results, with a copy of its channel select for each quarter of the row.
The head runs eight multiply-accumulate lanes, each with a product cycle and
a sum cycle, and a shared requantizer, under a one-hot step whose selects are
registered one cycle ahead of their use.

Number formats
--------------

================== ============ ================================================
quantity           format       notes
================== ============ ================================================
pt                 u16          0.25 GeV per code
η, φ, Δη, Δφ       s12          2π/4096 rad per code, Δη saturated, Δφ wrapped
rotator vectors    s14          gain of 1.647 not removed
features           u8           η′ and φ′ offset by 128
weights            s8
activations        u8
biases             s16          sign-extended into the accumulator
accumulators       s24          carry-save in the tiles
scales, shifts     u8, u5       requantization, rounding half up
pool sums          u12          16 × 255 = 4080
score, thresholds  u8
================== ============ ================================================

The largest accumulator value is below 2^23 in every layer: 24 products of
127 × 255 plus a bias of 32,767 in the convolutions, and 8 products of
4080 × 128 plus the bias in the first head layer.

Clocking
--------

``core_clk`` runs at 1.0 GHz and clocks everything but the ring node and the
shadow registers, which run on ``ring_clk`` at 200 MHz. The two clocks are
asynchronous. In the ``shift`` mode both run at 100 MHz with ``scan_en`` at 1.

Data crosses between the clocks only as held data under one four-phase
handshake, whose request and acknowledge each pass a two-stage synchronizer,
and as shadow parameters that the core copies only while the ring is locked.
The ring reset also reaches the core through a two-stage synchronizer.

The clock enters on the west edge and runs east along the north band as a
balanced trunk. A clock gate in the top drives each tile's clock pin, so an
idle tile draws no clock power. Inside the tile and the top, every register
group that loads on an enable sits behind an integrated clock gate, whose test
enable is ``scan_en``.

The tile's port budgets count from the tile's own mean register arrival, so
the top clocks its registers when the tiles' registers see the clock. Five
repeaters carry the clock from the port to the centre of the north band.
There it splits into the top's own tree and a four-level binary trunk to the
sixteen tile gates, which stand right above their tiles' clock pins, with
each trunk buffer midway between its two branches. Delay buffers at the
centre then bring the side that is early to the other within 15 ps, where
the tiles' side is the tile-pin arrival plus the routed tile's mean latency
(195 ps at SS). Inside the tile the tree builder balances the seven gated
branches against each other.

The SRAMs hang on the trunk beside the nearest tile gate, not on the top's
tree. Their inputs need 50 ps of hold, and on the tree builder's own macro
tree they were clocked after the registers that drive them. On the trunk
they see the clock before the top's registers: on the final layout at SS
at 1,122.5 ps (bank 0) and 1,044.8 ps (bank 1), against a mean of 1,200.4
ps at the registers of their read data. Their inputs then meet hold with
15.5 ps to spare at FF. The read data, which leaves 218 ps after the
clock, keeps 245 ps of setup slack at SS but needs hold buffers: 531 of
them lie in bank 1's read data cone, 438 at its pins
(``flow/study/sram_clock.tcl`` on rebuild-3's final layout,
runs/top-route.rst).

Resets
------

Each clock has one reset synchronizer, ``reset_sync``. Its first two flops
assert asynchronously and release synchronously, and two plain flops follow,
so that both edges of the internal reset fall on a clock edge. Every other
register has a synchronous reset or none. The core reset reaches the tiles
through two more register stages of equal length, so all tiles leave reset in
the same cycle, and every core clock gate is held open while that pipeline
carries reset, because a synchronous reset acts only on a clock edge.

The core reset alone clears the jet pipeline, the core side of the handshake,
the counters and the parameter-set control, and sets the core-reset status
bit. The ring reset alone clears the ring node, the ring side of the handshake
and the ring's copy of the core status, and the core drops a pending swap when
it sees it. Neither reset touches the shadow registers or the SRAM contents.

The minimum length of each reset is 8 cycles of its clock. That covers the two
synchronizer stages that assert it, the two retiming flops, the tile pipeline
of two stages, and the synchronous reset itself, with one cycle of margin. For
the ring reset it also covers the core's synchronizer, which sees the ring
reset within three core cycles, much less than one ring cycle.

Scan
----

Each tile has one chain, and the top joins the tiles in pairs, so chains 0 to
7 run through tiles 2k and 2k + 1. The top has two core chains (8 and 9) and
one ring chain (10), eleven chains in all. A chain holds one clock domain, and
no chain ends on a synchronizer's first stage. The reset synchronizers are not
scanned.

Floorplan
---------

The macro is a 4:1 rectangle. The jet finder faces the long south edge, the
global trigger the north edge, and the ring, clocks, resets and scan the west
edge. The sixteen tiles stand in one row in R0, position 0 at the west end,
with their clock pins on the north edge, so that neighbours are always
adjacent.

The tile outline follows from its synthesis. Its cell area (3,182 µm²), with
the growth of the scan flop swap (102 µm²) and 6% for the tree and repair
buffers, fills 58% of a core of 6,002 µm². The tile's height is then solved
so that the whole macro comes out 4:1 with the planned bands, which gives

============================== ==========================
quantity                       value
============================== ==========================
tile core                      43.63 × 138.24 µm
tile outline                   45.79 × 140.40 µm
channel between tiles          6.48 µm (limit 10 µm)
row ends                       6.24 µm west, 6.29 µm east
north band                     52.0 µm
south band                     16.2 µm
margins                        1.08 µm
die                            842.4 × 210.6 µm
============================== ==========================

The top's north band is then made 16.2 µm taller, 68.04 µm, and the die
follows at 4:1: 907.2 × 226.8 µm, with row ends of 38.6 µm. The SRAMs block
M1 to M4 over their 33 µm width, and in the planned band they left 4 µm
beneath them, so only M6 carried the buses that pass them; the first routed
trial of the top overflowed there (runs/top-clock.rst). The taller band
leaves about 21 µm of all horizontal layers under each SRAM. The tile keeps
the outline solved with the planned band.

The north band holds both SRAMs at its centre (33.25 × 46.8 µm each), their
pin edges facing a gap of 24.2 µm that holds the read mux and the first
broadcast register. A gap of 36.3 µm was tried, and the placer filled the
extra room with more logic (runs/top-route.rst, top-route-13). Around them sit
the broadcast registers, the sequencer, the pool, the head, the decision
stage, the ring node and the parameter registers. The south band holds the
input stage, the sorter and the rotator at its centre and the feature
registers of each tile. The broadcast word is registered at the SRAM gap and
again at the middle of each half of the row, so every tile receives it after
the same number of registers and no stage crosses more than about 210 µm. The
feature distribution and the pool's channel select follow the same rule. The
flow holds the half registers of the broadcast word and the pool's four
channel selects at those places during global placement, since the placer
alone pulled them to the SRAMs.

Tiles route on M1 to M6 and have their supply pins on M6 straps. The top
routes on M1 to M7, with only M7 over the tiles, and its power grid has M7
straps at a pitch of 10.8 µm over the whole die, an M8 mesh at 21.6 µm and
M9 straps at 43.2 µm, which carry the supply pins. The IR drop limit of 3%
is shared as 2% for the top and 1% for the tile.

Power
-----

A tile's clock gate in the top is open only while a jet that keeps the tile
is in its frame, and an empty jet drives no broadcast and reads no
convolution word, so idle crossings cost little more than the clock trunk and
the always-on control. Inside the tile seven clock gates cover 99% of the
flops, and about 95% of the top's flops sit behind its 325 clock gates. The
power of the three workloads is measured on the final netlists and
parasitics by the project's power check; the README gives the figures.

RTL freeze
----------

The RTL is frozen at commit 805629b. Its last changes were made for reports
of the routed tile and the placed top: a kept copy of the MAC enable for each
tile channel, and kept copies of the jet count in the sequencer and the
distribution. A later change needs a reason from a report, a review or a
failing test.
