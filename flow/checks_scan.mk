include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

SCAN_BUILD ?= $(PROJECT)/build/checks/scan
SCAN_TILE_NETLIST ?= $(PROJECT)/build/tag_tile/final.v
SCAN_TOP_NETLIST ?= $(PROJECT)/build/tag_top/final.v
SCAN_SRAM_MODEL ?= $(PROJECT)/tb/models/fakeram7_64x256.sv
SCAN_JOBS ?= 3
SCAN_PROOF_TIMEOUT ?= 1800

# The top's random patterns are two chain lengths long and split over
# SCAN_JOBS simulations, because one Icarus run of the whole top takes hours.
SCAN_SHIFT_TILE = python3 scripts/scan_shift.py --level tag_tile \
  --netlist $(SCAN_TILE_NETLIST) --sram-model $(SCAN_SRAM_MODEL) \
  --repeat 3 --jobs 1 --out $(SCAN_BUILD)/shift_tile
SCAN_SHIFT_TOP = python3 scripts/scan_shift.py --level tag_top \
  --netlist $(SCAN_TOP_NETLIST) --tile-netlist $(SCAN_TILE_NETLIST) --sram-model $(SCAN_SRAM_MODEL) \
  --repeat 2 --jobs $(SCAN_JOBS) --out $(SCAN_BUILD)/shift_top

# scan_in[10] feeds the ring chain, which the functional constraints time
# at the ring period, so the top's proof leaves it out.
scan_proof = mkdir -p $(SCAN_BUILD)/proof_$(1) && \
  SCAN_PROOF_NETLIST=$(2) SCAN_PROOF_TOP=tag_$(1) SCAN_PROOF_BLOCKS="$(3)" SCAN_PROOF_FREE_BITS="$(4)" \
  SCAN_PROOF_HELD_OUTPUTS="$(5)" \
  SCAN_PROOF_TIMEOUT=$(SCAN_PROOF_TIMEOUT) SCAN_PROOF_OUT=$(SCAN_BUILD)/proof_$(1) YOSYS_MAX_THREADS=1 \
  yosys -q -l $(SCAN_BUILD)/proof_$(1)/yosys.log -c scripts/scan_proof.tcl
SCAN_PROOF_TILE = $(call scan_proof,tile,$(SCAN_TILE_NETLIST),,0,scan_out)
# The top's func constraints give the paths to scan_out the shift period,
# so both proofs also show scan_out held at 0 with scan_en at 0: the top's
# scan_out[7:0] come straight from the tiles' scan outputs.
SCAN_PROOF_TOP = $(call scan_proof,top,$(SCAN_TOP_NETLIST),$(SCAN_TILE_NETLIST),0 1 2 3 4 5 6 7 8 9,scan_out)

.PHONY: scan-shift scan-shift-tile scan-shift-top scan-proof scan-proof-tile scan-proof-top

# both levels one after the other, the target failing if either fails
scan-shift:
	cd $(PROJECT) && status=0; \
	$(SCAN_SHIFT_TILE) || status=1; \
	$(SCAN_SHIFT_TOP) || status=1; \
	exit $$status

scan-shift-tile:
	cd $(PROJECT) && $(SCAN_SHIFT_TILE)

scan-shift-top:
	cd $(PROJECT) && $(SCAN_SHIFT_TOP)

scan-proof:
	cd $(PROJECT) && status=0; \
	$(SCAN_PROOF_TILE) || status=1; \
	$(SCAN_PROOF_TOP) || status=1; \
	exit $$status

scan-proof-tile:
	cd $(PROJECT) && $(SCAN_PROOF_TILE)

scan-proof-top:
	cd $(PROJECT) && $(SCAN_PROOF_TOP)
