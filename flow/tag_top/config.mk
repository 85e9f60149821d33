include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# design
export DESIGN_NAME = tag_top
export PLATFORM = asap7
TOP_SOURCES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT)/designs/tag_top.json)

# The tile is read from its Liberty abstract alone, so its RTL stays out.
export VERILOG_FILES = $(abspath $(addprefix $(PROJECT)/,$(filter-out rtl/tag_tile.sv $(filter-out rtl/tile_adder.sv,$(filter rtl/tile_%.sv,$(TOP_SOURCES))),$(TOP_SOURCES))))
export SDC_FILE = $(PROJECT)/constraints/tag_top_func.sdc

# hardened tile and SRAMs
TILE_ABSTRACT := $(PROJECT)/build/tag_tile/abstract
export FLOW_MACRO_LEFS = $(FLOW_SRAM_LEF) $(TILE_ABSTRACT)/tag_tile.lef
export FLOW_MACRO_LIBS_SLOW = $(FLOW_SRAM_LIB) $(TILE_ABSTRACT)/tag_tile_slow.lib
export FLOW_MACRO_LIBS_TYPICAL = $(FLOW_SRAM_LIB) $(TILE_ABSTRACT)/tag_tile_typical.lib
export FLOW_MACRO_LIBS_FAST = $(FLOW_SRAM_LIB) $(TILE_ABSTRACT)/tag_tile_fast.lib
export ADDITIONAL_LEFS = $(FLOW_MACRO_LEFS)
export ADDITIONAL_LIBS = $(FLOW_MACRO_LIBS_SLOW)
SYNTH_DEPENDS = $(TILE_ABSTRACT)/pins.txt
TIMING_DEPENDS = $(FLOW_MACRO_LEFS) $(FLOW_MACRO_LIBS_SLOW) $(FLOW_MACRO_LIBS_FAST)
GDS_DEPENDS = $(PROJECT)/build/tag_tile/final.gds
# The tile's layout goes into the top's GDS; the SRAMs are black boxes,
# whose kit ships no layout.
GDS_FILES += $(PROJECT)/build/tag_tile/final.gds
GDS_ALLOW_EMPTY = fakeram7_64x256

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
# SLVT is left to the timing repair after placement, as in the tile.
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL = 0

# floorplan
export FLOOR_SRAM_GAP = 24.192
# The SRAMs block M1 to M4, so the top's north band is 16.2 um taller than
# the planned one (FLOOR_BAND_NORTH, which sizes the tile) to let the buses
# pass under them.
export FLOOR_TOP_BAND_NORTH = 68.04
export FLOOR_TILE_HALO = 1.08
FLOOR_DEPENDS = $(TILE_ABSTRACT)/pins.txt

# scan
export SCAN_EXCLUDE = u_core_reset.* u_ring_reset.*
export SCAN_CHAINS = \
  scan_in[8] scan_out[8] {u_config.u_core.* u_weights.* u_sequencer.* u_broadcast.* u_head_words.* u_head.* u_reset_pipe.* u_tile_gates.*} \
  scan_in[9] scan_out[9] {u_frontend.* u_distribute.*} \
  scan_in[10] scan_out[10] {u_config.u_ring.*}
export SCAN_FOLLOW = first_stage sync_out
export SCAN_COLUMN = 10.0
export SCAN_GROUPS = 1

# placement
export PLACE_DENSITY = 0.60
# The placer's routability mode spread the logic and overflowed the trial
# global route 67,190 times, against 9 without it (top-place-4 and -5).
export PLACE_ROUTABILITY = 0
export PLACE_PADDING = 1
export PLACE_MAX_WIRE = 160
export ROUTE_LAYERS = M2-M7
export ROUTE_CLOCK_LAYERS = M4-M7
# ROUTE_GRT_FLAGS, when set in the environment, is passed to every global
# route of the flow, the incremental ones too (flow_global_route in
# flow/load.tcl), and ECO_SETUP_REPAIR_ARGS to the route ECO's setup
# repair (flow/route_eco.tcl); both are unset here.

