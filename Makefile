# Harebell-COAL build and flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE tile-synth tile-floorplan tile-global-place tile-place tile-check tile-constraints \
	tile-early tile-picture top-synth top-early model ci ci-tile clean-tile test

export FLOW_HOME ?= /opt/orfs/flow
# Yosys's abc hangs on a long TMPDIR.
export TMPDIR := /tmp

BUILD ?= build
TILE := $(BUILD)/coal_tile
TOP := $(BUILD)/coal_top
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit
SIGNOFF ?= signoff

TILE_SOURCES ?= $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/tile/*.v))
TOP_SOURCES ?= $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/top/*.v))
TOP_BLACKBOXES ?= rtl/tile/coal_tile.v

TILE_SETUP := flow/coal_tile/setup.tcl
TOP_SETUP := flow/coal_top/setup.tcl
COMMON := flow/lib/platform.tcl
TILE_OPEN := $(COMMON) flow/lib/open.tcl $(TILE_SETUP)@Every\ stage $(TILE_SETUP)@Timing\ views

# Each stage runs from the repository root with its log in the level's logs/ folder.
# run_stage LEVEL_DIR SETUP NAME COMMAND
define run_stage
	@mkdir -p $(1)/logs $(1)/reports
	@echo "== $(3)"
	@start=$$(date +%s); \
	if ! env BLOCK_SETUP=$(2) BUILD_DIR=$(1) $(4) > $(1)/logs/$(3).log 2>&1; then \
	  tail -20 $(1)/logs/$(3).log; echo "$(3) failed, see $(1)/logs/$(3).log"; exit 1; \
	fi; \
	echo "$(3) $$(( $$(date +%s) - start )) s" >> $(1)/reports/runtime.txt
endef

# Hash stamps: a stage depends on its stamp alone, and the stamp is rewritten only when the content
# of the stage's inputs changes, so a stage whose inputs were rebuilt unchanged is not redone.
STAMP = scripts/stamp.sh

# Tile synthesis
$(TILE)/stamps/synth: FORCE
	@$(STAMP) $@ $(TILE_SOURCES) $(COMMON) flow/lib/synth.tcl $(TILE_SETUP)@Synthesis

$(TILE)/1_synth.v: $(TILE)/stamps/synth
	$(call run_stage,$(TILE),$(TILE_SETUP),1_synth,SYNTH_SOURCES="$(TILE_SOURCES)" SYNTH_BLACKBOXES="" $(YOSYS) -c flow/lib/synth.tcl)

tile-synth: $(TILE)/1_synth.v

# Tile scan swap and floorplan
$(TILE)/stamps/scan_swap: $(TILE)/1_synth.v FORCE
	@$(STAMP) $@ $(TILE)/1_synth.v $(TILE_OPEN) flow/lib/scan_swap.tcl

$(TILE)/2_1_scan_swap.odb: $(TILE)/stamps/scan_swap
	$(call run_stage,$(TILE),$(TILE_SETUP),2_1_scan_swap,$(OPENROAD) flow/lib/scan_swap.tcl)

$(TILE)/stamps/floorplan: $(TILE)/2_1_scan_swap.odb FORCE
	@$(STAMP) $@ $(TILE)/2_1_scan_swap.odb $(TILE_OPEN) flow/lib/floorplan.tcl flow/lib/pins.tcl \
	  flow/coal_tile/floorplan.tcl flow/coal_tile/pdn.tcl $(TILE_SETUP)@Floorplan $(TILE_SETUP)@Power\ grid

$(TILE)/2_floorplan.odb: $(TILE)/stamps/floorplan
	$(call run_stage,$(TILE),$(TILE_SETUP),2_2_floorplan,$(OPENROAD) flow/lib/floorplan.tcl)

tile-floorplan: $(TILE)/2_floorplan.odb

# Tile global placement and scan stitching
$(TILE)/stamps/global_place: $(TILE)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(TILE)/2_floorplan.odb $(TILE_OPEN) flow/lib/global_place.tcl flow/sdc/coal_tile_func.sdc \
	  $(TILE_SETUP)@Placement

$(TILE)/3_1_global_place.odb: $(TILE)/stamps/global_place
	$(call run_stage,$(TILE),$(TILE_SETUP),3_1_global_place,$(OPENROAD) flow/lib/global_place.tcl)

$(TILE)/stamps/scan_stitch: $(TILE)/3_1_global_place.odb FORCE
	@$(STAMP) $@ $(TILE)/3_1_global_place.odb $(TILE_OPEN) flow/lib/scan_stitch.tcl $(TILE_SETUP)@Scan

$(TILE)/3_2_scan_stitch.odb: $(TILE)/stamps/scan_stitch
	$(call run_stage,$(TILE),$(TILE_SETUP),3_2_scan_stitch,$(OPENROAD) flow/lib/scan_stitch.tcl)

tile-global-place: $(TILE)/3_2_scan_stitch.odb

# Constraints and supplies on the stitched tile: no unconstrained endpoint, no constraint that
# matches nothing, no unconnected supply pin
tile-constraints: $(TILE)/3_2_scan_stitch.odb
	$(call run_stage,$(TILE),$(TILE_SETUP),check_func,CHECK_ODB=$< CHECK_MODE=func $(OPENROAD) flow/lib/check_constraints.tcl)
	$(call run_stage,$(TILE),$(TILE_SETUP),check_scan,CHECK_ODB=$< CHECK_MODE=scan $(OPENROAD) flow/lib/check_constraints.tcl)
	@if grep -E '\[WARNING STA-[0-9]+\].*(not found|no valid objects)' $(TILE)/logs/check_{func,scan}.log; then \
	  echo "a constraint matches nothing"; exit 1; fi

# Tile repair and detailed placement
$(TILE)/stamps/repair_design: $(TILE)/3_2_scan_stitch.odb FORCE
	@$(STAMP) $@ $(TILE)/3_2_scan_stitch.odb $(TILE_OPEN) flow/lib/repair_design.tcl flow/sdc/coal_tile_func.sdc \
	  $(TILE_SETUP)@Placement $(TILE_SETUP)@Repair

$(TILE)/3_3_repair_design.odb: $(TILE)/stamps/repair_design
	$(call run_stage,$(TILE),$(TILE_SETUP),3_3_repair_design,$(OPENROAD) flow/lib/repair_design.tcl)

$(TILE)/stamps/detail_place: $(TILE)/3_3_repair_design.odb FORCE
	@$(STAMP) $@ $(TILE)/3_3_repair_design.odb $(TILE_OPEN) flow/lib/detail_place.tcl flow/sdc/coal_tile_func.sdc \
	  $(TILE_SETUP)@Placement $(TILE_SETUP)@Repair

$(TILE)/3_place.odb: $(TILE)/stamps/detail_place
	$(call run_stage,$(TILE),$(TILE_SETUP),3_4_detail_place,$(OPENROAD) flow/lib/detail_place.tcl)

tile-place: $(TILE)/3_place.odb

# Picture of the placed tile
tile-picture: $(BUILD)/coal_tile_place.png

$(BUILD)/coal_tile_place.png: $(TILE)/3_place.odb
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(TILE)/3_place.def -rd png_file=$@ -rd width=1000

# Floorplan and scan targets on the placed tile, then the same check on a known bad input
CHECK_ODB ?= $(TILE)/3_place.odb
tile-check: $(CHECK_ODB)
	@mkdir -p $(TILE)/logs
	SETTINGS=$(TILE_SETUP) DESIGN=$(CHECK_ODB) $(OPENROAD) -threads 4 scripts/check_floorplan.tcl
	@if SETTINGS=$(TILE_SETUP) DESIGN=tests/cases/pin_on_wrong_edge.def $(OPENROAD) -threads 4 \
	    scripts/check_floorplan.tcl > $(TILE)/logs/check_bad_case.log 2>&1; then \
	  echo "check_floorplan passed a pin on the wrong edge"; exit 1; fi
	@grep -F 'FAIL pin in_addr[0] is on the north edge' $(TILE)/logs/check_bad_case.log
	@echo "check_floorplan failed on tests/cases/pin_on_wrong_edge.def, as it must"

tile-early: $(TILE)/3_2_scan_stitch.odb
	$(SIGNOFF) run signoff/coal_tile.toml --early $< --out $(BUILD)/signoff/coal_tile.early

# Top synthesis, tile views, floorplan and placement
include flow/coal_top.mk

top-early: $(TOP)/1_synth.v
	$(SIGNOFF) run signoff/coal_top.toml --early $< --out $(BUILD)/signoff/coal_top.early

model:
	bash murphi/run.sh

# What CI runs after signoff's lock, design and bench: the tile through global placement and
# scan stitching with its constraint checks and early sign-off, then on to detailed placement for
# the floorplan check (which needs legal rows), beside the top's synthesis and early sign-off
ci:
	$(MAKE) -j2 ci-tile top-early

ci-tile:
	$(MAKE) tile-constraints
	$(MAKE) tile-early
	$(MAKE) tile-place
	$(MAKE) tile-check

clean-tile:
	rm -rf $(TILE)

# The test command of the README and of CI: signoff's lock, design, bench and mutant checks at
# both levels, then the flow part above. Each part counts as one test in the closing line.
SIGNOFF_FUNCTION ?= lock,design,bench,mutants
test:
	@passed=0; failed=0; \
	for level in coal_tile coal_top; do \
	  if $(SIGNOFF) run signoff/$$level.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/ci_$$level; \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	if $(MAKE) ci; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "test: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
