# Release 1.1: saturating error counters, as an ECO on the routed top of release 1.0

ECO1 = $(BUILD)/eco1
ECO1_SOURCES = $(ECO1)/src
ECO1_RESULTS = $(nereid_sova_WORK)/results/asap7/nereid_sova/eco1
ECO1_VIEWS = $(ECO1)/views
ECO1_VIEW_FILES = $(ECO1_VIEWS)/nereid_sova.lef $(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS)/nereid_sova_$(corner).lib)
ECO1_FLOW = $(nereid_sova_FLOW) FLOW_VARIANT=eco1
ECO1_SETUP_MARGIN ?= 15
ECO1_RTL = $(ECO1_SOURCES)/rtl/sova_pkg.sv \
  $(filter-out $(ECO1_SOURCES)/rtl/sova_pkg.sv,$(patsubst rtl/%,$(ECO1_SOURCES)/rtl/%,$(sort $(wildcard rtl/*.sv))))
ECO1_PATCHED = rtl tb model tests

# Patched copy
# The released files are copied as they are and the patch is applied to the
# copy. Its design file names the copy's RTL, bench and cases.
ECO1_PATCH_INPUTS = eco/eco1.patch design.json eco/patched_design.py \
  $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv model/*.py tests/*.py tests/cases/*)

$(ECO1_SOURCES)/design.json: $(ECO1_PATCH_INPUTS)
	rm -rf $(ECO1_SOURCES)
	mkdir -p $(ECO1_SOURCES)
	cp -r $(ECO1_PATCHED) $(ECO1_SOURCES)/
	patch -d $(ECO1_SOURCES) -p1 --no-backup-if-mismatch --quiet < eco/eco1.patch
	$(PYTHON) eco/patched_design.py --design design.json --copy $(ECO1_SOURCES) --out $@

$(ECO1_RTL): $(ECO1_SOURCES)/design.json

# Synthesis of the patched RTL, with the release's script and constraints
$(ECO1)/synth.v: $(ECO1_SOURCES)/design.json $(nereid_sova_SDC) tools/synth.tcl
	rm -rf $(ECO1)/stages
	$(SYNTH_RUN) nereid_sova $(ECO1) $(nereid_sova_SDC) $(ECO1_RTL) > $(ECO1)/synth.log 2>&1 \
	  || (tail -20 $(ECO1)/synth.log; exit 1)
	@cat $(ECO1)/synth_counts.txt

# Difference against the routed top, by function
ECO1_LIBS = $(foreach vt,RVT LVT,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*) \
  $(foreach sram,$(HANDOFF_SRAMS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib) $(sova_tile_VIEWS)/sova_tile_slow.lib
ECO1_SKIP = .*/(SI|SE)|g_tile\[\d\]\.u_tile/scan_(in|en)(\[\d+\])?|port/scan_out\[\d+\]|scan_lockup.*
ECO1_SINKS = u_capture\.(count_part|part_full)\[[123]\].*/D

$(ECO1)/patch.tcl: $(ECO1)/synth.v $(BUILD)/nereid_sova/final.v $(sova_tile_VIEWS)/sova_tile_slow.lib eco/netlist_diff.py
	$(PYTHON) eco/netlist_diff.py --layout $(BUILD)/nereid_sova/final.v --new $(ECO1)/synth.v \
	  --lib $(foreach lib,$(ECO1_LIBS),'$(lib)') --skip '$(ECO1_SKIP)' --sinks '$(ECO1_SINKS)' \
	  --report $(ECO1)/difference.txt --patch $@
	@head -11 $(ECO1)/difference.txt

# The difference must fail against release 1.0's own netlist, in which
# nothing changed, and where the changed inputs reach past the counters
# that it may touch
.PHONY: eco1-patch-test
eco1-patch-test: $(ECO1)/synth.v $(BUILD)/nereid_sova/synth.v $(BUILD)/nereid_sova/final.v eco/netlist_diff.py
	@mkdir -p $(ECO1)/patch-test
	! $(PYTHON) eco/netlist_diff.py --layout $(BUILD)/nereid_sova/final.v --new $(BUILD)/nereid_sova/synth.v \
	  --lib $(foreach lib,$(ECO1_LIBS),'$(lib)') --skip '$(ECO1_SKIP)' --sinks '$(ECO1_SINKS)' \
	  --report $(ECO1)/patch-test/same.txt --patch $(ECO1)/patch-test/same.tcl > $(ECO1)/patch-test/same.log 2>&1
	grep '^FAIL netlist difference: no sink changed' $(ECO1)/patch-test/same.log
	! $(PYTHON) eco/netlist_diff.py --layout $(BUILD)/nereid_sova/final.v --new $(ECO1)/synth.v \
	  --lib $(foreach lib,$(ECO1_LIBS),'$(lib)') --skip '$(ECO1_SKIP)' --sinks 'u_capture\.count_part\[2\].*/D' \
	  --report $(ECO1)/patch-test/narrow.txt --patch $(ECO1)/patch-test/narrow.tcl > $(ECO1)/patch-test/narrow.log 2>&1
	grep '^FAIL netlist difference: 73 changed sinks outside the expected ones' $(ECO1)/patch-test/narrow.log
	@echo "netlist difference failed on the unchanged netlist and on the narrowed counters, as it must"

# The ECO on the final database of release 1.0. It writes the routed stage of
# its own flow variant, and the flow's finishing steps run on that.
$(ECO1_RESULTS)/5_route.odb: $(ECO1)/patch.tcl $(nereid_sova_RESULTS)/6_final.odb eco/eco1.tcl
	mkdir -p $(ECO1_RESULTS)
	cp $(nereid_sova_RESULTS)/1_2_yosys.sdc $(ECO1_RESULTS)/
	$(ECO1_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco1.tcl RUN_LOG_NAME_STEM=eco1 \
	  ECO_START_ODB=$(abspath $(nereid_sova_RESULTS))/6_final.odb ECO_START_SDC=$(abspath $(nereid_sova_RESULTS))/6_final.sdc \
	  ECO_PATCH=$(abspath $(ECO1)/patch.tcl) ECO_SETUP_MARGIN=$(ECO1_SETUP_MARGIN)
	cp $(nereid_sova_WORK)/reports/asap7/nereid_sova/eco1/eco1_summary.txt $(ECO1)/
	@cat $(ECO1)/eco1_summary.txt

$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/5_route.odb
	$(ECO1_FLOW) do-finish

$(ECO1)/final.def: $(ECO1_RESULTS)/6_final.odb
	cp $(ECO1_RESULTS)/6_final.def $@

$(ECO1)/final.v: $(ECO1_RESULTS)/6_final.odb
	cp $(ECO1_RESULTS)/6_final.v $@

$(ECO1)/final.gds: $(ECO1_RESULTS)/6_final.odb flow/common/gds_final.py $(TOP_TILE_GDS)
	$(ECO1_FLOW) do-gds
	klayout -zz -rd input=$(ECO1_RESULTS)/6_final.gds -rd output=$@ -rd kit="$(KIT_GDS)" \
	  -rd children="$(nereid_sova_GDS_CHILDREN)" -r flow/common/gds_final.py

# Views of release 1.1, as for the levels, each in a session of its own
$(ECO1_VIEWS)/nereid_sova.spef: $(ECO1)/final.def flow/common/extract.tcl
	mkdir -p $(dir $@)
	$(ECO1_FLOW) $(VIEW_FLOW_ARGS) run RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl RUN_LOG_NAME_STEM=extract \
	  EXTRACT_DEF=$(abspath $<) EXTRACT_SPEF=$(abspath $@)

$(ECO1_VIEWS)/nereid_sova.lef: $(ECO1_RESULTS)/6_final.odb $(ECO1_VIEWS)/nereid_sova.spef flow/common/abstract.tcl
	$(ECO1_FLOW) run CORNERS=slow VIEW_KIND=lef VIEW_DIR=$(abspath $(dir $@)) \
	  ABSTRACT_STAGE=6_final ABSTRACT_SPEF=$(abspath $(ECO1_VIEWS)/nereid_sova.spef) \
	  RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_lef

$(ECO1_VIEWS)/nereid_sova_%.lib: $(ECO1_RESULTS)/6_final.odb $(ECO1_VIEWS)/nereid_sova.spef flow/common/abstract.tcl \
  $(PNR_VIEW_SETTINGS)
	$(ECO1_FLOW) run CORNERS=$* VIEW_KIND=lib VIEW_DIR=$(abspath $(dir $@)) \
	  ABSTRACT_STAGE=6_final ABSTRACT_SPEF=$(abspath $(ECO1_VIEWS)/nereid_sova.spef) \
	  RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$*

.PHONY: eco1-synth eco1-patch eco1-route eco1-final eco1-views eco1-flow-clean
eco1-synth: $(ECO1)/synth.v
eco1-patch: $(ECO1)/patch.tcl
eco1-route: $(ECO1_RESULTS)/5_route.odb
eco1-final: $(ECO1)/final.def $(ECO1)/final.v $(ECO1)/final.gds
eco1-views: $(ECO1_VIEW_FILES)

eco1-flow-clean:
	rm -rf $(ECO1_RESULTS) $(ECO1)

# Counter end case
# The patched bench preloads the counters close to their end, which reaches
# inside the design, so the case runs here and not among signoff's runs. On
# release 1.0's RTL it must fail on the counter reads alone. The simulator
# exits 0 after BENCH FAIL, so the log decides.
ECO1_CASE_FILES = $(ECO1_SOURCES)/rtl/models/fakeram7_64x256.sv $(ECO1_SOURCES)/rtl/models/fakeram7_128x64.sv \
  $(ECO1_SOURCES)/tb/nereid_sova_tb.sv
eco1_case = $(call sim_rtl,nereid_sova_tb,$(1) $(ECO1_CASE_FILES),$(CELL_MODELS),\
  +incdir+$(ECO1_SOURCES)/tb +define+COUNTER_PRELOAD +case=counter_end +cases=$(ECO1_SOURCES)/tests/cases/)

.PHONY: eco1-counter-end eco1-counter-end-test eco1-model-test eco1-checks
eco1-counter-end: $(ECO1_SOURCES)/design.json $(CELL_MODELS)
	@mkdir -p $(ECO1)/counter_end
	@status=0; \
	$(call check_log,$(call eco1_case,$(ECO1_RTL)) && tail -1 $(ECO1)/counter_end/patched.log | grep -qx 'BENCH PASS' \
	  && echo "PASS counter end: $$(grep '^case counter_end' $(ECO1)/counter_end/patched.log)" \
	  || { echo "FAIL counter end: no BENCH PASS"; false; },$(ECO1)/counter_end/patched.log,counter end); \
	exit $$status

eco1-counter-end-test: $(ECO1_SOURCES)/design.json $(CELL_MODELS)
	@mkdir -p $(ECO1)/counter_end
	$(call eco1_case,$(RTL_FILES)) > $(ECO1)/counter_end/release10.log 2>&1 || true
	tail -1 $(ECO1)/counter_end/release10.log | grep -qx 'BENCH FAIL'
	grep -q '^counters preloaded at cycle ' $(ECO1)/counter_end/release10.log
	grep -q '^ERROR APB read 04[48c] ' $(ECO1)/counter_end/release10.log
	! grep '^ERROR' $(ECO1)/counter_end/release10.log | grep -v '^ERROR APB read 04[48c] '
	@echo "counter end case failed on release 1.0's wrapping counters, as it must"

# The patched model's own test, and the patched cases as its generator writes them
eco1-model-test: $(ECO1_SOURCES)/design.json
	cd $(ECO1_SOURCES) && $(PYTHON) -B model/test_stream.py
	rm -rf $(ECO1)/cases
	cd $(ECO1_SOURCES) && $(PYTHON) -B tests/gen_cases.py --out $(abspath $(ECO1))/cases
	diff -r $(ECO1_SOURCES)/tests/cases $(ECO1)/cases

eco1-checks: eco1-counter-end eco1-counter-end-test eco1-patch-test eco1-equiv eco1-equiv-test

# Continuous integration: the ECO on the top that CI routed, its proofs and
# the counter end case, and signoff's lock, design and bench on the patched
# design. The top's own flow must have reached its final data.
.PHONY: eco1-ci
eco1-ci:
	@status=0; \
	$(MAKE) --no-print-directory eco1-final || status=1; \
	$(MAKE) --no-print-directory -k eco1-checks || status=1; \
	signoff run signoff/nereid_sova_eco1.toml --only lock,design,bench -j $(CI_SIGNOFF_THREADS) \
	  --out $(CI_OUT)/eco1-function || status=1; \
	exit $$status
