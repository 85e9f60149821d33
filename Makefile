TILE := $(MAKE) --no-print-directory -f flow/flow.mk LEVEL=tag_tile
TOP := $(MAKE) --no-print-directory -f flow/flow.mk LEVEL=tag_top

.PHONY: all ci ci-flow clean-tile clean-top
.PHONY: tile-synth tile-floorplan tile-pdn tile-scan tile-global-place tile-place tile-checks tile-abstract tile-check-floorplan tile-early
.PHONY: top-synth top-floorplan top-pdn top-scan top-global-place top-place top-checks top-check-floorplan top-early

all: tile-abstract top-place

# tile
tile-synth:
	$(TILE) synth
tile-floorplan:
	$(TILE) floorplan
tile-pdn:
	$(TILE) pdn
tile-scan:
	$(TILE) scan
tile-global-place:
	$(TILE) global_place
tile-place:
	$(TILE) place
tile-checks:
	$(TILE) checks
tile-abstract:
	$(TILE) abstract
tile-check-floorplan:
	$(TILE) check_floorplan
tile-early:
	$(TILE) early

# top, on the abstract of the placed tile
top-synth: tile-abstract
	$(TOP) synth
top-floorplan: tile-abstract
	$(TOP) floorplan
top-pdn: tile-abstract
	$(TOP) pdn
top-scan: tile-abstract
	$(TOP) scan
top-global-place: tile-abstract
	$(TOP) global_place
top-place: tile-abstract
	$(TOP) place
top-checks: tile-abstract
	$(TOP) checks
top-check-floorplan: tile-abstract
	$(TOP) check_floorplan
top-early: tile-abstract
	$(TOP) early

# checks of every landing
CI_CORES ?= 8
ci:
	signoff run signoff/tag_top.toml --only lock,design,bench,mutants -j $(CI_CORES) --out build/ci/tag_top
	signoff run signoff/tag_tile.toml --only lock,design,bench -j $(CI_CORES) --out build/ci/tag_tile
	$(MAKE) --no-print-directory ci-flow

# The flow's part of a landing: the tile through placement, held to its
# floorplan and scan targets, and sign-off's early checks on the placed tile
# and on the top's netlist.
ci-flow: tile-checks tile-place tile-check-floorplan tile-early top-synth
	$(TOP) early EARLY_DB=$(CURDIR)/build/tag_top/synth.v

clean-tile:
	rm -rf build/tag_tile

clean-top:
	rm -rf build/tag_top
