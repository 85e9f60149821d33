# settings shared by both levels

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# threads are fixed, so that placement repeats from run to run
export FLOW_THREADS := 14

# kit views
export FLOW_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export FLOW_CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export GDS_FILES := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export FLOW_SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export FLOW_SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

kit_libs = $(foreach vt,LVT RVT SLVT,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export FLOW_SLOW_LIBS := $(call kit_libs,SS)
export FLOW_TYPICAL_LIBS := $(call kit_libs,TT)
export FLOW_FAST_LIBS := $(call kit_libs,FF)

# The platform's list, plus DFFHQx4, which has no scan twin. After the scan
# swap the flow may resize scan flops and clock gates.
export FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
export FLOW_DONT_USE_BACKEND := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

# floorplan of the top, which sets the tile outline too
export FLOOR_BAND_NORTH := 51.84
export FLOOR_BAND_SOUTH := 16.2
export FLOOR_CHANNEL := 6.48
export FLOOR_CHANNEL_MAX := 10.0
export FLOOR_ASPECT := 4.0
export FLOOR_TILES := 16
export FLOOR_TOP_MARGIN := 1.08
export FLOOR_TILE_MARGIN := 1.08
export FLOOR_PIN_LAYER_NS := M5
export FLOOR_PIN_LAYER_EW := M4
export FLOOR_PIN_DEPTH := 0.192

# fill, in the order of the platform's list
FILL_CELLS := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export FILL_CELLS
export SCAN_OUT_GATE := AND2x2_ASAP7_75t_R

# timing ECO on the routed layout
export ECO_SETUP_MARGIN := 5
export ECO_ROUNDS := 4
export SCAN_OUT_BUFFER := BUFx4_ASAP7_75t_R
