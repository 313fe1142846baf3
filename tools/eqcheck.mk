# Equivalence of a level's netlists with its RTL, by eqcheck

# A level joins with $(eval $(call eqcheck_level,LEVEL)). Its synthesized
# netlist is proved as it stands, and its final netlist with scan_en held at
# 0 and the scan outputs taken off both sides, since the RTL ties them low
# and the layout stitches them. eqcheck refuses a path through a symbolic
# link and inputs in its working folder, so each job runs in the real build
# folder with its inputs in in/. Only exit 0 passes.

BUILD ?= build
EQCHECK ?= eqcheck
EQCHECK_WALL ?= 3600
EQCHECK_THREADS ?= 4
EQCHECK_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_LIBS ?= $(foreach vt,RVT LVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
  $(wildcard $(EQCHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
EQCHECK_SCAN_OUTPUTS ?= scan_out
EQCHECK_SCAN_ENABLE ?= scan_en

# Job folder: reference, netlist copy, stage hints and the job file
# Words: level, folder, extra words for gatesyn ref, extra job lines
define eqcheck_prepare
	rm -rf $(2)
	mkdir -p $(2)/in
	$(SYNTH_TOOL) ref --top $($(1)_EQ_TOP) $(addprefix --lib ,$($(1)_EQ_LIBS)) $($(1)_EQ_REF_ARGS) $(3) \
	  -o $(2)/in/ref.v --findings $(2)/in/findings.txt $($(1)_RTL) > $(2)/ref.log 2>&1
	cp -r $(BUILD)/$(1)/stages $(2)/in/stages
	printf '%s\n' "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$($(1)_EQ_TOP)'" \
	  "verilog_design2_top: '$($(1)_EQ_TOP)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$($(1)_EQ_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "coarse_cells: true" \
	  "golden_x: free" \
	  "clock: [$(subst $(space),$(comma) ,$(foreach clock,$($(1)_EQ_CLOCKS),'$(clock)'))]" \
	  $($(1)_EQ_JOB) \
	  $(4) \
	  "hints: ['in/stages']" \
	  "threads: $(EQCHECK_THREADS)" \
	  "budget_wall_s: $(EQCHECK_WALL)" \
	  "report_json: 'report.json'" > $(2)/job.yaml
endef

comma := ,
space := $(empty) $(empty)

define eqcheck_level
$(1)_EQ_TOP ?= $(1)
$(1)_EQ_CLOCKS ?= clk
$(1)_EQ_LIBS ?= $$(EQCHECK_LIBS)
$(1)_EQ_FINAL_EDIT ?= true
$(1)_EQ_DIR = $$(shell realpath -m $$(BUILD))/$(1)/eqcheck

.PHONY: $(1)-equiv $(1)-equiv-synth $(1)-equiv-final $(1)-equiv-test
$(1)-equiv: $(1)-equiv-synth $(1)-equiv-final

$(1)-equiv-synth: $$(BUILD)/$(1)/synth.v
	$$(call eqcheck_prepare,$(1),$$($(1)_EQ_DIR)/synth,,)
	cp $$< $$($(1)_EQ_DIR)/synth/in/net.v
	cd $$($(1)_EQ_DIR)/synth && $$(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || (tail -3 eqcheck.log; exit 1)
	@tail -1 $$($(1)_EQ_DIR)/synth/eqcheck.log

$(1)-equiv-final: $$(BUILD)/$(1)/final.v $$(BUILD)/$(1)/synth.v tools/eqcheck_ports.py
	$$(call eqcheck_prepare,$(1),$$($(1)_EQ_DIR)/final,--remove-port $$(EQCHECK_SCAN_OUTPUTS),"constants: {$$(EQCHECK_SCAN_ENABLE): 0}")
	python3 tools/eqcheck_ports.py $$< $$($(1)_EQ_DIR)/final/in/net.v $$(EQCHECK_SCAN_OUTPUTS)
	$$($(1)_EQ_FINAL_EDIT) $$($(1)_EQ_DIR)/final/in/net.v
	cd $$($(1)_EQ_DIR)/final && $$(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || (tail -3 eqcheck.log; exit 1)
	@tail -1 $$($(1)_EQ_DIR)/final/eqcheck.log

# The final job must fail on a copy with its first INVx1 turned into a buffer
$(1)-equiv-test: $$(BUILD)/$(1)/final.v $$(BUILD)/$(1)/synth.v tools/eqcheck_ports.py
	$$(call eqcheck_prepare,$(1),$$($(1)_EQ_DIR)/planted,--remove-port $$(EQCHECK_SCAN_OUTPUTS),"constants: {$$(EQCHECK_SCAN_ENABLE): 0}")
	sed '0,/^ *INVx1_ASAP7_75t_[RL] /s//BUFx2_ASAP7_75t_R /' $$< > $$($(1)_EQ_DIR)/planted/planted.v
	! cmp -s $$< $$($(1)_EQ_DIR)/planted/planted.v
	python3 tools/eqcheck_ports.py $$($(1)_EQ_DIR)/planted/planted.v $$($(1)_EQ_DIR)/planted/in/net.v $$(EQCHECK_SCAN_OUTPUTS)
	$$($(1)_EQ_FINAL_EDIT) $$($(1)_EQ_DIR)/planted/in/net.v
	cd $$($(1)_EQ_DIR)/planted && { $$(EQCHECK) --config job.yaml > eqcheck.log 2>&1; test $$$$? -eq 1; }
	grep -q '"verdict":"NOT-EQUIVALENT"' $$($(1)_EQ_DIR)/planted/report.json
	@echo "eqcheck found the planted inverter, as it must"
endef

# The top holds the tiles as boxes and the SRAMs as library cells, both
# compared at their pins. It has two clocks, so the rule against new pulses
# on clocks and crossings is off, and glitches and the crossings are left to
# signoff's crossings check.
nereid_sova_EQ_REF_ARGS = --blackbox sova_tile
nereid_sova_EQ_LIBS = $(EQCHECK_LIBS) $(foreach sram,fakeram7_64x256 fakeram7_128x64,$(EQCHECK_LIB_DIR)/$(sram).lib)
nereid_sova_EQ_CLOCKS = clk pclk
nereid_sova_EQ_JOB = "control_rule: off"

# The boxes' pins are compared too. The layout keeps each tile's chain
# inputs on the scan_in ports, as the RTL has them, and the scan outputs are
# off both sides. The scan shift simulation checks the chains.

# The release 1.1 ECO (eco/eco1.mk) is the top, with the patched RTL, its
# synthesized netlist and stages, and the ECO's final netlist in build/eco1/
eco1_EQ_TOP = nereid_sova
eco1_RTL = $(ECO1_RTL)
eco1_EQ_REF_ARGS = $(nereid_sova_EQ_REF_ARGS)
eco1_EQ_LIBS = $(nereid_sova_EQ_LIBS)
eco1_EQ_CLOCKS = $(nereid_sova_EQ_CLOCKS)
eco1_EQ_JOB = $(nereid_sova_EQ_JOB)

# The release 1.2 ECO (eco/eco2.mk) has release 1.1's function, so its final
# netlist is proved against the patched RTL, with release 1.1's synthesized
# netlist and stages copied into build/eco2/
eco2_EQ_TOP = nereid_sova
eco2_RTL = $(ECO1_RTL)
eco2_EQ_REF_ARGS = $(nereid_sova_EQ_REF_ARGS)
eco2_EQ_LIBS = $(nereid_sova_EQ_LIBS)
eco2_EQ_CLOCKS = $(nereid_sova_EQ_CLOCKS)
eco2_EQ_JOB = $(nereid_sova_EQ_JOB)

EQUIV_LEVELS = sova_tile nereid_sova
$(foreach level,$(EQUIV_LEVELS) eco1 eco2,$(eval $(call eqcheck_level,$(level))))
