# nereid_sova additions to the level rules of the Makefile

# The top reads the tile's abstract views. Its outline and macro places
# follow the tile's size, so the netlist database and everything after it
# is rebuilt when the views change.
TOP_TILE_VIEWS ?= $(sova_tile_VIEWS)
nereid_sova_FLOW += TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS))
TOP_TILE_VIEW_FILES = $(TOP_TILE_VIEWS)/sova_tile.lef $(TOP_TILE_VIEWS)/sova_tile_slow.lib \
  $(TOP_TILE_VIEWS)/sova_tile_fast.lib

# The stream of the top takes the tile's routed stream.
TOP_TILE_GDS ?= $(BUILD)/sova_tile/final.gds
nereid_sova_FLOW += TILE_GDS=$(abspath $(TOP_TILE_GDS))
nereid_sova_GDS_CHILDREN = $(TOP_TILE_GDS)
$(BUILD)/nereid_sova/final.gds: $(TOP_TILE_GDS)

$(nereid_sova_RESULTS)/1_synth.odb: $(TOP_TILE_VIEW_FILES)
$(nereid_sova_RESULTS)/2_floorplan.odb: flow/nereid_sova/macros.tcl flow/nereid_sova/swap.tcl
$(nereid_sova_RESULTS)/3_place.odb: flow/nereid_sova/stitch.tcl
$(nereid_sova_RESULTS)/4_cts.odb: flow/nereid_sova/scan_order.tcl

# The routed stage sets the clock chains again on extracted wires before
# its repair.
nereid_sova_ECO_SCRIPT = flow/nereid_sova/eco.tcl
$(nereid_sova_RESULTS)/5_route.odb: flow/nereid_sova/eco.tcl flow/nereid_sova/clock_chains.tcl \
  flow/nereid_sova/hold_ports.tcl

# Room and congestion after placement
$(BUILD)/nereid_sova/place_usage.rpt: $(nereid_sova_RESULTS)/3_place.odb flow/nereid_sova/place_usage.tcl
	$(nereid_sova_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/nereid_sova/place_usage.tcl \
	  RUN_LOG_NAME_STEM=place_usage REPORT_DIR=$(abspath $(BUILD)/nereid_sova)

nereid_sova-place-report: $(BUILD)/nereid_sova/place_usage.rpt

# Clock arrivals by kind of sink, behind the tree and on the routed top
$(BUILD)/nereid_sova/clock_%.rpt: $(nereid_sova_RESULTS)/%.odb flow/nereid_sova/clock_report.tcl
	$(nereid_sova_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/nereid_sova/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_report_$* CLOCK_STAGE=$*
	cp $(nereid_sova_WORK)/reports/asap7/nereid_sova/base/clock_$*.rpt $@

.PHONY: nereid_sova-clock-report
nereid_sova-clock-report: $(BUILD)/nereid_sova/clock_4_cts.rpt $(BUILD)/nereid_sova/clock_6_final.rpt

# Hold buffers of the routed top, by where they end
$(BUILD)/nereid_sova/hold_report.rpt: $(nereid_sova_RESULTS)/6_final.odb flow/nereid_sova/hold_report.tcl
	$(nereid_sova_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/nereid_sova/hold_report.tcl \
	  RUN_LOG_NAME_STEM=hold_report REPORT_DIR=$(abspath $(BUILD)/nereid_sova)
	cat $@

.PHONY: nereid_sova-hold-report
nereid_sova-hold-report: $(BUILD)/nereid_sova/hold_report.rpt
