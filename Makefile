# Nereid-SOVA build: synthesis and the staged layout flow of each level

include tools/tools.mk $(filter-out tools/tools.mk,$(wildcard tools/*.mk))
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
NUM_CORES ?= 4
SHELL := /bin/bash

LEVELS = sova_tile nereid_sova
CHECK_BAD_PIN = win_data[0]
RTL_FILES ?= rtl/sova_pkg.sv $(filter-out rtl/sova_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: all synth
all: sova_tile-views

# Synthesis
# build/LEVEL/ gets synth.v, its stages for the equivalence check and the
# count reports.
define synth_level
$(1)_RTL ?= $$(RTL_FILES)
$(1)_SDC ?= constraints/$(1).flow.sdc
$(1)_FUNC_SDC ?= constraints/$(1).func.sdc

$$(BUILD)/$(1)/synth.v: $$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl
	mkdir -p $$(BUILD)/$(1)
	rm -rf $$(BUILD)/$(1)/stages
	$$(SYNTH_RUN) $(1) $$(BUILD)/$(1) $$($(1)_SDC) $$($(1)_RTL) > $$(BUILD)/$(1)/synth.log 2>&1 || (tail -20 $$(BUILD)/$(1)/synth.log; exit 1)
	@cat $$(BUILD)/$(1)/synth_counts.txt

.PHONY: $(1)-synth
$(1)-synth: $$(BUILD)/$(1)/synth.v
synth: $(1)-synth
endef

$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

# Layout flow
# One stage a make target, each on the saved database of the stage before.
# A level joins with $(eval $(call flow_level,LEVEL)); its hooks in
# flow/LEVEL/ and flow/common/ send the flow back to the stage that reads them.
define flow_level
$(1)_WORK = $$(BUILD)/$(1)/orfs
$(1)_RESULTS = $$($(1)_WORK)/results/asap7/$(1)/base
$(1)_FLOW = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$$(abspath $$($(1)_WORK)) \
  SYNTH_NETLIST_FILES=$$(abspath $$(BUILD)/$(1)/synth.v) \
  SDC_FILE=$$(abspath $$($(1)_SDC)) \
  NUM_CORES=$$(NUM_CORES) $$(PNR_FLOW_ARGS) \
  -o $$(abspath $$($(1)_RESULTS))/1_2_yosys.v \
  -o $$(abspath $$($(1)_RESULTS))/1_2_yosys.sdc
$(1)_CONFIG = flow/$(1)/config.mk
$(1)_FLOORPLAN_HOOKS ?= $$(wildcard flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl flow/$(1)/pdn.tcl flow/$(1)/pdn_stacks.tcl \
  flow/common/scan_swap.tcl flow/common/scan_twin.tcl)
$(1)_PLACE_HOOKS ?= $$(wildcard flow/$(1)/place.tcl flow/common/scan_stitch.tcl)
$(1)_CTS_HOOKS ?= $$(wildcard flow/$(1)/clock*.tcl flow/common/clock_*.tcl)
$(1)_ROUTE_HOOKS ?= $$(wildcard flow/$(1)/route*.tcl flow/common/route_*.tcl)
$(1)_ECO_SCRIPT ?= flow/common/eco.tcl

$$($(1)_RESULTS)/1_2_yosys.v: $$(BUILD)/$(1)/synth.v
	mkdir -p $$(dir $$@)
	cp $$< $$@

$$($(1)_RESULTS)/1_2_yosys.sdc: $$($(1)_SDC)
	mkdir -p $$(dir $$@)
	cp $$< $$@

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_2_yosys.sdc $$($(1)_CONFIG)
	$$($(1)_FLOW) do-1_synth

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb $$($(1)_FLOORPLAN_HOOKS)
	$$($(1)_FLOW) do-floorplan

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/2_floorplan.odb $$($(1)_PLACE_HOOKS)
	$$($(1)_FLOW) do-place

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb $$($(1)_CTS_HOOKS)
	$$($(1)_FLOW) do-cts

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb $$($(1)_ROUTE_HOOKS)
	$$($(1)_FLOW) do-grt

$$($(1)_RESULTS)/5_3_fillcell.odb: $$($(1)_RESULTS)/5_1_grt.odb
	$$($(1)_FLOW) do-5_2_route do-5_3_fillcell

# The ECO works on the filled database and stands in for the stock copy
# of it as 5_route, so the finishing steps read its result.
$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_3_fillcell.odb $$($(1)_ECO_SCRIPT)
	$$($(1)_FLOW) run RUN_SCRIPT=$$(CURDIR)/$$($(1)_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco
	cp $$($(1)_RESULTS)/5_4_eco.odb $$@
	cp $$($(1)_RESULTS)/5_4_eco.sdc $$($(1)_RESULTS)/5_route.sdc

$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/5_route.odb
	$$($(1)_FLOW) do-finish

$$(BUILD)/$(1)/final.def: $$($(1)_RESULTS)/6_final.odb
	cp $$($(1)_RESULTS)/6_final.def $$@

$$(BUILD)/$(1)/final.v: $$($(1)_RESULTS)/6_final.odb
	cp $$($(1)_RESULTS)/6_final.v $$@

# Pin shapes go onto the drawing layers too, where the level above meets them
$$(BUILD)/$(1)/final.gds: $$($(1)_RESULTS)/6_final.odb flow/common/gds_pins.py
	$$($(1)_FLOW) do-gds
	klayout -zz -rd input=$$($(1)_RESULTS)/6_final.gds -rd output=$$@ -r flow/common/gds_pins.py

$$(BUILD)/$(1)/3_place.def: $$($(1)_RESULTS)/3_place.odb $$($(1)_FUNC_SDC) flow/common/place_report.tcl
	$$($(1)_FLOW) run RUN_SCRIPT=$$(CURDIR)/flow/common/place_report.tcl \
	  RUN_LOG_NAME_STEM=place_report REPORT_DIR=$$(abspath $$(BUILD)/$(1)) \
	  REPORT_SDC=$$(abspath $$($(1)_FUNC_SDC))

$$(BUILD)/$(1)/place.png: $$(BUILD)/$(1)/3_place.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen $$($(1)_FLOW) $$(VIEW_FLOW_ARGS) run \
	  RUN_SCRIPT=$$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE_DEF=$$(abspath $$<) PICTURE_FILE=$$(abspath $$@)

.PHONY: $(1)-floorplan $(1)-place $(1)-place-report $(1)-cts $(1)-grt $(1)-route $(1)-final \
  $(1)-check $(1)-check-test $(1)-check-final $(1)-flow-clean
$(1)-floorplan: $$($(1)_RESULTS)/2_floorplan.odb
$(1)-place: $$($(1)_RESULTS)/3_place.odb
$(1)-place-report: $$(BUILD)/$(1)/3_place.def $$(BUILD)/$(1)/place.png
$(1)-cts: $$($(1)_RESULTS)/4_cts.odb
$(1)-grt: $$($(1)_RESULTS)/5_1_grt.odb
$(1)-route: $$($(1)_RESULTS)/5_route.odb
$(1)-final: $$(BUILD)/$(1)/final.def $$(BUILD)/$(1)/final.v $$(BUILD)/$(1)/final.gds

$(1)_CHECK_DEF ?= $$(BUILD)/$(1)/3_place.def
$(1)_CHECK_STAGE ?= place

$(1)-check: $$($(1)_CHECK_DEF)
	$$($(1)_FLOW) $$(VIEW_FLOW_ARGS) run RUN_SCRIPT=$$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_DEF=$$(abspath $$<) CHECK_STAGE=$$($(1)_CHECK_STAGE)

# The check must fail on a copy with one pin moved off its edge
$(1)-check-test: $$(BUILD)/$(1)/3_place.def
	$$($(1)_FLOW) $$(VIEW_FLOW_ARGS) run RUN_SCRIPT=$$(CURDIR)/scripts/check_floorplan_bad.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_bad CHECK_DEF=$$(abspath $$<) \
	  BAD_PIN=$$(CHECK_BAD_PIN) BAD_DEF=$$(abspath $$(BUILD)/$(1)/check_bad.def)
	! $$($(1)_FLOW) $$(VIEW_FLOW_ARGS) run RUN_SCRIPT=$$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_bad_run CHECK_DEF=$$(abspath $$(BUILD)/$(1)/check_bad.def) \
	  CHECK_STAGE=place > $$(BUILD)/$(1)/check_bad.log 2>&1
	grep '^FAIL pin sides' $$(BUILD)/$(1)/check_bad.log
	@echo "floorplan check failed on the bad copy, as it must"

# The routed level against the same targets, utilization held closer
$(1)-check-final: $$(BUILD)/$(1)/final.def
	$$($(1)_FLOW) $$(VIEW_FLOW_ARGS) run RUN_SCRIPT=$$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_final CHECK_DEF=$$(abspath $$<) CHECK_STAGE=route

# Picture of the routed level
$$(BUILD)/$(1)/route.png: $$(BUILD)/$(1)/final.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen $$($(1)_FLOW) $$(VIEW_FLOW_ARGS) run \
	  RUN_SCRIPT=$$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture_route \
	  PICTURE_DEF=$$(abspath $$<) PICTURE_FILE=$$(abspath $$@)

$(1)-flow-clean:
	rm -rf $$($(1)_WORK)
endef

# Abstract views of a level, each in a session of its own, since a view
# written with several corners loaded takes the slow clock-to-output. They
# come from the final database, with wires extracted by the open extractor
# from the final DEF. ASAP7 has one set of RC rules, so one SPEF serves
# every corner. The level's config.mk names SLOW_, TYPICAL_ and
# FAST_LIB_FILES.
VIEW_CORNERS = slow typical fast

define views_level
$(1)_VIEWS = $$(BUILD)/$(1)/views
$(1)_VIEW_STAGE ?= 6_final
$(1)_VIEW_FILES = $$($(1)_VIEWS)/$(1).lef $$(foreach corner,$$(VIEW_CORNERS),$$($(1)_VIEWS)/$(1)_$$(corner).lib)
$(1)_VIEW_SPEF = $$($(1)_VIEWS)/$(1).spef

$$($(1)_VIEW_SPEF): $$(BUILD)/$(1)/final.def flow/common/extract.tcl
	mkdir -p $$(dir $$@)
	$$($(1)_FLOW) $$(VIEW_FLOW_ARGS) run RUN_SCRIPT=$$(CURDIR)/flow/common/extract.tcl RUN_LOG_NAME_STEM=extract \
	  EXTRACT_DEF=$$(abspath $$<) EXTRACT_SPEF=$$(abspath $$@)

$$($(1)_VIEWS)/$(1).lef: $$($(1)_RESULTS)/$$($(1)_VIEW_STAGE).odb $$($(1)_VIEW_SPEF) flow/common/abstract.tcl
	mkdir -p $$(dir $$@)
	$$($(1)_FLOW) run CORNERS=slow VIEW_KIND=lef VIEW_DIR=$$(abspath $$(dir $$@)) \
	  ABSTRACT_STAGE=$$($(1)_VIEW_STAGE) ABSTRACT_SPEF=$$(abspath $$($(1)_VIEW_SPEF)) \
	  RUN_SCRIPT=$$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_lef

$$($(1)_VIEWS)/$(1)_%.lib: $$($(1)_RESULTS)/$$($(1)_VIEW_STAGE).odb $$($(1)_VIEW_SPEF) flow/common/abstract.tcl \
  $$(PNR_VIEW_SETTINGS)
	mkdir -p $$(dir $$@)
	$$($(1)_FLOW) run CORNERS=$$* VIEW_KIND=lib VIEW_DIR=$$(abspath $$(dir $$@)) \
	  ABSTRACT_STAGE=$$($(1)_VIEW_STAGE) ABSTRACT_SPEF=$$(abspath $$($(1)_VIEW_SPEF)) \
	  RUN_SCRIPT=$$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$*

.PHONY: $(1)-views
$(1)-views: $$($(1)_VIEW_FILES)
endef

# Every level with a flow configuration, then the rules of its own in the
# other make files of flow/LEVEL/
FLOW_LEVELS = $(foreach level,$(LEVELS),$(if $(wildcard flow/$(level)/config.mk),$(level)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))
$(foreach level,$(FLOW_LEVELS),$(eval $(call views_level,$(level))))
include $(filter-out %/config.mk,$(wildcard $(addsuffix /*.mk,$(addprefix flow/,$(FLOW_LEVELS)))))

# Pictures for the documents, scaled down from the flow's pictures
PICTURE_WIDTH = 600
doc/images/%_place.png: $(BUILD)/%/place.png
	mkdir -p $(dir $@)
	magick $< -resize $(PICTURE_WIDTH)x -colors 128 $@

doc/images/%_route.png: $(BUILD)/%/route.png
	mkdir -p $(dir $@)
	magick $< -resize $(PICTURE_WIDTH)x -colors 128 $@

.PHONY: pictures
pictures: $(foreach level,$(FLOW_LEVELS),doc/images/$(level)_place.png doc/images/$(level)_route.png)

# Continuous integration
# Function at both levels with coverage and mutants, then each level taken
# through detailed routing at full size. The placed levels are held to
# their constraints and floorplan targets, and the routed ones to sign-off's
# constraint, macro, supply, routing and slack checks, which fail on any
# miss that signoff/pending does not list. The last netlists are then
# proved equal to the RTL. The checks of each signoff run stay in their own
# folder, since a run empties its folder.
CI_OUT = $(BUILD)/ci
CI_SIGNOFF_THREADS ?= 4
ROUTE_CHECKS = lock,constrained,sdc,exceptions,placement,macros,grid,routing,parasitics,slack

.PHONY: ci model-test function-check early-check route-check equiv-check
# The committed cases must be what the generator writes now
model-test:
	python3 model/test_stream.py
	rm -rf $(CI_OUT)/cases
	python3 tests/gen_cases.py --out $(CI_OUT)/cases
	diff -r tests/cases $(CI_OUT)/cases

function-check:
	signoff lock
	signoff run signoff/sova_tile.toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_THREADS) \
	  --out $(CI_OUT)/sova_tile-function
	signoff run signoff/nereid_sova.toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_THREADS) \
	  --out $(CI_OUT)/nereid_sova-function

early-check: sova_tile-place-report sova_tile-check sova_tile-check-test sova_tile-views \
  nereid_sova-place-report nereid_sova-check
	signoff run signoff/sova_tile.toml --early $(BUILD)/sova_tile/3_place.def --out $(CI_OUT)/sova_tile-early
	signoff run signoff/nereid_sova.toml --early $(BUILD)/nereid_sova/3_place.def --out $(CI_OUT)/nereid_sova-early

# The tile's routed checks and proofs run beside the top's flow, which
# reads only the tile's views and GDS, and those are built first.
.PHONY: route-check tile-route-check top-route-check tile-layout-check top-layout-check
tile-route-check: sova_tile-final sova_tile-check-final
	signoff run signoff/sova_tile.toml --only $(ROUTE_CHECKS) -j $(CI_SIGNOFF_THREADS) --out $(CI_OUT)/sova_tile-route

top-route-check: nereid_sova-final nereid_sova-check-final
	signoff run signoff/nereid_sova.toml --only $(ROUTE_CHECKS) -j $(CI_SIGNOFF_THREADS) --out $(CI_OUT)/nereid_sova-route

route-check: tile-route-check top-route-check

tile-layout-check: tile-route-check sova_tile-eqcheck sova_tile-eqcheck-test
top-layout-check: top-route-check nereid_sova-eqcheck nereid_sova-eqcheck-test

equiv-check: $(foreach level,$(EQCHECK_LEVELS),$(level)-eqcheck $(level)-eqcheck-test)

# Stages of one level share the flow's work folder, so each level's checks
# run in order, the tile's in the background; the function checks run
# beside both.
.PHONY: layout-check
layout-check: early-check sova_tile-final
	@$(MAKE) --no-print-directory tile-layout-check > $(CI_OUT)/tile-layout-check.log 2>&1 & tile=$$!; \
	$(MAKE) --no-print-directory top-layout-check; top=$$?; \
	wait $$tile; tile_status=$$?; \
	echo "tile-layout-check, exit $$tile_status:"; cat $(CI_OUT)/tile-layout-check.log; \
	test $$top -eq 0 && test $$tile_status -eq 0

ci: tools-check model-test
	@mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory function-check > $(CI_OUT)/function-check.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory layout-check; layout=$$?; \
	wait $$function; function_status=$$?; \
	echo "function-check, exit $$function_status:"; cat $(CI_OUT)/function-check.log; \
	test $$layout -eq 0 && test $$function_status -eq 0

# Sign-off from a clean checkout
# Every level is built to GDS and judged by a whole sign-off run, tile
# first, since the top's run reads the tile's; then the project's own
# checks run on the final data, and the hand-off views are collected.
# Every step runs even when one before it failed, and the target fails if
# any did.
SIGNOFF_THREADS ?= 4

.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) sova_tile-final sova_tile-views || status=1; \
	signoff run signoff/sova_tile.toml -j $(SIGNOFF_THREADS) --record || status=1; \
	$(MAKE) nereid_sova-final nereid_sova-views || status=1; \
	signoff run signoff/nereid_sova.toml -j $(SIGNOFF_THREADS) --record || status=1; \
	$(MAKE) -k checks CHECKS_FROM=final || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# Hand-off views of the macro
# The routed macro and the tile it instantiates, with the parasitics of
# their sign-off runs and the constraints by mode. The SDC of each mode
# sources the flow SDC, which goes along.
HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = SS TT FF
handoff_level = mkdir -p $(HANDOFF)/$(1) && \
  cp $(BUILD)/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds && \
  cp $(BUILD)/$(1)/final.v $(HANDOFF)/$(1)/$(1).v && \
  cp $($(1)_VIEW_FILES) $(HANDOFF)/$(1)/ && \
  cp constraints/$(1).*.sdc $(HANDOFF)/$(1)/ && \
  for corner in $(HANDOFF_CORNERS); do \
    cp $(BUILD)/signoff/$(1)/parasitics/$$corner.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef || exit 1; \
  done

.PHONY: handoff
handoff: sova_tile-final sova_tile-views nereid_sova-final nereid_sova-views
	rm -rf $(HANDOFF)
	$(call handoff_level,sova_tile)
	$(call handoff_level,nereid_sova)
	cd $(HANDOFF) && find . -type f | sort | xargs sha256sum > SHA256SUMS
	@cat $(HANDOFF)/SHA256SUMS

# The project's own checks
-include scripts/checks.mk