# clock tree: a trunk for the tile gates, balanced against the top's tree
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 25
# The tree's root nets are built without the tree builder's non-default
# rule: with it, the incremental router inside the repairs stopped with an
# edge usage of 65535 (GRT-0228).
export CTS_NDR = none
export CTS_TILE_GATE = ICGx4_ASAP7_75t_L
export CTS_TRUNK_BUFFER = BUFx12_ASAP7_75t_L
# The SRAM clock buffers stand at the pins' x, and the trunk is routed at
# the default rule (top-route-4, stopped in its detailed route for time,
# tried CTS_SRAM_BUFFER_AT = driver and CTS_TRUNK_NDR = 1).
export CTS_SRAM_BUFFER_AT = pin
export CTS_TRUNK_NDR = 0
export CTS_FEED_STEP = 80
export CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_R
# delay of one CTS_DELAY_BUFFER at SS, ps, for trimming the tiles' pins
export CTS_TRIM_STEP = 32
export TILE_LATENCY = $(TILE_ABSTRACT)/tag_tile_slow.latency
export HOLD_MARGIN = 10
# Scan links between flops of far apart clock branches need hold buffers,
# more than the resizer's default share of the cells.
export HOLD_REPAIR_ARGS = -max_buffer_percent 40
# Hold buffers crowd the band around the SRAMs and the shadow registers,
# further than the legalizer looks by default.
export LEGALIZE_ARGS = -max_displacement {1500 300}

# routing
export ROUTE_ADJUSTMENT = M2 0.5 M3 0.35 M4-M7 0.2
export SETUP_MARGIN = 10
# Hold is repaired on the routed layout's extraction, not on the global
# route's estimate: that estimate put the top's registers 340 ps later than
# at the tree stage, where the extraction of top-route-2's routed layout
# put them 180 ps later, with the tiles 40 ps after them. Hold repair on
# the estimate did not hold either: +10 ps on its own estimate, -63 ps after
# the route (top-route-1).
export ROUTE_HOLD_REPAIR = 0
export ROUTE_NDR_AFTER = 1
# Two rounds of repair on the routed layout: the first's clock repairs
# leave new nets that its timing sees without parasitics, and top-route-5's
# first round read hold +0.8 ps in its session and -30.3 ps on the
# extraction after its route.
ROUTE_ECO = 2

# Clock repairs in the route ECO (flow/clock_repair.tcl). Sign-off holds
# register clock pins to 60 ps of slew at TT; on top-route-3's leaves the
# slow corner's slew ran 3 to 30% over TT's, so the repair aims at 50 ps
# at SS, with groups of sinks at most 40 um long.
export CLOCK_LEAF_SLEW = 50
export CLOCK_LEAF_SPAN = 40
export CLOCK_LEAF_BUFFER = BUFx12_ASAP7_75t_L
# Registers on port paths within 50 ps of their clock's mean arrival at
# every corner (sign-off's clocks check): early ones are delayed to within
# 25 ps at SS. Resets and scan ports have no port budget.
export PORT_BALANCE_CLOCKS = core_clk
export PORT_BALANCE_SKIP = core_clk ring_clk core_rst_n ring_rst_n scan_*
export PORT_BALANCE_TARGET = 25
export ECO_DESIGN_ARGS = -slew_margin 10 -cap_margin 10
# top-route-3's hold at FF lost up to 18 ps of the repair's 10 ps margin
# in the route after it, and top-route-5's first round, at 20 ps, read
# -30.3 ps after its route: both repaired clock nets that they timed with
# no wire (route_eco.tcl). The second round of top-route-5, which changed
# no clock net, kept +7.3 ps of its 10 ps at FF, and 20 ps had cost 9,939
# hold buffers and 17 more minutes of detailed routing. With estimates for
# changed nets, both rounds use the plain HOLD_MARGIN.

