TILE := $(MAKE) --no-print-directory -f flow/flow.mk LEVEL=tag_tile
TOP := $(MAKE) --no-print-directory -f flow/flow.mk LEVEL=tag_top

.PHONY: all ci ci-flow clean-tile clean-top
STAGES := synth floorplan pdn scan global-place place checks cts global-route detail-route eco final gds abstract check-floorplan early
.PHONY: $(addprefix tile-,$(STAGES)) $(addprefix top-,$(STAGES))

all: top-gds

# tile
$(addprefix tile-,$(STAGES)): tile-%:
	$(TILE) $(subst -,_,$*)

# top, on the abstract of the routed tile
$(addprefix top-,$(STAGES)): top-%: tile-abstract
	$(TOP) $(subst -,_,$*)

# checks of every landing
CI_CORES ?= 8
ci:
	signoff run signoff/tag_top.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/ci/tag_top
	signoff run signoff/tag_tile.toml --only lock,design,bench,coverage -j $(CI_CORES) --out build/ci/tag_tile
	$(MAKE) --no-print-directory ci-flow

# The flow's part of a landing: the tile through placement, held to its
# floorplan and scan targets, and sign-off's early checks on the placed tile
# and on the top's netlist.
ci-flow: tile-checks tile-place tile-check-floorplan tile-early
	$(TILE) abstract_placed
	$(TOP) synth
	$(TOP) early EARLY_DB=$(CURDIR)/build/tag_top/synth.v

clean-tile:
	rm -rf build/tag_tile

clean-top:
	rm -rf build/tag_top

# the project's own checks, on the final layouts
include $(wildcard flow/checks_*.mk)
OWN_CHECKS ?= scan-shift scan-proof four-state power-workloads shares flat-timing

# Every level from a clean checkout to GDS, then sign-off of each level and
# the project's own checks. Each check runs even when another fails, with
# its output in $(SIGNOFF_RESULTS)/CHECK.log and its exit status in
# CHECK.status; the target fails at the end if any check did. A status is
# newer than the layouts, sources and settings that it judged, so that a
# make signoff that stopped goes on with the checks it had not finished,
# and one whose inputs changed runs again. SIGNOFF_JOBS checks run side by
# side, the sign-off runs at SIGNOFF_CORES threads each; flat timing waits
# for the top's sign-off run, since together they need more memory than
# the machine's 47 GB.
SIGNOFF_CORES ?= 6
SIGNOFF_JOBS ?= 3
SIGNOFF_RESULTS := build/signoff-results
# power first among the own checks, since it takes longest
SIGNOFF_CHECKS := signoff-tile $(filter power-workloads,$(OWN_CHECKS)) signoff-top \
  $(filter-out power-workloads,$(OWN_CHECKS))
SIGNOFF_LAYOUTS := $(foreach level,tag_tile tag_top,$(addprefix build/$(level)/final.,gds odb v def spef)) \
  $(addprefix build/tag_tile/abstract/,tag_tile.lef tag_tile_slow.lib tag_tile_typical.lib tag_tile_fast.lib)
SIGNOFF_SOURCES := Makefile $(wildcard flow/checks_*.mk) flow/common.mk \
  $(shell find rtl tb scripts constraints signoff -type f 2>/dev/null)
SIGNOFF_MAKEFLAGS = $(filter-out -j% --jobserver% --jobserver-auth=%,$(MAKEFLAGS))
signoff_command = $(if $(filter signoff-tile,$(1)),signoff run signoff/tag_tile.toml -j $(SIGNOFF_CORES),\
  $(if $(filter signoff-top,$(1)),signoff run signoff/tag_top.toml -j $(SIGNOFF_CORES),\
  $(if $(filter power-workloads,$(1)),$(MAKE) --no-print-directory -j $(POWER_JOBS) $(1),\
  $(MAKE) --no-print-directory $(1))))
.PHONY: signoff signoff-checks handoff
signoff: tile-gds tile-abstract top-gds
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-checks
	@status=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  read rc < $(SIGNOFF_RESULTS)/$$check.status; \
	  if [ "$$rc" = 0 ]; then echo "signoff: $$check PASS"; else echo "signoff: $$check FAIL ($$rc), see $(SIGNOFF_RESULTS)/$$check.log"; status=1; fi; \
	done; \
	exit $$status

signoff-checks: $(SIGNOFF_CHECKS:%=$(SIGNOFF_RESULTS)/%.status)

$(SIGNOFF_RESULTS)/flat-timing.status: | $(SIGNOFF_RESULTS)/signoff-top.status

$(SIGNOFF_CHECKS:%=$(SIGNOFF_RESULTS)/%.status): $(SIGNOFF_RESULTS)/%.status: $(SIGNOFF_LAYOUTS) $(SIGNOFF_SOURCES)
	@mkdir -p $(SIGNOFF_RESULTS)
	@rm -f $@
	@echo "signoff: $* started $$(date -u '+%F %T')"
	@rc=0; MAKEFLAGS='$(SIGNOFF_MAKEFLAGS)' $(call signoff_command,$*) > $(SIGNOFF_RESULTS)/$*.log 2>&1 || rc=$$?; \
	echo $$rc > $@; \
	echo "signoff: $* ended $$(date -u '+%F %T') with status $$rc"

# views for chip integration
HANDOFF := build/handoff
handoff: tile-abstract top-abstract
	mkdir -p $(HANDOFF)/tag_tile $(HANDOFF)/tag_top
	for level in tag_tile tag_top; do \
	  cp build/$$level/final.gds build/$$level/final.v build/$$level/final.spef build/$$level/final.def $(HANDOFF)/$$level/; \
	  cp build/$$level/abstract/$$level.lef build/$$level/abstract/$${level}_*.lib $(HANDOFF)/$$level/; \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(HANDOFF)/$$level/; \
	done
