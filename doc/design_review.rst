Watchet-TAG design review
=========================

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it. A second reading of the plan
against the requirements added DR-12 to DR-17, and design work added DR-18
and, from the first routed trials of the top, DR-19.
Each entry gives the failing case in short, its severity, the fix now in the
design, and the testbench run (``+test=NAME``) or flow run that covers it.

==== ============================================================= ======== ==========================================================================
id   failing case                                                  severity fix
==== ============================================================= ======== ==========================================================================
1    A tile past the count is gated and still drives the previous  high     Zeros are made on the receiving side. Each jet brings two kept flags to
     jet's activations and results into its neighbour and the               every tile, a kept tile forces its east operand to 0, and the pool masks
     pool.                                                                  positions past the count.
2    With no jets during reset, the tile clock gates stay closed   high     Every core clock gate is held open while the tile reset pipeline carries
     and no synchronous reset acts.                                         reset, and the minimum reset length counts that pipeline.
3    With 24 lanes, one parameter word would carry the last layer  high     Each layer's parameters travel in the word that opens the layer and are
     of one jet and the first layer of the next, from two sets.             held in the tile, and the kept flags move with their jet.
4    A core reset alone moves the bank select under an armed set.  high     A core reset clears the pending swap and the written marks and sets the
                                                                            core-reset status bit. A new set must be loaded in full before an arm.
5    A second run boundary soon after the first swaps back.        medium   Arming sets a pending flag in the core, which the swap clears in the
                                                                            cycle that starts it. Later boundaries without a pending arm are
                                                                            ignored and counted.
6    More than 24 words after a header break the fixed latency.    medium   A crossing is the 24 slots after an accepted header. Other words are
                                                                            dropped and counted, and the latency counts from the last word inside.
7    Feature saturation clips typical jets, and the rotator's      high     pt, η′ and φ′ are shifted right by ring parameters before saturation.
     gain is not absorbed.
8    12-bit pool sums do not fit an 8-bit head input.              medium   The first head layer takes the 12-bit sums into 24-bit accumulators.
9    The lane multiply-accumulate cannot close in one cycle with a high     The accumulators are kept in carry-save form and the partial products
     carry-propagate adder in its loop.                                     are reduced by a compressor tree, so no carry propagates in the loop.
10   The requantization multiply takes its scale straight off the  high     Scale and shift are held in a tile register, and the multiply runs from
     broadcast bus.                                                         registers in the cycle after the layer's last MAC word.
11   Empty crossings run the whole broadcast and break the idle    medium   A jet with no constituent reads no convolution word and drives no
     power limit.                                                           broadcast, and a half of the row past the count holds its registers.
12   A shadow SRAM write in flight when a swap starts lands in the high     The ring is locked from the arm request until a response shows no
     bank that is still in use.                                             pending or running swap, and the core refuses every SRAM access while a
                                                                            swap is pending or running.
13   A ring reset leaves the core's pending swap set, so a half-   high     The core synchronizes the ring reset and clears the pending swap while
     written set is swapped in at the next run boundary.                    it sees it.
14   An arm held through a core reset is acknowledged after the    high     The core itself refuses an arm unless every word of the shadow bank has
     reset without the reload check.                                        been written since the last swap or core reset.
15   After a swap, arming again activates a bank that was never    high     The written marks are cleared at every swap, so each arm needs a full
     written, or that holds the set before last.                            reload of the new shadow bank.
16   An empty jet carrying the token skips the array, so later     high     Every jet, empty or not, passes through every stage with its token, and
     jets mix sets, and its own score has no weights.                       an empty jet is scored by the head from zero pool sums.
17   The asynchronous assertion of a reset synchronizer reaches    medium   Two plain flops follow each synchronizer, and every synchronous reset
     synchronous resets inside a setup window and corrupts a                comes from the second, so both edges are synchronous.
     retained shadow register.
18   With 24 lanes, the head's weight words for one jet would be   medium   The array side reads the head's three words in free slots of the jet's
     overwritten by the next jet's reads while the head still               own frame into a staging register and copies them into the hand-over
     uses them.                                                             register with the jet, which holds them while the head uses them.
19   In the planned north band of 52 µm the SRAMs, which block M1  high     The top's north band is 68.04 µm and the die grows to 907.2 × 226.8 µm,
     to M4, leave 4 µm beneath them, so about 1,100 band nets               still 4:1; the tile keeps its outline. The half registers and the pool's
     cross the west SRAM on some 700 tracks.                                channel selects are held at the middle of their half or quarter.
==== ============================================================= ======== ==========================================================================

Coverage
--------

==== ===========================================================================
id   covered by
==== ===========================================================================
1    ``counts`` (counts falling 16, 12, 6, 1, 0 on consecutive jets), and every
     run's first jet after reset, which keeps 6 positions
2    ``core_reset`` and ``both_resets`` (resets of 8 cycles with no jets, then
     traffic); the four-state simulation is not written yet
3    ``swap`` (headers exactly 25 cycles apart, counts alternating 16 and 6, a
     swap inside the stream), run with LANES = 24
4    ``core_reset`` (swap, load, arm, core reset, run boundary; no jet passes
     until a full reload is armed and swapped)
5    ``swap`` (two boundaries 10 cycles apart, a boundary with nothing armed)
6    ``counts`` (counts 25 and 31, ``jet_valid`` held high), with the latency
     spread checked on every jet
7    ``values`` (constituents at 0.3 and 0.8 rad, pt up to 250 GeV, directed
     saturation)
8    ``values`` (the saturating set: sixteen positions at 255, largest weights)
9    the placed tile, whose MAC paths meet at the slow corner (tile placement
     record)
10   the placed tile, whose requantization paths meet at the slow corner
11   ``idle`` (no jets, then headers with count 0); the power figure on the
     three workloads is not measured yet
12   ``swap`` (an SRAM write in flight when a swap starts)
13   ``ring_reset`` (a ring reset with a swap pending, then run boundaries)
14   ``core_reset`` (an arm held through a core reset)
15   ``swap`` (after a swap, 63 words and an arm, then the 64th word and an
     arm, and reads of every word, which mark none)
16   ``swap`` (an empty jet that carries the token)
17   ``ring`` and ``ring_reset`` (a ring reset at each byte of a register
     write and in each cycle of a transfer)
18   every run with LANES = 24, whose head words come through the staging
     register
19   flow runs top-place-5 (9 overflows in a trial global route, from 67,190
     with the placer's routability mode) and top-route-2 (global route with no
     overflow); runs/top-floorplan.rst
==== ===========================================================================

Checked and found sound
-----------------------

The header and constituent packing, the decision word, the rotator's range
after the 180° pre-rotation (at most 4,770 in 14 bits), the accumulator bounds,
the 12-bit pool, the mass bins, the pt ties, both slot schedules, the SRAM
slots of the array and the head, and the latency of 120 cycles within the
limit of 128.
