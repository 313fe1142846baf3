# nereid_sova additions to the level rules of the Makefile

# The top reads the tile's abstract views. Its outline and macro places
# follow the tile's size, so the netlist database and everything after it
# is rebuilt when the views change.
TOP_TILE_VIEWS ?= $(sova_tile_VIEWS)
nereid_sova_FLOW += TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS))
TOP_TILE_VIEW_FILES = $(TOP_TILE_VIEWS)/sova_tile.lef $(TOP_TILE_VIEWS)/sova_tile_slow.lib \
  $(TOP_TILE_VIEWS)/sova_tile_fast.lib

$(nereid_sova_RESULTS)/1_synth.odb: $(TOP_TILE_VIEW_FILES)
$(nereid_sova_RESULTS)/2_floorplan.odb: flow/nereid_sova/macros.tcl flow/nereid_sova/swap.tcl

# Room and congestion after placement
$(BUILD)/nereid_sova/place_usage.rpt: $(nereid_sova_RESULTS)/3_place.odb flow/nereid_sova/place_usage.tcl
	$(nereid_sova_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/nereid_sova/place_usage.tcl \
	  RUN_LOG_NAME_STEM=place_usage REPORT_DIR=$(abspath $(BUILD)/nereid_sova)

nereid_sova-place-report: $(BUILD)/nereid_sova/place_usage.rpt
