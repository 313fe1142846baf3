# Release 1.2: surplus hold buffers off the bus input lines, as an ECO on release 1.1's routed top

ECO2 = $(BUILD)/eco2
ECO2_RESULTS = $(nereid_sova_WORK)/results/asap7/nereid_sova/eco2
ECO2_VIEWS = $(ECO2)/views
ECO2_VIEW_FILES = $(ECO2_VIEWS)/nereid_sova.lef $(foreach corner,$(VIEW_CORNERS),$(ECO2_VIEWS)/nereid_sova_$(corner).lib)
ECO2_FLOW = $(nereid_sova_FLOW) FLOW_VARIANT=eco2
ECO2_START = $(ECO1_RESULTS)/6_final.odb
ECO2_PLAN = eco/eco2_plan.tsv
ECO2_SCRIPTS = eco/eco2_common.tcl constraints/nereid_sova.func.sdc constraints/nereid_sova.flow.sdc
ECO2_HOLD_KEEP ?= 10
ECO2_KEPT = eco/eco2_kept.txt
ECO2_RESIZE = eco/eco2_resize.txt
ECO2_HOLD_FLOOR ?= 5
ECO2_TIMING = $(VIEW_FLOW_ARGS) CORNERS=fast ECO_SDC=$(CURDIR)/constraints/nereid_sova.func.sdc

# Plan
# The buffers to remove are read off release 1.1's layout at FF and kept in
# eco/eco2_plan.tsv, from which the ECO and the sign-off exceptions are made.
# The timing steps run in OpenROAD on the open extractor's SPEF, as sign-off
# times the layout. The check writes the plan again and must find the
# committed one.
$(ECO2)/plan.tsv: $(ECO1)/final.def $(ECO1_VIEWS)/nereid_sova.spef eco/eco2_plan.tcl $(ECO2_KEPT) $(ECO2_SCRIPTS)
	mkdir -p $(ECO2)
	$(ECO2_FLOW) $(ECO2_TIMING) run RUN_SCRIPT=$(CURDIR)/eco/eco2_plan.tcl RUN_LOG_NAME_STEM=eco2_plan \
	  ECO_START_DEF=$(abspath $(ECO1)/final.def) ECO_SPEF=$(abspath $(ECO1_VIEWS)/nereid_sova.spef) \
	  ECO_PLAN=$(abspath $@) ECO_HOLD_KEEP=$(ECO2_HOLD_KEEP) ECO_PLAN_KEPT=$(CURDIR)/$(ECO2_KEPT)
	@tail -1 $(nereid_sova_WORK)/logs/asap7/nereid_sova/eco2/eco2_plan.log

.PHONY: eco2-plan eco2-plan-check
eco2-plan: $(ECO2)/plan.tsv

eco2_plan_diff = if diff -q $(1) $(2) > /dev/null; then \
	  echo "PASS eco2 plan: $(1) is what eco/eco2_plan.tcl writes on release 1.1's layout"; \
	else \
	  echo "FAIL eco2 plan: $(1) differs from $(2)"; diff $(1) $(2) | head -4; false; \
	fi

eco2-plan-check: $(ECO2)/plan.tsv $(ECO2_PLAN) $(ECO2_RESIZE) eco/eco2_frozen.py signoff/nereid_sova_eco2.toml
	@$(call eco2_plan_diff,$(ECO2_PLAN),$(ECO2)/plan.tsv)
	@$(PYTHON) eco/eco2_frozen.py --check $(ECO2_PLAN) $(ECO2_RESIZE) signoff/nereid_sova_eco2.toml

