# Nereid-SOVA build: synthesis and the staged layout flow of each level

include tools/tools.mk $(filter-out tools/tools.mk,$(wildcard tools/*.mk))
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
NUM_CORES ?= 8
SHELL := /bin/bash

LEVELS = sova_tile nereid_sova
CHECK_BAD_PIN = win_data[0]
# An outline one row taller than the fixed one
CHECK_BAD_DIE_AREA = 0 0 93.744 104.220
KIT_GDS = $(wildcard $(FLOW_HOME)/platforms/asap7/gds/*.gds)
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

# Cells that the merge joined from the kit and a child's stream go back to
# one definition, and pin shapes go onto the drawing layers too, where the
# level above meets them. A level lists the streams it merges in
# LEVEL_GDS_CHILDREN.
$$(BUILD)/$(1)/final.gds: $$($(1)_RESULTS)/6_final.odb flow/common/gds_final.py
	$$($(1)_FLOW) do-gds
	klayout -zz -rd input=$$($(1)_RESULTS)/6_final.gds -rd output=$$@ -rd kit="$$(KIT_GDS)" \
	  -rd children="$$($(1)_GDS_CHILDREN)" -r flow/common/gds_final.py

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
	! $$($(1)_FLOW) $$(VIEW_FLOW_ARGS) run RUN_SCRIPT=$$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_bad_outline CHECK_DEF=$$(abspath $$<) CHECK_STAGE=place \
	  DIE_AREA="$$(CHECK_BAD_DIE_AREA)" > $$(BUILD)/$(1)/check_bad_outline.log 2>&1
	grep '^FAIL outline' $$(BUILD)/$(1)/check_bad_outline.log
	@echo "floorplan check failed on the bad copy and on a moved outline, as it must"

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

# Data of the release
# Release 1.2 is release 1.0's tile and, on its top, the ECO of release 1.1
# (eco/eco1.mk) and then the ECO of release 1.2 (eco/eco2.mk). The hand-off
# and the checks on final data read each level from here. RELEASE_TOP=eco1
# gives release 1.1's top and RELEASE_TOP=base release 1.0's.
RELEASE_TOP ?= eco2
release_dir_sova_tile = $(BUILD)/sova_tile
release_signoff_sova_tile = sova_tile
release_views_sova_tile = $(sova_tile_VIEWS)
release_results_sova_tile = $(sova_tile_RESULTS)
release_synth_sova_tile = $(BUILD)/sova_tile/synth.v
release_targets_sova_tile = sova_tile-final sova_tile-views
ifneq ($(filter $(RELEASE_TOP),eco1 eco2),)
release_dir_nereid_sova = $(BUILD)/$(RELEASE_TOP)
release_signoff_nereid_sova = nereid_sova_$(RELEASE_TOP)
release_views_nereid_sova = $(BUILD)/$(RELEASE_TOP)/views
release_results_nereid_sova = $(nereid_sova_WORK)/results/asap7/nereid_sova/$(RELEASE_TOP)
release_synth_nereid_sova = $(BUILD)/$(RELEASE_TOP)/synth.v
release_targets_nereid_sova = $(RELEASE_TOP)-final $(RELEASE_TOP)-views
RELEASE_RTL = $(BUILD)/eco1/src/rtl/sova_pkg.sv \
  $(filter-out $(BUILD)/eco1/src/rtl/sova_pkg.sv,$(patsubst rtl/%,$(BUILD)/eco1/src/rtl/%,$(sort $(wildcard rtl/*.sv))))
else ifeq ($(RELEASE_TOP),base)
release_dir_nereid_sova = $(BUILD)/nereid_sova
release_signoff_nereid_sova = nereid_sova
release_views_nereid_sova = $(nereid_sova_VIEWS)
release_results_nereid_sova = $(nereid_sova_RESULTS)
release_synth_nereid_sova = $(BUILD)/nereid_sova/synth.v
release_targets_nereid_sova = nereid_sova-final nereid_sova-views
RELEASE_RTL = $(RTL_FILES)
else
$(error RELEASE_TOP is eco2, eco1 or base, not $(RELEASE_TOP))
endif
release_view_files = $(release_views_$(1))/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(release_views_$(1))/$(1)_$(corner).lib)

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
# through detailed routing at full size, and the release 1.1 ECO on the
# routed top. The placed levels are held to
# their constraints and floorplan targets, and the routed ones to sign-off's
# constraint, macro, supply, routing and slack checks, which fail on any
# miss that signoff/pending does not list. The last netlists are then
# proved equal to the RTL. The checks of each signoff run stay in their own
# folder, since a run empties its folder.
CI_OUT = $(BUILD)/ci
CI_SIGNOFF_THREADS ?= 4
CHECK_JOBS ?= 7
CI_TOP_SIGNOFF_THREADS ?= 8
ROUTE_CHECKS = lock,constrained,sdc,exceptions,placement,macros,grid,routing,parasitics,slack

.PHONY: ci model-test function-check early-check tile-early-check top-early-check route-check equiv-check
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

tile-early-check: sova_tile-place-report sova_tile-check sova_tile-check-test
	signoff run signoff/sova_tile.toml --early $(BUILD)/sova_tile/3_place.def --out $(CI_OUT)/sova_tile-early

top-early-check: nereid_sova-place-report nereid_sova-check
	signoff run signoff/nereid_sova.toml --early $(BUILD)/nereid_sova/3_place.def --out $(CI_OUT)/nereid_sova-early

early-check: tile-early-check top-early-check

.PHONY: route-check tile-route-check top-route-check tile-layout-check
tile-route-check: sova_tile-final sova_tile-check-final
	signoff run signoff/sova_tile.toml --only $(ROUTE_CHECKS) -j $(CI_SIGNOFF_THREADS) --out $(CI_OUT)/sova_tile-route

top-route-check: nereid_sova-final nereid_sova-check-final
	signoff run signoff/nereid_sova.toml --only $(ROUTE_CHECKS) -j $(CI_TOP_SIGNOFF_THREADS) \
	  --out $(CI_OUT)/nereid_sova-route

route-check: tile-route-check top-route-check

tile-layout-check: tile-early-check tile-route-check sova_tile-equiv sova_tile-equiv-test

equiv-check: $(foreach level,$(EQUIV_LEVELS),$(level)-equiv $(level)-equiv-test)

# Stages of one level share the flow's work folder, so each level's steps
# run in order, but a level's four views are written side by side. Once the
# tile's views exist, its checks and proofs run in the background beside
# the top's flow, and the top's early check beside the rest of that flow.
# The top's routed checks, the longest step, start as soon as its final
# data exist, beside its floorplan check, its proofs and the function
# checks, which wait until then to leave the cores to the flows. Every
# job's log is shown at the end.
ci_job = $(MAKE) --no-print-directory $(1) > $(CI_OUT)/$(2).log 2>&1
ci_wait = wait $$$(1); code=$$?; echo "$(1), exit $$code:"; cat $(CI_OUT)/$(1).log; \
  test $$code -eq 0 || status=1

.PHONY: layout-check
layout-check:
	@mkdir -p $(CI_OUT)
	@status=0; \
	$(MAKE) --no-print-directory sova_tile-final || status=1; \
	$(MAKE) --no-print-directory -j 4 sova_tile-views || status=1; \
	$(call ci_job,tile-layout-check,tile) & tile=$$!; \
	$(MAKE) --no-print-directory nereid_sova-place-report || status=1; \
	$(call ci_job,top-early-check,top_early) & top_early=$$!; \
	$(MAKE) --no-print-directory nereid_sova-final || status=1; \
	$(call ci_job,function-check,function) & function=$$!; \
	$(call ci_job,nereid_sova-check-final nereid_sova-equiv nereid_sova-equiv-test,top_equiv) & top_equiv=$$!; \
	$(call ci_job,eco-ci,eco) & eco=$$!; \
	signoff run signoff/nereid_sova.toml --only $(ROUTE_CHECKS) -j $(CI_TOP_SIGNOFF_THREADS) \
	  --out $(CI_OUT)/nereid_sova-route || status=1; \
	$(call ci_wait,top_equiv); $(call ci_wait,top_early); $(call ci_wait,tile); $(call ci_wait,function); \
	$(call ci_wait,eco); \
	exit $$status

# The ECOs of releases 1.1 and 1.2: release 1.1's ECO first, since release
# 1.2's starts on its final database, and then the checks of both side by side
.PHONY: eco-ci
eco-ci:
	@status=0; \
	$(MAKE) --no-print-directory eco1-final || status=1; \
	$(MAKE) --no-print-directory eco1-ci > $(CI_OUT)/eco1.log 2>&1 & eco1=$$!; \
	$(MAKE) --no-print-directory eco2-ci > $(CI_OUT)/eco2.log 2>&1 & eco2=$$!; \
	$(call ci_wait,eco1); $(call ci_wait,eco2); \
	exit $$status

ci: tools-check
	@mkdir -p $(CI_OUT)
	@status=0; \
	$(call ci_job,model-test,model) & model=$$!; \
	$(call ci_job,handshake-reset handshake-reset-test,handshake) & handshake=$$!; \
	$(MAKE) --no-print-directory layout-check || status=1; \
	$(call ci_wait,model); $(call ci_wait,handshake); \
	exit $$status

# Sign-off from a clean checkout
# Every level of the release is built to GDS and judged by a whole sign-off
# run. The top's flow reads only the tile's views and GDS, so it runs beside
# the tile's sign-off, and the top's ECOs follow on its routed database.
# Release 1.0's top and release 1.1's ECO are built as the start of the
# next step and not signed off again. Then the project's own checks run on
# the release's final data, side by side, and the hand-off views are
# collected. Every step runs even when one before it failed, and the target
# fails if any did.
SIGNOFF_THREADS ?= 8
CHECK_JOBS ?= 7
release_chain_eco2 = nereid_sova-final eco1-final eco2-final eco2-views eco2-checks eco1-counter-end eco1-counter-end-test
release_chain_eco1 = nereid_sova-final eco1-final eco1-views eco1-checks
release_chain_base = nereid_sova-final nereid_sova-views

.PHONY: signoff release
signoff:
	@mkdir -p $(BUILD)
	@status=0; \
	$(MAKE) sova_tile-final sova_tile-views || status=1; \
	signoff run signoff/sova_tile.toml -j $(SIGNOFF_THREADS) --record > $(BUILD)/signoff_sova_tile.log 2>&1 & tile=$$!; \
	$(MAKE) $(release_chain_$(RELEASE_TOP)) || status=1; \
	wait $$tile || status=1; cat $(BUILD)/signoff_sova_tile.log; \
	signoff run signoff/$(release_signoff_nereid_sova).toml -j $(SIGNOFF_THREADS) --record || status=1; \
	$(MAKE) -k -j $(CHECK_JOBS) checks CHECKS_FROM=final || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# The release bars of the release's levels, the tile and the top, side by
# side, each in a folder of its own, so the recorded sign-off runs stay as
# they are
release:
	@mkdir -p $(BUILD)/release
	@status=0; \
	signoff run signoff/sova_tile.toml --release -j $(SIGNOFF_THREADS) --out $(BUILD)/release/sova_tile \
	  > $(BUILD)/release/sova_tile.log 2>&1 & tile=$$!; \
	signoff run signoff/$(release_signoff_nereid_sova).toml --release -j $(SIGNOFF_THREADS) \
	  --out $(BUILD)/release/$(release_signoff_nereid_sova) || status=1; \
	wait $$tile || status=1; cat $(BUILD)/release/sova_tile.log; \
	exit $$status

# Hand-off views of the macro
# The routed macro and the tile it instantiates, with the parasitics of
# their sign-off runs, the constraints by mode, and the reports that show
# what the views were checked against. Copies keep their dates, by which the
# manifest finds views older than their layout. Every step runs, and the
# target fails if any failed.
HANDOFF = $(BUILD)/handoff
HANDOFF_LEVELS = sova_tile nereid_sova
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_SRAMS = fakeram7_64x256 fakeram7_128x64
HANDOFF_KIT = $(FLOW_HOME)/platforms/asap7
HANDOFF_KIT_FILES = $(foreach sram,$(HANDOFF_SRAMS),lef/$(sram).lef lib/NLDM/$(sram).lib)

# Supply pin and obstruction layers of each level's LEF
handoff_supply_sova_tile = M5
handoff_obs_sova_tile = M1 M2 M3 M4 M5
handoff_supply_nereid_sova = M8 M9
handoff_obs_nereid_sova = M1 M2 M3 M4 M5 M6 M7 M8 M9
handoff_children_nereid_sova = --child sova_tile=$(BUILD)/sova_tile/final.gds $(addprefix --abstract ,$(HANDOFF_SRAMS))

lef_check = $(PYTHON) scripts/lef_check.py --def $(release_dir_$(1))/final.def --lef $(2) --macro $(1) \
  --supply-layers $(handoff_supply_$(1)) --obs-layers $(handoff_obs_$(1))
gds_check = $(PYTHON) scripts/gds_check.py --gds $(2) --def $(release_dir_$(1))/final.def $(handoff_children_$(1)) \
  --kit $(KIT_GDS)

# source:target pairs of one level
handoff_files = $(release_dir_$(1))/final.gds:$(1).gds $(release_dir_$(1))/final.v:$(1).v \
  $(foreach file,$(call release_view_files,$(1)),$(file):$(notdir $(file))) \
  $(foreach mode,$(HANDOFF_MODES),$(release_dir_$(1))/sdc/$(1).$(mode).sdc:$(1).$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/signoff/$(release_signoff_$(1))/parasitics/$(corner).spef:$(1)_$(corner).spef) \
  $(foreach corner,$(VIEW_CORNERS),$(foreach kind,csv log,\
    $(CHECKS)/liberty/$(1)_$(corner).$(kind):reports/liberty_$(corner).$(kind)))

# Runs one step into a report of the hand-off and shows its verdict lines
handoff_step = { $(1) ; } > $(2) 2>&1 || status=1; grep -E '^(PASS|FAIL|NOTE) ' $(2) || { cat $(2); status=1; }

handoff_level = mkdir -p $(HANDOFF)/$(1)/reports; \
  for pair in $(handoff_files); do \
    cp -p $${pair%%:*} $(HANDOFF)/$(1)/$${pair\#\#*:} || status=1; \
  done; \
  $(call handoff_step,$(call lef_check,$(1),$(HANDOFF)/$(1)/$(1).lef),$(HANDOFF)/$(1)/reports/lef_check.txt); \
  $(call handoff_step,$(call gds_check,$(1),$(HANDOFF)/$(1)/$(1).gds),$(HANDOFF)/$(1)/reports/gds_check.txt)

.PHONY: handoff
handoff: $(foreach level,$(HANDOFF_LEVELS),$(release_targets_$(level)))
	rm -rf $(HANDOFF)
	@status=0; \
	$(MAKE) --no-print-directory -j $(CHECK_JOBS) handoff-sdc-files || status=1; \
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,$(level));) \
	$(call handoff_step,$(PYTHON) scripts/pin_check.py --def $(release_dir_nereid_sova)/final.def \
	  --lef $(HANDOFF)/nereid_sova/nereid_sova.lef,$(HANDOFF)/nereid_sova/reports/pin_check.txt); \
	$(call handoff_step,$(PYTHON) scripts/scan_chains.py --tile $(HANDOFF)/sova_tile/sova_tile.v \
	  --top $(HANDOFF)/nereid_sova/nereid_sova.v --expect $(HANDOFF)/nereid_sova/reports/scan_chains.hex,\
	  $(HANDOFF)/nereid_sova/reports/scan_chains.txt); \
	$(call handoff_step,$(MAKE) --no-print-directory -j $(CHECK_JOBS) handoff-sdc-check,\
	  $(HANDOFF)/nereid_sova/reports/sdc_check.txt); \
	$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) --build $(BUILD) \
	  $(foreach level,$(HANDOFF_LEVELS),--level $(level)=$(release_results_$(level)) \
    --source $(level)=$(release_signoff_$(level)):$(release_dir_$(level))) \
	  --modes $(HANDOFF_MODES) --pin-level nereid_sova --kit $(HANDOFF_KIT) --kit-file $(HANDOFF_KIT_FILES) \
	  || status=1; \
	exit $$status

# Hand-off SDC
# The timer writes each level's mode constraints as it holds them on the
# final netlist with its built tree, SS and FF loaded, so that the file
# needs neither the flow SDC nor sign-off's procedures. The check times each
# level and mode from the hand-off folder and the kit alone, once on the
# hand-off SDC and once on the constraints, and the two must agree.
HANDOFF_SDC_CORNERS = SS FF
handoff_view_SS = slow
handoff_view_FF = fast
handoff_child_nereid_sova = sova_tile
HANDOFF_SDC_RUNS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(level).$(mode)))
handoff_run_level = $(firstword $(subst ., ,$(1)))
handoff_run_mode = $(lastword $(subst ., ,$(1)))

# Netlist, parasitics and child views of a level, from the build or the hand-off folder
handoff_sdc_build = HANDOFF_SDC_NETLIST=$(abspath $(release_dir_$(1))/final.v) \
  HANDOFF_SDC_SPEFS="$(foreach corner,$(HANDOFF_SDC_CORNERS),$(corner) $(abspath $(BUILD)/signoff/$(release_signoff_$(1))/parasitics/$(corner).spef))" \
  $(foreach child,$(handoff_child_$(1)),HANDOFF_SDC_CHILD_LIBS="$(foreach corner,$(HANDOFF_SDC_CORNERS),\
    $(corner) $(abspath $($(child)_VIEWS)/$(child)_$(handoff_view_$(corner)).lib))")
handoff_sdc_folder = HANDOFF_SDC_NETLIST=$(abspath $(2)/$(1)/$(1).v) \
  HANDOFF_SDC_SPEFS="$(foreach corner,$(HANDOFF_SDC_CORNERS),$(corner) $(abspath $(2)/$(1)/$(1)_$(corner).spef))" \
  $(foreach child,$(handoff_child_$(1)),HANDOFF_SDC_CHILD_LIBS="$(foreach corner,$(HANDOFF_SDC_CORNERS),\
    $(corner) $(abspath $(2)/$(child)/$(child)_$(handoff_view_$(corner)).lib))")

# $(1) level, $(2) mode, $(3) write or time, $(4) constraints or handoff, $(5) SDC, $(6) inputs,
# $(7) written SDC or figures
handoff_sdc_session = $(call check_session,$(1),$(STA_EXE)) RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl \
  RUN_LOG_NAME_STEM=handoff_sdc_$(2)_$(3)_$(4) HANDOFF_SDC_TASK=$(3) HANDOFF_SDC_KIND=$(4) HANDOFF_SDC_MODE=$(2) \
  HANDOFF_SDC_FILE=$(abspath $(5)) $(6) $(if $(filter write,$(3)),HANDOFF_SDC_OUT,HANDOFF_SDC_REPORT)=$(abspath $(7))

define handoff_sdc_level
$$(release_dir_$(1))/sdc/$(1).%.sdc: $$(release_dir_$(1))/final.v constraints/$(1).%.sdc constraints/$(1).flow.sdc \
  scripts/handoff_sdc.tcl $$(foreach corner,$$(HANDOFF_SDC_CORNERS),$$(BUILD)/signoff/$$(release_signoff_$(1))/parasitics/$$(corner).spef) \
  $$(foreach child,$$(handoff_child_$(1)),$$(foreach corner,$$(HANDOFF_SDC_CORNERS),\
    $$($$(child)_VIEWS)/$$(child)_$$(handoff_view_$$(corner)).lib))
	@mkdir -p $$(dir $$@)
	$$(call handoff_sdc_session,$(1),$$*,write,constraints,constraints/$(1).$$*.sdc,$$(call handoff_sdc_build,$(1)),$$@) \
	  > $$(release_dir_$(1))/sdc/$(1).$$*.log 2>&1 || (tail -20 $$(release_dir_$(1))/sdc/$(1).$$*.log; exit 1)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_sdc_level,$(level))))

.PHONY: handoff-sdc-files handoff-sdc-check handoff-sdc-test
handoff-sdc-files: $(foreach run,$(HANDOFF_SDC_RUNS),$(release_dir_$(call handoff_run_level,$(run)))/sdc/$(run).sdc)

HANDOFF_SDC_CHECK = $(BUILD)/handoff-sdc-check
handoff_sdc_time = $(call handoff_sdc_session,$(call handoff_run_level,$(1)),$(call handoff_run_mode,$(1)),time,$(2),$(3),\
  $(call handoff_sdc_folder,$(call handoff_run_level,$(1)),$(HANDOFF)),$(4))
handoff_sdc_compare = $(PYTHON) scripts/sdc_compare.py --label $(1) --reference $(2) --candidate $(3)

.PRECIOUS: $(HANDOFF_SDC_CHECK)/%.constraints.txt $(HANDOFF_SDC_CHECK)/%.handoff.txt
$(HANDOFF_SDC_CHECK)/%.constraints.txt: FORCE
	@mkdir -p $(dir $@)
	@$(call session_run,$(call handoff_sdc_time,$*,constraints,constraints/$*.sdc,$@),$(basename $@).log)

$(HANDOFF_SDC_CHECK)/%.handoff.txt: FORCE
	@mkdir -p $(dir $@)
	@$(call session_run,$(call handoff_sdc_time,$*,handoff,$(HANDOFF)/$(call handoff_run_level,$*)/$*.sdc,$@),$(basename $@).log)

$(HANDOFF_SDC_CHECK)/%.compare.log: $(HANDOFF_SDC_CHECK)/%.constraints.txt $(HANDOFF_SDC_CHECK)/%.handoff.txt
	@$(call session_run,$(call handoff_sdc_compare,$*,$(word 1,$^),$(word 2,$^)),$@)

handoff-sdc-check: $(foreach run,$(HANDOFF_SDC_RUNS),$(HANDOFF_SDC_CHECK)/$(run).compare.log)
	@$(call session_verdicts,$(foreach run,$(HANDOFF_SDC_RUNS),\
	  $(HANDOFF_SDC_CHECK)/$(run).constraints.log $(HANDOFF_SDC_CHECK)/$(run).handoff.log $(HANDOFF_SDC_CHECK)/$(run).compare.log))

# The check must fail on a copy of the top's func SDC without the bus input budget
handoff-sdc-test:
	test -s $(HANDOFF_SDC_CHECK)/nereid_sova.func.constraints.txt
	@mkdir -p $(HANDOFF_TEST)/sdc
	grep -v -E '^set_input_delay .* -max .*get_ports \{(smp|rel)_in_' $(HANDOFF)/nereid_sova/nereid_sova.func.sdc \
	  > $(HANDOFF_TEST)/sdc/nereid_sova.func.sdc
	! cmp -s $(HANDOFF)/nereid_sova/nereid_sova.func.sdc $(HANDOFF_TEST)/sdc/nereid_sova.func.sdc
	$(call handoff_sdc_time,nereid_sova.func,handoff,$(HANDOFF_TEST)/sdc/nereid_sova.func.sdc,\
	  $(HANDOFF_TEST)/sdc/nereid_sova.func.txt) > $(HANDOFF_TEST)/sdc/session.log 2>&1
	! $(call handoff_sdc_compare,nereid_sova.func,$(HANDOFF_SDC_CHECK)/nereid_sova.func.constraints.txt,\
	  $(HANDOFF_TEST)/sdc/nereid_sova.func.txt) \
	  > $(HANDOFF_TEST)/sdc/compare.log 2>&1
	grep '^FAIL hand-off SDC nereid_sova.func timed_endpoints_setup' $(HANDOFF_TEST)/sdc/compare.log
	@echo "hand-off SDC check failed on the missing bus input budget, as it must"

# Tests of the hand-off checks, each on a faulty copy under $(HANDOFF_TEST)
HANDOFF_TEST = $(BUILD)/handoff-test

.PHONY: handoff-test handoff-lef-test handoff-gds-test handoff-manifest-test
handoff-test: handoff-lef-test handoff-gds-test handoff-manifest-test handoff-sdc-test

# The LEF check must fail on a copy with one pin on another layer, VDD off
# M8 and M9, and no obstruction on M7
handoff-lef-test: $(release_views_nereid_sova)/nereid_sova.lef $(release_dir_nereid_sova)/final.def
	@mkdir -p $(HANDOFF_TEST)
	$(PYTHON) scripts/handoff_plant.py lef $< $(HANDOFF_TEST)/nereid_sova.lef --pin apb_sel \
	  --supply VDD --supply-layers M8 M9 --obs-layer M7
	! $(call lef_check,nereid_sova,$(HANDOFF_TEST)/nereid_sova.lef) > $(HANDOFF_TEST)/lef_check.txt 2>&1
	grep '^FAIL nereid_sova signal pins: .*apb_sel' $(HANDOFF_TEST)/lef_check.txt
	grep '^FAIL nereid_sova supply pin VDD: .*no shape on M8, M9' $(HANDOFF_TEST)/lef_check.txt
	grep '^FAIL nereid_sova obstructions: .*none on M7' $(HANDOFF_TEST)/lef_check.txt
	@echo "LEF check failed on the faulty copy, as it must"

# The GDS check must fail when the tile's cell is left as an empty reference,
# when one structure is written twice in the stream, and when a kit cell
# holds its shapes twice
handoff-gds-test: $(release_dir_nereid_sova)/final.gds $(BUILD)/sova_tile/final.gds
	@mkdir -p $(HANDOFF_TEST)
	$(PYTHON) scripts/handoff_plant.py gds-empty-cell $< $(HANDOFF_TEST)/nereid_sova.gds --cell sova_tile
	! $(call gds_check,nereid_sova,$(HANDOFF_TEST)/nereid_sova.gds) > $(HANDOFF_TEST)/gds_check.txt 2>&1
	grep '^FAIL nereid_sova geometry: .*without layout: sova_tile' $(HANDOFF_TEST)/gds_check.txt
	grep '^FAIL nereid_sova merged sova_tile' $(HANDOFF_TEST)/gds_check.txt
	@echo "GDS check failed on the empty tile, as it must"
	$(PYTHON) scripts/handoff_plant.py gds-repeat-name $< $(HANDOFF_TEST)/nereid_sova_repeat.gds --cell VIA_VIA12
	! $(call gds_check,nereid_sova,$(HANDOFF_TEST)/nereid_sova_repeat.gds) > $(HANDOFF_TEST)/gds_check_repeat.txt 2>&1
	grep '^FAIL nereid_sova structure names: .*repeated: VIA_VIA12' $(HANDOFF_TEST)/gds_check_repeat.txt
	@echo "GDS check failed on the structure written twice, as it must"
	$(PYTHON) scripts/handoff_plant.py gds-double-cell $< $(HANDOFF_TEST)/nereid_sova_double.gds \
	  --cell DECAPx10_ASAP7_75t_R
	! $(call gds_check,nereid_sova,$(HANDOFF_TEST)/nereid_sova_double.gds) > $(HANDOFF_TEST)/gds_check_double.txt 2>&1
	grep '^FAIL nereid_sova kit cells: .*DECAPx10_ASAP7_75t_R 308 shapes against the kit.s 154' \
	  $(HANDOFF_TEST)/gds_check_double.txt
	@echo "GDS check failed on the doubled kit cell, as it must"

# The manifest must fail on a copy of the hand-off without the tile's SS
# SPEF and with a top LEF dated before its layout
handoff-manifest-test:
	test -s $(HANDOFF)/MANIFEST.csv
	rm -rf $(HANDOFF_TEST)/handoff
	cd $(HANDOFF) && find . -type f ! -name MANIFEST.csv ! -name SHA256SUMS | while read file; do \
	  mkdir -p $(abspath $(HANDOFF_TEST))/handoff/$$(dirname $$file); \
	  ln -s $(abspath $(HANDOFF))/$$file $(abspath $(HANDOFF_TEST))/handoff/$$file; \
	done
	rm $(HANDOFF_TEST)/handoff/sova_tile/sova_tile_SS.spef
	rm $(HANDOFF_TEST)/handoff/nereid_sova/nereid_sova.lef
	cp $(HANDOFF)/nereid_sova/nereid_sova.lef $(HANDOFF_TEST)/handoff/nereid_sova/
	touch -d '2000-01-01' $(HANDOFF_TEST)/handoff/nereid_sova/nereid_sova.lef
	! $(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF_TEST)/handoff --build $(BUILD) \
	  $(foreach level,$(HANDOFF_LEVELS),--level $(level)=$(release_results_$(level)) \
    --source $(level)=$(release_signoff_$(level)):$(release_dir_$(level))) \
	  --modes $(HANDOFF_MODES) --pin-level nereid_sova --kit $(HANDOFF_KIT) --kit-file $(HANDOFF_KIT_FILES) \
	  > $(HANDOFF_TEST)/manifest.txt 2>&1
	grep '^FAIL hand-off files: .*missing: sova_tile/sova_tile_SS.spef' $(HANDOFF_TEST)/manifest.txt
	grep '^FAIL nereid_sova age: .*older: nereid_sova/nereid_sova.lef' $(HANDOFF_TEST)/manifest.txt
	@echo "manifest failed on the missing SPEF and the old LEF, as it must"

# The project's own checks
-include scripts/checks.mk

# Release 1.1 ECO
include eco/eco1.mk
include eco/eco2.mk