# The timing ECO after the route ECO also sizes logic (eco.tcl), on the
# extraction of the routed layout. After the route of the whole layout,
# nets that no repair had changed moved by up to 1.8 fF on top-route-6's
# worst path, a few ps a path, so sizes aim at a 10 ps margin. The kit's
# slew limit is 320 ps, and the ECO aims 20 ps below it.
export ECO_SIZE_MARGIN = 10
export ECO_SIZE_PATHS = 100
export ECO_SLEW_TARGET = 300
# The detour of top-route-6's worst path went 145 um from both ends, which
# lay 80 um apart. Hold swaps aim 3 ps high, since the route after the
# sizes moves every wire a little.
export ECO_DETOUR_NEAR = 100
export ECO_DETOUR_FAR = 100
export ECO_DETOUR_CELLS = BUFx4f_ASAP7_75t_SL INVx4_ASAP7_75t_SL
export ECO_HOLD_TARGET = 3
# The last ECO's hold swaps aim at 12 ps: on top-route-7's final layout,
# hold from tile 13's res_data flops into u_head.u_pool.tile_byte[108] read
# +2.82 ps at FF on the tile's views and -4.5 ps in flat timing, with
# every tile's own parasitics.
ECO_LAST_HOLD_TARGET = 12

# Electrical ECO after the timing ECO (eco_slew.tcl), against the same
# slew target. On top-route-6 every pin over it had 150 ps of setup slack
# or more at SS, so a buffer's delay costs no path. Cells over it are
# grouped at most 20 um across; the tile row's macro tells the nets that
# cross it, which are taken from 220 ps up (20 nets on top-route-6).
# Tile pins: in top-route-7's first apply, 264 of them over the target
# took a buffer each, and the incremental router put the broadcast nets
# that fed them on M2 (net25724: 96 um of M2, against 2 um before); the
# pins left unbuffered on those nets, 15 fF each, then kept the new
# buffers' inputs slow, and 61 cell pins ended over 320 ps at SS. So every
# tile pin of a net takes a buffer where one of them is over 200 ps, and
# the net then drives buffer inputs only. Behind a tile pin at 200 ps, the
# first cell inside the tile reads some 30 ps more in flat timing
# (u_tile_15/wb_op[4] at 668.2 ps, its first cell at 700.3 ps on
# top-route-7).
export ECO_SLEW_BUFFER = BUFx4_ASAP7_75t_R
export ECO_SLEW_SPAN = 20
export ECO_SLEW_ROW = tag_tile
export ECO_SLEW_CROSS_TARGET = 220
export ECO_SLEW_MACROS = net
export ECO_SLEW_MACRO_TARGET = 200
# On top-route-8's first route, with the tile pins' buffers alone, 108 of
# their inputs ended over 320 ps at SS, up to 165 um from their driver at
# one end of four tiles, with 104 um of M2 on the way (net25682); those
# 107 um away read up to 406.7 ps. Buffers farther than 70 um from the
# driver take a repeater halfway.
export ECO_SLEW_MACRO_REACH = 70
export ECO_SLEW_REPEATER = BUFx8_ASAP7_75t_R
# A group of cell loads farther than 70 um from its driver takes its
# buffer halfway: on top-route-8 the one beside a clock gate's scan enable,
# 84 um from the driver, read 388.6 ps at its own input.
export ECO_SLEW_REACH = 70
# Cell loads are taken from 260 ps up. The stage routes the whole layout
# again, which moves untouched nets: on the top rebuilt from a clean clone
# of f467c8b, with 300 ps here, u_broadcast.u_gap_gate.u_icg/SE went from
# 283.5 to 331.9 ps at SS and wire26344/A from 297.2 to 327.5 ps (2 pins
# over the limit in sign-off; top-route-9's worst was 309.0 ps). Redone
# from that rebuild's timing ECO layout with 260 ps, the stage buffered 102
# more load groups (3,243 buffers) and the flow's session on the final
# layout read 304.5 ps at worst at SS (eco_slew_550/A).
export ECO_SLEW_CELL_TARGET = 260