# The ECO on the final database of release 1.1, which writes the routed
# stage of its own flow variant. The finishing steps read release 1.1's flow
# constraints, as its own did.
$(ECO2_RESULTS)/5_route.odb: $(ECO2_PLAN) $(ECO2_RESIZE) $(ECO2_START) eco/eco2.tcl $(ECO2_SCRIPTS)
	mkdir -p $(ECO2_RESULTS) $(ECO2)
	cp $(ECO1_RESULTS)/1_2_yosys.sdc $(ECO2_RESULTS)/
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO2_RESULTS)/5_route.sdc
	$(ECO2_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco2.tcl RUN_LOG_NAME_STEM=eco2 \
	  ECO_START_ODB=$(abspath $(ECO2_START)) ECO_PLAN=$(CURDIR)/$(ECO2_PLAN) ECO_RESIZE=$(CURDIR)/$(ECO2_RESIZE)
	cp $(nereid_sova_WORK)/reports/asap7/nereid_sova/eco2/eco2_summary.txt $(ECO2)/
	@cat $(ECO2)/eco2_summary.txt

$(ECO2_RESULTS)/6_final.odb: $(ECO2_RESULTS)/5_route.odb
	$(ECO2_FLOW) do-finish

$(ECO2)/final.def: $(ECO2_RESULTS)/6_final.odb
	cp $(ECO2_RESULTS)/6_final.def $@

$(ECO2)/final.v: $(ECO2_RESULTS)/6_final.odb
	cp $(ECO2_RESULTS)/6_final.v $@

$(ECO2)/final.gds: $(ECO2_RESULTS)/6_final.odb flow/common/gds_final.py $(TOP_TILE_GDS)
	$(ECO2_FLOW) do-gds
	klayout -zz -rd input=$(ECO2_RESULTS)/6_final.gds -rd output=$@ -rd kit="$(KIT_GDS)" \
	  -rd children="$(nereid_sova_GDS_CHILDREN)" -r flow/common/gds_final.py

# Release 1.1's function: its synthesized netlist and stages stand for the ECO's
$(ECO2)/synth.v: $(ECO1)/synth.v
	mkdir -p $(ECO2)
	rm -rf $(ECO2)/stages
	cp -r $(ECO1)/stages $(ECO2)/stages
	cp $< $@

# Views of release 1.2, each in a session of its own
$(ECO2_VIEWS)/nereid_sova.spef: $(ECO2)/final.def flow/common/extract.tcl
	mkdir -p $(dir $@)
	$(ECO2_FLOW) $(VIEW_FLOW_ARGS) run RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl RUN_LOG_NAME_STEM=extract \
	  EXTRACT_DEF=$(abspath $<) EXTRACT_SPEF=$(abspath $@)

$(ECO2_VIEWS)/nereid_sova.lef: $(ECO2_RESULTS)/6_final.odb $(ECO2_VIEWS)/nereid_sova.spef flow/common/abstract.tcl
	$(ECO2_FLOW) run CORNERS=slow VIEW_KIND=lef VIEW_DIR=$(abspath $(dir $@)) \
	  ABSTRACT_STAGE=6_final ABSTRACT_SPEF=$(abspath $(ECO2_VIEWS)/nereid_sova.spef) \
	  RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_lef

$(ECO2_VIEWS)/nereid_sova_%.lib: $(ECO2_RESULTS)/6_final.odb $(ECO2_VIEWS)/nereid_sova.spef flow/common/abstract.tcl \
  $(PNR_VIEW_SETTINGS)
	$(ECO2_FLOW) run CORNERS=$* VIEW_KIND=lib VIEW_DIR=$(abspath $(dir $@)) \
	  ABSTRACT_STAGE=6_final ABSTRACT_SPEF=$(abspath $(ECO2_VIEWS)/nereid_sova.spef) \
	  RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$*

# Hold buffers by where they sit, before and after
$(ECO2)/hold_report.rpt: $(ECO2_RESULTS)/6_final.odb flow/nereid_sova/hold_report.tcl
	$(ECO2_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/nereid_sova/hold_report.tcl \
	  RUN_LOG_NAME_STEM=hold_report REPORT_DIR=$(abspath $(ECO2))
	cat $@

$(ECO1)/hold_report.rpt: $(ECO1_RESULTS)/6_final.odb flow/nereid_sova/hold_report.tcl
	$(ECO1_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/nereid_sova/hold_report.tcl \
	  RUN_LOG_NAME_STEM=hold_report REPORT_DIR=$(abspath $(ECO1))
	cat $@

.PHONY: eco2-route eco2-final eco2-views eco2-hold-report eco2-flow-clean eco2-checks
eco2-route: $(ECO2_RESULTS)/5_route.odb
eco2-final: $(ECO2)/final.def $(ECO2)/final.v $(ECO2)/final.gds $(ECO2)/synth.v
eco2-views: $(ECO2_VIEW_FILES)
eco2-hold-report: $(ECO1)/hold_report.rpt $(ECO2)/hold_report.rpt

eco2-flow-clean:
	rm -rf $(ECO2_RESULTS) $(ECO2)

# Hold of the trimmed ports at FF on the final layout
ECO2_HOLD_OUT ?= $(ECO2)/hold
.PHONY: eco2-hold
eco2-hold: $(ECO2)/final.def $(ECO2_VIEWS)/nereid_sova.spef $(ECO2_PLAN) eco/eco2_hold.tcl $(ECO2_SCRIPTS)
	@$(ECO2_FLOW) $(ECO2_TIMING) run RUN_SCRIPT=$(CURDIR)/eco/eco2_hold.tcl RUN_LOG_NAME_STEM=eco2_hold \
	  ECO_FINAL_DEF=$(abspath $(ECO2))/final.def ECO_SPEF=$(abspath $(ECO2_VIEWS)/nereid_sova.spef) \
	  ECO_PLAN=$(CURDIR)/$(ECO2_PLAN) ECO_HOLD_FLOOR=$(ECO2_HOLD_FLOOR) ECO_HOLD_REPORT=$(abspath $(ECO2_HOLD_OUT)).rpt \
	  > $(ECO2_HOLD_OUT).log 2>&1; code=$$?; grep -E '^(PASS|FAIL) ' $(ECO2_HOLD_OUT).log; \
	  if [ $$code -ne 0 ]; then grep -q '^FAIL ' $(ECO2_HOLD_OUT).log || echo "FAIL eco2 hold: stopped with exit code $$code"; exit 1; fi

# The plan check must fail on a plan with one buffer left out, the
# exception check on a configuration without one planned cell, and the
# hold check with a floor above the worst trimmed port's hold
.PHONY: eco2-checks-test
eco2-checks-test: $(ECO2)/plan.tsv $(ECO2)/final.def $(ECO2_VIEWS)/nereid_sova.spef eco/eco2_frozen.py eco/eco2_hold.tcl
	@mkdir -p $(ECO2)/checks-test
	sed '3d' $(ECO2_PLAN) > $(ECO2)/checks-test/plan.tsv
	! { $(call eco2_plan_diff,$(ECO2)/checks-test/plan.tsv,$(ECO2)/plan.tsv); } > $(ECO2)/checks-test/plan.log 2>&1
	grep -q '^FAIL eco2 plan: ' $(ECO2)/checks-test/plan.log
	sed '0,/"hold[0-9]*", /s///' signoff/nereid_sova_eco2.toml > $(ECO2)/checks-test/nereid_sova_eco2.toml
	! $(PYTHON) eco/eco2_frozen.py --check $(ECO2_PLAN) $(ECO2_RESIZE) $(ECO2)/checks-test/nereid_sova_eco2.toml > $(ECO2)/checks-test/frozen.log
	grep -q '^FAIL eco2 exceptions: ' $(ECO2)/checks-test/frozen.log
	! $(MAKE) --no-print-directory eco2-hold ECO2_HOLD_FLOOR=100 ECO2_HOLD_OUT=$(ECO2)/checks-test/hold_run > $(ECO2)/checks-test/hold.log 2>&1
	grep -q '^FAIL eco2 hold: [0-9]* of [0-9]* trimmed ports under 100 ps' $(ECO2)/checks-test/hold.log
	@echo "the plan, exception and hold checks failed on the planted inputs, as they must"

eco2-checks: eco2-plan-check eco2-hold eco2-checks-test eco2-equiv-final eco2-equiv-test

# Continuous integration: the ECO on the top that CI routed and its checks,
# and signoff's lock on its configuration. Release 1.1's ECO must have
# reached its final data.
.PHONY: eco2-ci
eco2-ci:
	@status=0; \
	$(MAKE) --no-print-directory eco2-final || status=1; \
	$(MAKE) --no-print-directory -k eco2-checks || status=1; \
	signoff run signoff/nereid_sova_eco2.toml --only lock -j $(CI_SIGNOFF_THREADS) \
	  --out $(CI_OUT)/eco2-lock || status=1; \
	exit $$status

# Picture of the released top
$(ECO2)/route.png: $(ECO2)/final.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen $(ECO2_FLOW) $(VIEW_FLOW_ARGS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture_route \
	  PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $@)

doc/images/nereid_sova_eco2_route.png: $(ECO2)/route.png
	mkdir -p $(dir $@)
	magick $< -resize $(PICTURE_WIDTH)x -colors 128 $@
