Top floorplan and placement
===========================

The second top run (top-cts-2) stopped at global routing, which overflowed
at the centre of the north band (top-clock.rst). These runs changed the
floorplan and the placement settings and were judged by a trial global
route (``global_route -congestion_iterations 5 -allow_congestion``, the
flow's layer adjustments) on the placed database, before any tree.

Demand at the SRAMs
-------------------

On the placed database of top-cts-2, nets with a pin in the north band
were counted across vertical cut lines. About 1,100 crossed the west SRAM
(x = 380 µm) and 700 to 800 the east one, and 1,300 the gap between them.
The SRAMs block M1 to M4 over their 33 µm, and in the planned band of
51.84 µm they left 4 µm beneath them, so only M6 over each SRAM (about 500
tracks after the layer adjustment) and the strip beneath (about 170) carried
them. By driver, the crossing nets were the east half's broadcast word
(132 nets across the west SRAM, so its registers had been placed west of
it), the west half's word, the SRAM read data, and about 300 repeater nets
of long wires. The placer had packed the half registers next to the SRAMs
rather than at the middle of their halves.

Changes
-------

- The top's north band is 68.04 µm (``FLOOR_TOP_BAND_NORTH``), which leaves
  about 20 µm under each SRAM, some 850 more tracks. The die stays 4:1 and
  grows to 907.2 × 226.8 µm; the row ends grow to 38.6 µm. The tile keeps
  its outline.
- ``flow/tag_top/anchors.tcl`` packs the half registers of the broadcast
  word (240 cells each) into 24 µm wide rows at the band's south edge over
  the middle of each half, and the pool's four channel selects (9 cells
  each) over the middle of each quarter, and holds them there during global
  placement. Exclusive regions with groups were tried first: the placer's
  overflow then stayed above 0.9 after 990 iterations, and the run was
  stopped.

top-place-4 and top-place-5
---------------------------

top-place-4 is the flow as committed before (timing- and routability-driven
global placement, density 0.60) on the new floorplan. The routability mode
went through 13 rounds of inflation at a weighted congestion of 1.14 to
1.45 and ended with the cells inflated by 63% (GPL-1012)::

    [INFO GPL-1012] Total routability artificial inflation: 5334.90 (+62.96%)
    worst slack max -507.57   (after legalization and repair)

The worst path ran through the head's dense layer, spread over the band.
The trial global route overflowed 67,190 times (40,834 horizontal, 26,356
vertical), from x = 200 to 650 µm, in both bands and through the tiles,
where the router had no capacity: the south band had about 1,000 to 1,270
band nets across each cut between x = 300 and 600 µm.

top-place-5 is the same run without the routability mode (the same
netlist, anchors and density, 8 threads). The north band's logic stays in
compact blocks around the SRAMs and the south band's front end in clusters
(``first-pass/tag_top_place5.png``, coloured by unit as in
``tag_top_place5.legend``, where ``top`` stands for the synthesized logic,
which keeps no unit name). After legalization and repair::

    worst slack max -102.56
    tns max -383.87

The worst paths end at the anchored channel select of the pool's first
quarter, 400 µm from the pool's counter and the reset synchronizer. The
trial global route left 9 overflows, all in the north band at x = 400 to
450 µm::

    total overflow 9 {'Horizontal': 9}

The top's flow now places without the routability mode
(``PLACE_ROUTABILITY = 0``); the tile keeps it. The scratch databases of
top-place-5 became the flow's global placement and placement, since the
committed scripts make the same run.
