Tile lane count
===============

LANES is the sizing parameter of the tile. The planned tile has 24,000
cells, and the rule is to take the lane count (24 or 32) whose first
synthesis comes nearest, provided its schedule fits 25 slots.

The tile was synthesized alone with Yosys on the ASAP7 slow-corner
libraries, LVT first and without ABC's logic optimization (``-noabc``), as
the flow does, with the seven integrated clock gates kept as cells.

====== ========= ============ ======= ===========================================
LANES  cells     area (µm²)   flops   schedule
====== ========= ============ ======= ===========================================
32     30,016    3,647        1,435   22 slots
24     25,711    3,153        1,403   25 slots, layer-3 requantization overlaps
                                      slots 0 and 1 of the next frame
====== ========= ============ ======= ===========================================

24 lanes come nearest the plan, so ``tag_pkg`` sets LANES = 24. The saving is
only 14% because the eight requantization multipliers do not depend on the
lane count: all eight channels requantize in the same two slots, so they
cannot be shared. Per channel the MAC takes about 1,630 cells and the
requantization about 2,100 with 32 lanes.

The ORFS synthesis of the flow then gave 25,502 placed cells for the tile
(see the placement record), about 6% over the plan. The plan keeps the
planned figure of 24,000 and states the measured one.

Worst unplaced paths at the slow corner, 1.0 ns, ideal clock, no wires:

====================================== ============ ============
path                                   32 lanes     24 lanes
====================================== ============ ============
MAC, operand register to accumulator   675 ps       652 ps
multiply, first requantization cycle   701 ps       711 ps
round, second requantization cycle     674 ps       about 700 ps
====================================== ============ ============

In RVT the MAC and the multiply miss once the derates and the uncertainty
are added, so the lanes are planned in LVT.
