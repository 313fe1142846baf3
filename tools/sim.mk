# Simulator commands for the project's own checks (scripts/checks.mk)

SIM_TOOL ?= poppy
SIM_SEED ?= 1
SIM_THREADS ?= 2

# Four-state run, compiled and run at once; exits 1 on $error or a failed
# assertion. Arguments: top, source files, library files, plusargs.
sim_rtl = $(SIM_TOOL) sim --top $(1) --seed $(SIM_SEED) --threads $(SIM_THREADS) $(2) $(addprefix -v ,$(3)) $(4)

# A netlist runs from unknown state with the kit's cell models and their
# timing blocks left out.
sim_netlist = $(call sim_rtl,$(1),$(2),$(3),-nospecify $(4))
