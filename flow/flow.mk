LEVEL ?= tag_tile
include $(dir $(lastword $(MAKEFILE_LIST)))$(LEVEL)/config.mk

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.SUFFIXES:
.DELETE_ON_ERROR:

BUILD := $(PROJECT)/build/$(LEVEL)
export FLOW_BUILD := $(BUILD)
export FLOW_DESIGN := $(LEVEL)
export FLOW_SDC := $(PROJECT)/constraints/$(LEVEL)_func.sdc
export TMPDIR := /tmp

ORFS_RESULTS := $(BUILD)/orfs/results/asap7/$(LEVEL)/base
ORFS := $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(PROJECT)/flow/$(LEVEL)/config.mk \
  WORK_HOME=$(BUILD)/orfs \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

# one own stage: script, input, output, and any more settings
OPENROAD := openroad -no_init -threads $(FLOW_THREADS) -exit
define stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	cd $(PROJECT) && $(4) FLOW_IN=$(2) FLOW_OUT=$(3) $(OPENROAD) $(1) 2>&1 | tee $(BUILD)/logs/$(basename $(notdir $(3))).log
endef

LOADER := flow/load.tcl $(FLOW_SDC) flow/$(LEVEL)/config.mk flow/common.mk

.PHONY: synth floorplan pdn scan global_place place checks abstract cts global_route detail_route route_eco eco eco_slew eco_last final gds

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
global_place: $(BUILD)/global_place.odb
place: $(BUILD)/place.odb $(BUILD)/reports/place_timing.rpt
checks: $(BUILD)/flow_checks.pass
cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
detail_route: $(BUILD)/route.odb
route_eco: $(BUILD)/route_eco.odb
eco: $(BUILD)/eco.odb
eco_slew: $(BUILD)/eco_slew.odb
eco_last: $(BUILD)/eco_last.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
abstract: $(BUILD)/abstract/$(LEVEL).lef $(foreach corner,slow typical fast,$(BUILD)/abstract/$(LEVEL)_$(corner).lib)

$(BUILD)/synth.v: $(VERILOG_FILES) $(SDC_FILE) $(SYNTH_DEPENDS) flow/$(LEVEL)/config.mk flow/common.mk
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(ORFS) clean_synth
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(BUILD)/orfs/reports/asap7/$(LEVEL)/base/synth_stat.txt $(BUILD)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

$(BUILD)/floorplan.odb: $(BUILD)/synth.v flow/$(LEVEL)/floorplan.tcl flow/pins.tcl $(FLOOR_DEPENDS) $(LOADER)
	$(call stage,flow/$(LEVEL)/floorplan.tcl,$<,$@)

$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb flow/$(LEVEL)/pdn.tcl $(LOADER)
	$(call stage,flow/$(LEVEL)/pdn.tcl,$<,$@)

$(BUILD)/scan.odb: $(BUILD)/pdn.odb flow/scan_swap.tcl $(LOADER)
	$(call stage,flow/scan_swap.tcl,$<,$@)

$(BUILD)/global_place.odb: $(BUILD)/scan.odb flow/global_place.tcl flow/scan_stitch.tcl $(wildcard flow/$(LEVEL)/anchors.tcl) $(TIMING_DEPENDS) $(LOADER)
	$(call stage,flow/global_place.tcl,$<,$@)

$(BUILD)/place.odb: $(BUILD)/global_place.odb flow/place.tcl $(TIMING_DEPENDS) $(LOADER)
	$(call stage,flow/place.tcl,$<,$@)

$(BUILD)/reports/place_timing.rpt: $(BUILD)/place.odb flow/report_timing.tcl $(LOADER)
	$(call stage,flow/report_timing.tcl,$<,$@)

$(BUILD)/cts.odb: $(BUILD)/place.odb flow/cts.tcl $(wildcard flow/$(LEVEL)/clock_*.tcl) $(TIMING_DEPENDS) $(LOADER)
	$(call stage,flow/cts.tcl,$<,$@)

$(BUILD)/global_route.odb: $(BUILD)/cts.odb flow/global_route.tcl $(TIMING_DEPENDS) $(LOADER)
	$(call stage,flow/global_route.tcl,$<,$@)

$(BUILD)/route.odb: $(BUILD)/global_route.odb flow/detail_route.tcl $(LOADER)
	$(call stage,flow/detail_route.tcl,$<,$@)

# A level that sets ROUTE_ECO repairs timing on the routed layout with
# its extracted parasitics and routes the whole layout again on its guides.
$(BUILD)/route_extracted.spef: $(BUILD)/route.odb flow/extract.tcl $(LOADER)
	$(call stage,flow/extract.tcl,$<,$@)

