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

.PHONY: synth floorplan pdn scan global_place place checks abstract

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
global_place: $(BUILD)/global_place.odb
place: $(BUILD)/place.odb $(BUILD)/reports/place_timing.rpt
checks: $(BUILD)/flow_checks.pass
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

$(BUILD)/global_place.odb: $(BUILD)/scan.odb flow/global_place.tcl flow/scan_stitch.tcl $(LOADER)
	$(call stage,flow/global_place.tcl,$<,$@)

$(BUILD)/place.odb: $(BUILD)/global_place.odb flow/place.tcl $(LOADER)
	$(call stage,flow/place.tcl,$<,$@)

$(BUILD)/reports/place_timing.rpt: $(BUILD)/place.odb flow/report_timing.tcl $(LOADER)
	$(call stage,flow/report_timing.tcl,$<,$@)

# the report stays when a check fails, the pass mark only when all pass
$(BUILD)/flow_checks.pass: $(BUILD)/global_place.odb flow/check_flow.tcl $(LOADER)
	$(call stage,flow/check_flow.tcl,$<,$(BUILD)/reports/flow_checks.rpt)
	touch $@

# one session a corner, the LEF with the slow view
$(BUILD)/abstract/$(LEVEL)_slow.lib $(BUILD)/abstract/$(LEVEL).lef &: $(BUILD)/place.odb flow/abstract.tcl $(LOADER)
	@mkdir -p $(BUILD)/abstract
	$(call stage,flow/abstract.tcl,$<,$(BUILD)/abstract/$(LEVEL)_slow.lib,FLOW_CORNER=slow)

$(BUILD)/abstract/$(LEVEL)_%.lib: $(BUILD)/place.odb flow/abstract.tcl $(LOADER)
	@mkdir -p $(BUILD)/abstract
	$(call stage,flow/abstract.tcl,$<,$@,FLOW_CORNER=$*)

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
