# Tool commands for the Makefile

# Synthesis: gatesyn runs tools/synth.tcl with LEVEL OUT_DIR SDC RTL_FILE..
SYNTH_TOOL ?= gatesyn
SYNTH_RUN = $(SYNTH_TOOL) $(abspath tools/synth.tcl)

# Place and route: the stock flow drives laypnr in place of openroad
PNR_TOOL_EXE ?= /usr/local/bin/laypnr
PNR_VIEW_SETTINGS = tools/view_settings.tcl
PNR_FLOW_ARGS = OPENROAD_EXE=$(PNR_TOOL_EXE) PNR_SETTINGS_TCL=$(abspath tools/pnr_settings.tcl) \
  PNR_VIEW_SETTINGS_TCL=$(abspath $(PNR_VIEW_SETTINGS))

# Pictures and the floorplan check read DEF in open OpenROAD
VIEW_FLOW_ARGS = OPENROAD_EXE=$(shell command -v openroad)

# The tools come with the machine; stop early where one is missing
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL_EXE); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL_EXE) -version