$(BUILD)/route_eco_repair.odb: $(BUILD)/route.odb $(BUILD)/route_extracted.spef flow/route_eco.tcl flow/check_guides.tcl flow/clock_repair.tcl $(wildcard flow/$(LEVEL)/clock_offset.tcl) $(TIMING_DEPENDS) $(LOADER)
	$(call stage,flow/route_eco.tcl,$<,$@,FLOW_SPEF=$(BUILD)/route_extracted.spef)

$(BUILD)/route_eco.odb: $(BUILD)/route_eco_repair.odb flow/detail_route.tcl $(LOADER)
	$(call stage,flow/detail_route.tcl,$<,$@)

# With ROUTE_ECO = 2, a second round repairs on the extraction of the
# first round's routed layout, without the clock repairs, whose new nets
# had no parasitics in the first round's timing.
$(BUILD)/route_eco2_extracted.spef: $(BUILD)/route_eco.odb flow/extract.tcl $(LOADER)
	$(call stage,flow/extract.tcl,$<,$@)

$(BUILD)/route_eco2_repair.odb: $(BUILD)/route_eco.odb $(BUILD)/route_eco2_extracted.spef flow/route_eco.tcl flow/check_guides.tcl flow/clock_repair.tcl $(TIMING_DEPENDS) $(LOADER)
	$(call stage,flow/route_eco.tcl,$<,$@,FLOW_SPEF=$(BUILD)/route_eco2_extracted.spef FLOW_ECO_ROUND=2)

$(BUILD)/route_eco2.odb: $(BUILD)/route_eco2_repair.odb flow/detail_route.tcl $(LOADER)
	$(call stage,flow/detail_route.tcl,$<,$@)

ECO_IN := $(if $(filter 2,$(ROUTE_ECO)),$(BUILD)/route_eco2.odb,$(if $(filter 1,$(ROUTE_ECO)),$(BUILD)/route_eco.odb,$(BUILD)/route.odb))

# timing ECO on the routed layout: threshold voltages, and sizes where the
# level sets ECO_SIZE_MARGIN
$(BUILD)/eco_swaps.txt: $(ECO_IN) flow/eco.tcl $(TIMING_DEPENDS) $(LOADER)
	$(call stage,flow/eco.tcl,$<,$@)

$(BUILD)/eco.odb: $(ECO_IN) $(BUILD)/eco_swaps.txt flow/eco_apply.tcl flow/check_guides.tcl $(LOADER)
	$(call stage,flow/eco_apply.tcl,$<,$@,FLOW_SWAPS=$(BUILD)/eco_swaps.txt)

# electrical ECO after the timing ECO, where the level names the buffer
# for it: loads over the slew target get buffers of their own, and nets
# across the tile row twice the spacing
$(BUILD)/eco_slew.odb: $(BUILD)/eco.odb flow/eco_slew.tcl flow/check_guides.tcl $(TIMING_DEPENDS) $(LOADER)
	$(call stage,flow/eco_slew.tcl,$<,$@)

# A last timing ECO on the electrical ECO's routed layout and its own
# extraction, flavour swaps only: the route of the whole layout in between
# moves every wire a little (top-route-7's timing ECO read +10.4 ps of
# setup slack by its own estimate and -0.9 ps on the extraction after its
# route). A flavour swap keeps every wire, so nothing is routed again.
# A level may aim this last hold mend higher (ECO_LAST_HOLD_TARGET) than
# the first, for the gap between its views and flat timing.
$(BUILD)/eco_last_swaps.txt: $(BUILD)/eco_slew.odb flow/eco.tcl $(TIMING_DEPENDS) $(LOADER)
	$(call stage,flow/eco.tcl,$<,$@,FLOW_ECO_SIZES=0 $(if $(ECO_LAST_HOLD_TARGET),ECO_HOLD_TARGET=$(ECO_LAST_HOLD_TARGET)))

$(BUILD)/eco_last.odb: $(BUILD)/eco_slew.odb $(BUILD)/eco_last_swaps.txt flow/eco_apply.tcl flow/check_guides.tcl $(LOADER)
	$(call stage,flow/eco_apply.tcl,$<,$@,FLOW_SWAPS=$(BUILD)/eco_last_swaps.txt)

FINAL_IN := $(if $(ECO_SLEW_BUFFER),$(BUILD)/eco_last.odb,$(BUILD)/eco.odb)

