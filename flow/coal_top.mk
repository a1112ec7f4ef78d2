# coal_top synthesis, tile views, floorplan and placement (included by the Makefile)

TOP_OPEN := $(COMMON) flow/lib/open.tcl $(TOP_SETUP)@Every\ stage $(TOP_SETUP)@Timing\ views
TILE_VIEWS ?= $(TILE)/views
TILE_DB ?= $(firstword $(wildcard $(TILE)/6_final.odb $(TILE)/3_place.odb))
TILE_SDC ?= flow/sdc/coal_tile_func.sdc
# Top stages run on eight cores of their own.
TOP_CPUS ?= 7-14
TOP_RUN = env TILE_VIEWS=$(TILE_VIEWS) QT_QPA_PLATFORM=offscreen taskset -c $(TOP_CPUS)

.PHONY: top-synth tile-views top-floorplan top-place

# Top synthesis, with the tile as a black box
$(TOP)/stamps/synth: FORCE
	@$(STAMP) $@ $(TOP_SOURCES) $(TOP_BLACKBOXES) $(COMMON) flow/lib/synth.tcl $(TOP_SETUP)@Synthesis

$(TOP)/1_synth.v: $(TOP)/stamps/synth
	$(call run_stage,$(TOP),$(TOP_SETUP),1_synth,SYNTH_SOURCES="$(TOP_SOURCES)" SYNTH_BLACKBOXES="$(TOP_BLACKBOXES)" $(YOSYS) -c flow/lib/synth.tcl)

top-synth: $(TOP)/1_synth.v

# Tile abstract and timing models, one corner a session
# With several corners loaded, every model would get the slow corner's clock-to-output.
$(TILE_VIEWS)/coal_tile_%.lib: $(TILE_DB) flow/coal_top/tile_views.tcl $(TILE_SDC) $(COMMON)
	$(call run_stage,$(TOP),$(TOP_SETUP),tile_views_$*,VIEW_CORNER=$* TILE_DB=$(TILE_DB) TILE_SDC=$(TILE_SDC) VIEWS_DIR=$(TILE_VIEWS) $(TOP_RUN) $(OPENROAD) flow/coal_top/tile_views.tcl)

$(TILE_VIEWS)/coal_tile.lef: $(TILE_VIEWS)/coal_tile_SS.lib

tile-views: $(TILE_VIEWS)/coal_tile_SS.lib $(TILE_VIEWS)/coal_tile_TT.lib $(TILE_VIEWS)/coal_tile_FF.lib

# Top scan swap and floorplan
$(TOP)/stamps/scan_swap: FORCE
	@$(STAMP) $@ $(TOP)/1_synth.v $(TOP_OPEN) flow/lib/scan_swap.tcl $(TILE_VIEWS)/coal_tile.lef

$(TOP)/2_1_scan_swap.odb: $(TOP)/stamps/scan_swap $(TOP)/1_synth.v
	$(call run_stage,$(TOP),$(TOP_SETUP),2_1_scan_swap,$(TOP_RUN) $(OPENROAD) flow/lib/scan_swap.tcl)

$(TOP)/stamps/floorplan: FORCE
	@$(STAMP) $@ $(TOP)/2_1_scan_swap.odb $(TOP_OPEN) flow/lib/floorplan.tcl \
	  flow/coal_top/floorplan.tcl flow/coal_top/pdn.tcl $(TOP_SETUP)@Floorplan $(TOP_SETUP)@Power\ grid

$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan $(TOP)/2_1_scan_swap.odb
	$(call run_stage,$(TOP),$(TOP_SETUP),2_2_floorplan,$(TOP_RUN) $(OPENROAD) flow/lib/floorplan.tcl)

top-floorplan: $(TOP)/2_floorplan.odb

# Top placement
$(TOP)/stamps/place: FORCE
	@$(STAMP) $@ $(TOP)/2_floorplan.odb $(TOP_OPEN) flow/coal_top/place.tcl $(TILE_VIEWS)/coal_tile_SS.lib \
	  flow/sdc/coal_top_func.sdc $(TOP_SETUP)@Placement $(TOP_SETUP)@Repair

$(TOP)/3_place.odb: $(TOP)/stamps/place $(TOP)/2_floorplan.odb
	$(call run_stage,$(TOP),$(TOP_SETUP),3_place,$(TOP_RUN) $(OPENROAD) flow/coal_top/place.tcl)

top-place: $(TOP)/3_place.odb
