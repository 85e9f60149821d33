include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# design
export DESIGN_NAME = tag_tile
export PLATFORM = asap7
TILE_SOURCES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT)/designs/tag_tile.json)
export VERILOG_FILES = $(abspath $(addprefix $(PROJECT)/,$(TILE_SOURCES)))
export SDC_FILE = $(PROJECT)/constraints/tag_tile_func.sdc

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
# SLVT is left to the timing repair after placement, which puts it on the
# worst paths only. Offered to synthesis, it took 31% of the tile's cells.
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL = 0

# floorplan
export FLOOR_UTILIZATION = 0.58
export FLOOR_UTILIZATION_TOLERANCE = 0.03
export FLOOR_GROWTH = 0.06

# scan
export SCAN_EXCLUDE =
export SCAN_CHAINS = scan_in scan_out *
export SCAN_COLUMN = 5.0

# placement
export PLACE_DENSITY = 0.70
export PLACE_PADDING = 1
export PLACE_MAX_WIRE = 160
export ROUTE_LAYERS = M2-M6
export ROUTE_CLOCK_LAYERS = M4-M6

# clock tree
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 25
export HOLD_MARGIN = 15

# routing
export ROUTE_ADJUSTMENT = M2 0.5 M3 0.35 M4-M6 0.2
export SETUP_MARGIN = 10