$(BUILD)/final.odb $(BUILD)/final.v $(BUILD)/final.spef $(BUILD)/final.def &: $(FINAL_IN) flow/final.tcl $(LOADER)
	$(call stage,flow/final.tcl,$<,$(BUILD)/final.odb)

# The layout technology names the LEFs relative to the DEF's folder, so it
# is written beside the DEF.
$(BUILD)/final.gds: $(BUILD)/final.def $(GDS_DEPENDS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/klayout.lyt \
	  --lef-files $(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS) \
	  --reference-dir $(BUILD)
	cd $(BUILD) && GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz \
	  -rd design_name=$(LEVEL) \
	  -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$(GDS_FILES)" \
	  -rd seal_file="" \
	  -rd out_file=$@ \
	  -rd tech_file=$(BUILD)/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/gds.log

# the report stays when a check fails, the pass mark only when all pass
$(BUILD)/flow_checks.pass: $(BUILD)/global_place.odb flow/check_flow.tcl $(LOADER)
	$(call stage,flow/check_flow.tcl,$<,$(BUILD)/reports/flow_checks.rpt)
	touch $@

# Views of the routed layout, one session a corner, the LEF with the slow
# view. The pin list is rewritten only when it changes, so that a level
# built on these views redoes only its timing-driven stages for new timing.
$(BUILD)/abstract/$(LEVEL)_slow.lib $(BUILD)/abstract/$(LEVEL).lef &: $(BUILD)/final.odb $(BUILD)/final.spef flow/abstract.tcl $(LOADER)
	@mkdir -p $(BUILD)/abstract
	$(call stage,flow/abstract.tcl,$<,$(BUILD)/abstract/$(LEVEL)_slow.lib,FLOW_CORNER=slow FLOW_SPEF=$(BUILD)/final.spef)
	grep -E '^ *(MACRO|SIZE|PIN|DIRECTION|USE|END) ' $(BUILD)/abstract/$(LEVEL).lef > $(BUILD)/abstract/pins.new
	if cmp -s $(BUILD)/abstract/pins.new $(BUILD)/abstract/pins.txt; then rm $(BUILD)/abstract/pins.new; else mv $(BUILD)/abstract/pins.new $(BUILD)/abstract/pins.txt; fi

$(BUILD)/abstract/pins.txt: $(BUILD)/abstract/$(LEVEL).lef

$(BUILD)/abstract/$(LEVEL)_%.lib: $(BUILD)/final.odb $(BUILD)/final.spef flow/abstract.tcl $(LOADER)
	@mkdir -p $(BUILD)/abstract
	$(call stage,flow/abstract.tcl,$<,$@,FLOW_CORNER=$* FLOW_SPEF=$(BUILD)/final.spef)

# Views of the placed layout in the same place, for a landing's check of
# the top's netlist before any tile is routed. Never run it beside a
# routed tile, whose views it would hide from make.
.PHONY: abstract_placed
abstract_placed: $(BUILD)/place.odb
	@mkdir -p $(BUILD)/abstract
	$(call stage,flow/abstract.tcl,$<,$(BUILD)/abstract/$(LEVEL)_slow.lib,FLOW_CORNER=slow)
	$(call stage,flow/abstract.tcl,$<,$(BUILD)/abstract/$(LEVEL)_typical.lib,FLOW_CORNER=typical)
	$(call stage,flow/abstract.tcl,$<,$(BUILD)/abstract/$(LEVEL)_fast.lib,FLOW_CORNER=fast)
	grep -E '^ *(MACRO|SIZE|PIN|DIRECTION|USE|END) ' $(BUILD)/abstract/$(LEVEL).lef > $(BUILD)/abstract/pins.txt

# floorplan and scan targets, on the placed database or on CHECK_DB
CHECK_DB ?= $(BUILD)/place.odb
.PHONY: check_floorplan early

check_floorplan: $(CHECK_DB)
	@mkdir -p $(BUILD)/reports
	cd $(PROJECT) && CHECK_DB=$(CHECK_DB) openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/reports/check_floorplan.rpt

# sign-off's constraint and tap checks before routing, on the placed
# database or on EARLY_DB
EARLY_DB ?= $(BUILD)/place.odb
early: $(EARLY_DB)
	cd $(PROJECT) && signoff run signoff/$(LEVEL).toml --early $(EARLY_DB)

# a script of one's own on a stage's database, for inspection
RUN_IN ?= $(BUILD)/place.odb
RUN_THREADS ?= 2
.PHONY: run
run:
	cd $(PROJECT) && FLOW_IN=$(RUN_IN) openroad -no_init -threads $(RUN_THREADS) -exit $(SCRIPT)
