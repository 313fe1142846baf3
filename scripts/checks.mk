# The project's own checks, beside what signoff judges
#
# CHECKS_FROM=placed (the default) reads the placed levels, with parasitics
# estimated from placement and ideal clocks, and the synthesized netlists
# where a check wants netlists from before placement. CHECKS_FROM=final
# reads the release's final netlists and the parasitics that signoff
# extracted (the Makefile's release data: release 1.1's top is the ECO).
# Every check prints a PASS or FAIL line an item and fails on any FAIL;
# make -k checks runs them all.

CHECKS = $(BUILD)/checks
CHECKS_FROM ?= placed
CHECK_THREADS ?= 2
SIM_THREADS = $(CHECK_THREADS)
CHECK_LEVELS = sova_tile nereid_sova
STA_EXE ?= $(shell command -v sta)
OPENROAD_OPEN_EXE ?= $(shell command -v openroad)
PYTHON ?= python3

.PHONY: checks checks-test
checks: liberty-check flat-timing clock-flat vt-share pincheck xcheck handshake-reset scan-shift copy-timing
checks-test: flat-timing-test clock-flat-test vt-share-test pincheck-test xcheck-test handshake-reset-test \
  scan-shift-test liberty-check-test copy-timing-test

# A stock-flow session of a level, for its platform's variables
check_session = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(CHECKS)/$(1)/work) \
  NUM_CORES=$(CHECK_THREADS) OPENROAD_EXE=$(2) run

# Runs one check into its log and shows its verdict lines. A run that stops
# without a FAIL line of its own gets one here, and any failure sets status.
define check_log
{ $(1) ; } > $(2) 2>&1; code=$$?; grep -E '^(PASS|FAIL) ' $(2); \
if [ $$code -ne 0 ]; then grep -q '^FAIL ' $(2) || echo "FAIL $(3): stopped with exit code $$code, see $(2)"; status=1; fi
endef

# A check of several sessions gives each its own target, so that make -j
# runs them side by side. A session keeps its log and its exit code, and
# the check then shows the verdicts of all and fails if any session did.
session_run = { $(1) ; } > $(2) 2>&1; echo $$? > $(basename $(2)).code
define session_verdicts
status=0; \
for log in $(1); do \
  grep -E '^(PASS|FAIL) ' $$log; code=$$(cat $${log%.log}.code); \
  if [ "$$code" != 0 ]; then \
    grep -q '^FAIL ' $$log || echo "FAIL $$(basename $$log .log): stopped with exit code $$code, see $$log"; \
    status=1; \
  fi; \
done; \
exit $$status
endef

.PHONY: FORCE
FORCE:

# The level netlists and parasitics that the checks read
ifeq ($(CHECKS_FROM),final)
check_netlist = $(BUILD)/signoff/$(release_signoff_$(1))/layout/final.v
final_spef_slow = SS
final_spef_typical = TT
final_spef_fast = FF
check_spef = $(BUILD)/signoff/$(release_signoff_$(1))/parasitics/$(final_spef_$(2)).spef
check_def = $(release_dir_$(1))/final.def
check_cells_netlist = $(release_dir_$(1))/final.v
check_rtl = $(RELEASE_RTL)
check_synth = $(release_synth_$(1))
CHECK_PARASITICS = final netlists with extracted parasitics
CHECK_CLOCKS = propagated
else ifeq ($(CHECKS_FROM),placed)
check_netlist = $(CHECKS)/$(1)/placed/$(1).v
check_spef = $(CHECKS)/$(1)/placed/$(1)_$(2).spef
check_def = $(BUILD)/$(1)/3_place.def
check_cells_netlist = $(BUILD)/$(1)/synth.v
check_rtl = $(RTL_FILES)
check_synth = $(BUILD)/$(1)/synth.v
CHECK_PARASITICS = placed netlists with parasitics estimated from placement
CHECK_CLOCKS = ideal
else
$(error CHECKS_FROM is placed or final, not $(CHECKS_FROM))
endif

# Placed netlist and parasitics of each level, from its placed DEF
define check_export
$$(CHECKS)/$(1)/placed/$(1).v: $$(BUILD)/$(1)/3_place.def scripts/level_export.tcl
	mkdir -p $$(dir $$@)
	$$(call check_session,$(1),$$(OPENROAD_OPEN_EXE)) RUN_SCRIPT=$$(CURDIR)/scripts/level_export.tcl \
	  RUN_LOG_NAME_STEM=export EXPORT_DEF=$$(abspath $$<) EXPORT_DIR=$$(abspath $$(dir $$@)) \
	  CORNERS="slow typical fast" > $$(CHECKS)/$(1)/export.log 2>&1 || (tail -20 $$(CHECKS)/$(1)/export.log; exit 1)

$$(CHECKS)/$(1)/placed/$(1)_%.spef: $$(CHECKS)/$(1)/placed/$(1).v
	test -s $$@
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_export,$(level))))

check_inputs = $(foreach level,$(CHECK_LEVELS),$(call check_netlist,$(level)) \
  $(foreach corner,$(1),$(call check_spef,$(level),$(corner))))

# Flat timing
# One session a mode and corner, with that mode's constraints
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast

flat_session = $(call check_session,nereid_sova,$(STA_EXE)) RUN_SCRIPT=$(CURDIR)/scripts/flat_timing.tcl \
  RUN_LOG_NAME_STEM=flat_$(2)_$(3) FLAT_MODE=$(2) FLAT_CORNER=$(3) \
  FLAT_TOP_NETLIST=$(abspath $(call check_netlist,nereid_sova)) \
  FLAT_TILE_NETLIST=$(abspath $(call check_netlist,sova_tile)) \
  FLAT_TOP_SPEF=$(abspath $(call check_spef,nereid_sova,$(3))) \
  FLAT_TILE_SPEF=$(abspath $(call check_spef,sova_tile,$(3))) \
  FLAT_SDC=$(abspath $(1)) FLAT_PARASITICS="$(CHECK_PARASITICS)" FLAT_CLOCKS=$(CHECK_CLOCKS) \
  FLAT_REPORT=$(abspath $(4))

FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
flat_mode = $(firstword $(subst _, ,$(1)))
flat_corner = $(lastword $(subst _, ,$(1)))
flat_run = $(call flat_session,constraints/nereid_sova.$(call flat_mode,$(1)).sdc,$(call flat_mode,$(1)),$(call flat_corner,$(1)),$(CHECKS)/flat/$(1).rpt)

$(CHECKS)/flat/%.log: $(call check_inputs,$(FLAT_CORNERS)) FORCE
	@mkdir -p $(dir $@)
	@$(call session_run,$(call flat_run,$*),$@)

.PHONY: flat-timing flat-timing-test
flat-timing: $(foreach run,$(FLAT_RUNS),$(CHECKS)/flat/$(run).log)
	@$(call session_verdicts,$^)

# The check must fail with a clock of 400 ps, which the macro was not built for
flat-timing-test: $(call check_inputs,slow)
	@mkdir -p $(CHECKS)/flat-test
	printf 'set macro_clk_period 400\nset macro_scan_en 0\nsource %s\n' \
	  $(abspath constraints/nereid_sova.flow.sdc) > $(CHECKS)/flat-test/fast_clock.sdc
	! $(call flat_session,$(CHECKS)/flat-test/fast_clock.sdc,func,slow,$(CHECKS)/flat-test/func_slow.rpt) \
	  > $(CHECKS)/flat-test/func_slow.log 2>&1
	grep '^FAIL setup func slow' $(CHECKS)/flat-test/func_slow.log
	grep '^FAIL boundary setup func slow' $(CHECKS)/flat-test/func_slow.log
	@echo "flat timing failed on the 400 ps clock, as it must"

# Clock insertion and skew, flat over both levels
CLOCK_CORNERS ?= slow typical fast

clock_session = $(call check_session,nereid_sova,$(STA_EXE)) RUN_SCRIPT=$(CURDIR)/scripts/clock_flat.tcl \
  RUN_LOG_NAME_STEM=clock_$(2) CLOCK_CORNER=$(2) CLOCK_TOP_NETLIST=$(abspath $(1)) \
  CLOCK_TILE_NETLIST=$(abspath $(call check_netlist,sova_tile)) \
  CLOCK_TOP_SPEF=$(abspath $(call check_spef,nereid_sova,$(2))) \
  CLOCK_TILE_SPEF=$(abspath $(call check_spef,sova_tile,$(2))) \
  CLOCK_SDC=$(abspath constraints/nereid_sova.func.sdc) CLOCK_PARASITICS="$(CHECK_PARASITICS)"

$(CHECKS)/clock/%.log: $(call check_inputs,$(CLOCK_CORNERS)) FORCE
	@mkdir -p $(dir $@)
	@$(call session_run,$(call clock_session,$(call check_netlist,nereid_sova),$*),$@)

.PHONY: clock-flat clock-flat-test
clock-flat: $(foreach corner,$(CLOCK_CORNERS),$(CHECKS)/clock/$(corner).log)
	@$(call session_verdicts,$^)

# The check must fail when tile 0 takes its clock through 30 more buffers and
# one SRAM loses its clock. Until the trees are built, insertion and skew
# fail on every input, and only the missing SRAM sets this copy apart.
clock-flat-test: $(call check_inputs,slow) scripts/plant.py
	@mkdir -p $(CHECKS)/clock-test
	$(PYTHON) scripts/plant.py clock-chain $(call check_netlist,nereid_sova) $(CHECKS)/clock-test/nereid_sova.v
	! $(call clock_session,$(CHECKS)/clock-test/nereid_sova.v,slow) > $(CHECKS)/clock-test/slow.log 2>&1
	grep '^FAIL sinks slow: .* 15 of the 16 SRAMs' $(CHECKS)/clock-test/slow.log
	grep '^FAIL insertion slow' $(CHECKS)/clock-test/slow.log
	grep '^FAIL skew slow' $(CHECKS)/clock-test/slow.log
	@echo "clock check failed on the delayed tile clock and the unclocked SRAM, as it must"

# Threshold-voltage mix
vt_share = $(PYTHON) scripts/vt_share.py --tile $(1) --top $(2) --label "$(3)"
VT_LABEL = $(if $(filter final,$(CHECKS_FROM)),final netlists,synthesized netlists)

.PHONY: vt-share vt-share-test
vt-share: $(foreach level,$(CHECK_LEVELS),$(call check_cells_netlist,$(level)))
	@mkdir -p $(CHECKS)
	$(call vt_share,$(call check_cells_netlist,sova_tile),$(call check_cells_netlist,nereid_sova),$(VT_LABEL)) \
	  --csv $(CHECKS)/vt_share.csv

# The check must fail on a tile whose RVT cells are all SLVT
vt-share-test: $(foreach level,$(CHECK_LEVELS),$(call check_cells_netlist,$(level))) scripts/plant.py
	@mkdir -p $(CHECKS)/vt-test
	$(PYTHON) scripts/plant.py slvt $(call check_cells_netlist,sova_tile) $(CHECKS)/vt-test/sova_tile.v
	! $(call vt_share,$(CHECKS)/vt-test/sova_tile.v,$(call check_cells_netlist,nereid_sova),planted) \
	  > $(CHECKS)/vt-test/vt_share.log 2>&1
	grep '^FAIL SLVT share sova_tile' $(CHECKS)/vt-test/vt_share.log
	@echo "SLVT check failed on the all-SLVT tile, as it must"

# Abutment pins
PIN_DEF ?= $(call check_def,nereid_sova)
PIN_LEF ?= $(release_views_nereid_sova)/nereid_sova.lef

.PHONY: pincheck pincheck-test
pincheck: $(PIN_DEF) $(PIN_LEF)
	$(PYTHON) scripts/pin_check.py --def $(PIN_DEF) --lef $(PIN_LEF)

# The check must fail when one east pin leaves its west partner's offset
pincheck-test: $(PIN_DEF) $(PIN_LEF) scripts/plant.py
	@mkdir -p $(CHECKS)/pin-test
	$(PYTHON) scripts/plant.py pin-shift $(PIN_DEF) $(CHECKS)/pin-test/moved.def
	! $(PYTHON) scripts/pin_check.py --def $(CHECKS)/pin-test/moved.def --lef $(PIN_LEF) \
	  > $(CHECKS)/pin-test/pin_check.log 2>&1
	grep '^FAIL DEF abutment: .*smp_in_data\[5\]' $(CHECKS)/pin-test/pin_check.log
	@echo "pin check failed on the moved pin, as it must"

# Kit cell models for the netlist simulations, in a run-time copy
KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(CHECKS)/cells/asap7_cells.v
SRAM_MODELS = rtl/models/fakeram7_64x256.sv rtl/models/fakeram7_128x64.sv

$(CELL_MODELS): scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py --kit $(KIT_MODELS) --out $@

# Four-state reset check
# Both resets at their minimum lengths, the testbench's defaults (37 clk
# cycles, about 26 ns, and 4 pclk cycles, 40 ns), release the core first;
# holding rst_n for 80 cycles releases the APB side first. The specification
# allows either order.
XCHECK_FILES = $(check_rtl) $(SRAM_MODELS) tb/xcheck_tile_monitor.sv tb/xcheck_tb.sv
XCHECK_NETLIST_FILES = $(call check_synth,nereid_sova) $(call check_synth,sova_tile) $(SRAM_MODELS) \
  tb/xcheck_tile_monitor.sv tb/xcheck_tb.sv
XCHECK_ORDERS = core_first apb_first
xcheck_order_core_first =
xcheck_order_apb_first = +core_reset_cycles=80

.PHONY: xcheck xcheck-test
xcheck: $(XCHECK_FILES) $(XCHECK_NETLIST_FILES) $(CELL_MODELS)
	@mkdir -p $(CHECKS)/xcheck
	@status=0; \
	$(foreach order,$(XCHECK_ORDERS),\
	  echo "xcheck RTL, $(order)"; \
	  $(call check_log,$(call sim_rtl,xcheck_tb,$(XCHECK_FILES),$(CELL_MODELS),$(xcheck_order_$(order))),\
	    $(CHECKS)/xcheck/rtl_$(order).log,xcheck RTL $(order)); \
	  echo "xcheck synthesized netlist, $(order)"; \
	  $(call check_log,$(call sim_netlist,xcheck_tb,$(XCHECK_NETLIST_FILES),$(CELL_MODELS),$(xcheck_order_$(order))),\
	    $(CHECKS)/xcheck/synth_$(order).log,xcheck netlist $(order));) \
	exit $$status

# The check must fail on RTL whose bus stage leaves rel_out_valid out of the reset
xcheck-test: $(XCHECK_FILES) $(CELL_MODELS) scripts/plant.py
	@mkdir -p $(CHECKS)/xcheck-test
	$(PYTHON) scripts/plant.py reset-removed $(filter %/sova_capture.sv,$(check_rtl)) $(CHECKS)/xcheck-test/sova_capture.sv
	! $(call sim_rtl,xcheck_tb,$(patsubst %/sova_capture.sv,$(CHECKS)/xcheck-test/sova_capture.sv,$(XCHECK_FILES)),\
	  $(CELL_MODELS),$(xcheck_order_core_first)) > $(CHECKS)/xcheck-test/rtl.log 2>&1
	grep '^FAIL rel_out_valid' $(CHECKS)/xcheck-test/rtl.log
	@echo "four-state check failed on the reset-less valid, as it must"

# Resets across the clock-crossing handshakes
# sova_reset and sova_cfgsync alone, with core and APB resets of their
# minimum lengths started every 50 ps across a status and a configuration
# transfer. No held word may change within a clk period of an edge that
# takes it, and no request may fall untaken unless its sender was reset.
HANDSHAKE_FILES = $(filter %/sova_pkg.sv %/sova_sync.sv %/sova_clkgate.sv %/sova_reset.sv %/sova_cfgsync.sv,\
  $(check_rtl)) tb/handshake_reset_tb.sv

.PHONY: handshake-reset handshake-reset-test
handshake-reset: $(HANDSHAKE_FILES) $(CELL_MODELS)
	@mkdir -p $(CHECKS)/handshake
	@status=0; \
	$(call check_log,$(call sim_rtl,handshake_reset_tb,$(HANDSHAKE_FILES),$(CELL_MODELS)),\
	  $(CHECKS)/handshake/minimum.log,handshake reset); \
	exit $$status

# The check must fail with core resets of 8 clk cycles, which can end before
# the APB side takes the status request that the reset cut
handshake-reset-test: $(HANDSHAKE_FILES) $(CELL_MODELS)
	@mkdir -p $(CHECKS)/handshake-test
	! $(call sim_rtl,handshake_reset_tb,$(HANDSHAKE_FILES),$(CELL_MODELS),+core_reset_ps=5640) \
	  > $(CHECKS)/handshake-test/core_8_cycles.log 2>&1
	grep '^FAIL sts_hold stable: written at [0-9]* ps, [0-9]* ps before the APB side took it' \
	  $(CHECKS)/handshake-test/core_8_cycles.log
	@echo "handshake reset check failed on core resets of 8 clk cycles, as it must"

# Scan shift through every chain
# The trace gives each chain's length and polarity; the simulation must find
# its random pattern at exactly that length, first in the tile alone, then
# through the whole macro.
SCAN_TILE_NETLIST = $(call check_netlist,sova_tile)
SCAN_TOP_NETLIST = $(call check_netlist,nereid_sova)
SCAN_TILE_FILES = tb/scan_shift_checker.sv tb/scan_shift_tile_tb.sv
SCAN_TOP_FILES = $(SRAM_MODELS) tb/scan_shift_checker.sv tb/scan_shift_tb.sv

scan_trace = $(PYTHON) scripts/scan_chains.py --tile $(1) $(if $(2),--top $(2)) --expect $(3)
scan_tile_run = $(call sim_netlist,scan_shift_tile_tb,$(1) $(SCAN_TILE_FILES),$(CELL_MODELS),+expect=$(2))
scan_top_run = $(call sim_netlist,scan_shift_tb,$(1) $(2) $(SCAN_TOP_FILES),$(CELL_MODELS),+expect=$(3))

.PHONY: scan-shift scan-shift-test
scan-shift: $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_TILE_FILES) $(SCAN_TOP_FILES) $(CELL_MODELS)
	@mkdir -p $(CHECKS)/scan
	@status=0; \
	$(call check_log,$(call scan_trace,$(SCAN_TILE_NETLIST),,$(CHECKS)/scan/tile.hex),\
	  $(CHECKS)/scan/trace_tile.log,scan trace sova_tile); \
	$(call check_log,$(call scan_trace,$(SCAN_TILE_NETLIST),$(SCAN_TOP_NETLIST),$(CHECKS)/scan/top.hex),\
	  $(CHECKS)/scan/trace_top.log,scan trace nereid_sova); \
	echo "scan shift sova_tile"; \
	$(call check_log,$(call scan_tile_run,$(SCAN_TILE_NETLIST),$(CHECKS)/scan/tile.hex),\
	  $(CHECKS)/scan/shift_tile.log,scan shift sova_tile); \
	echo "scan shift nereid_sova"; \
	$(call check_log,$(call scan_top_run,$(SCAN_TILE_NETLIST),$(SCAN_TOP_NETLIST),$(CHECKS)/scan/top.hex),\
	  $(CHECKS)/scan/shift_top.log,scan shift nereid_sova); \
	exit $$status

# The check must fail on a tile whose chain is cut by one scan input tied low,
# in the trace and in the simulation alike
scan-shift-test: $(SCAN_TILE_NETLIST) $(SCAN_TILE_FILES) $(CELL_MODELS) scripts/plant.py
	@mkdir -p $(CHECKS)/scan-test
	$(PYTHON) scripts/plant.py chain-break $(SCAN_TILE_NETLIST) $(CHECKS)/scan-test/sova_tile.v
	! $(call scan_trace,$(CHECKS)/scan-test/sova_tile.v,,$(CHECKS)/scan-test/tile.hex) \
	  > $(CHECKS)/scan-test/trace.log 2>&1
	grep '^FAIL sova_tile chain [0-3] ends' $(CHECKS)/scan-test/trace.log
	$(call scan_trace,$(SCAN_TILE_NETLIST),,$(CHECKS)/scan-test/good.hex) > $(CHECKS)/scan-test/good_trace.log 2>&1
	! $(call scan_tile_run,$(CHECKS)/scan-test/sova_tile.v,$(CHECKS)/scan-test/good.hex) \
	  > $(CHECKS)/scan-test/shift.log 2>&1
	grep '^FAIL chain [0-3]: the pattern did not come out' $(CHECKS)/scan-test/shift.log
	@echo "scan check failed on the cut chain, as it must"

# Liberty views against the extracted layout
# Each level's views are compared with the final netlist and the parasitics
# of its own sign-off run, whatever CHECKS_FROM says, since the views come
# from the final database. One session a corner.
LIBERTY_LEVELS ?= sova_tile nereid_sova
LIBERTY_CORNERS = slow typical fast
liberty_spef_slow = SS
liberty_spef_typical = TT
liberty_spef_fast = FF
LIBERTY_SIGNOFF_sova_tile ?= $(BUILD)/signoff/$(release_signoff_sova_tile)
LIBERTY_SIGNOFF_nereid_sova ?= $(BUILD)/signoff/$(release_signoff_nereid_sova)
LIBERTY_PLANT_PIN ?= col_rd_valid

liberty_session = $(call check_session,$(1),$(STA_EXE)) RUN_SCRIPT=$(CURDIR)/scripts/liberty_check.tcl \
  RUN_LOG_NAME_STEM=liberty_$(basename $(notdir $(4))) LIBERTY_CORNER=$(2) LIBERTY_VIEW=$(abspath $(3)) \
  LIBERTY_NETLIST=$(abspath $(LIBERTY_SIGNOFF_$(1))/layout/final.v) \
  LIBERTY_SPEF=$(abspath $(LIBERTY_SIGNOFF_$(1))/parasitics/$(liberty_spef_$(2)).spef) \
  LIBERTY_SDC=$(abspath $($(1)_SDC)) LIBERTY_REPORT=$(abspath $(4))

liberty_view = $(release_views_$(1))/$(1)_$(2).lib

LIBERTY_RUNS = $(foreach level,$(LIBERTY_LEVELS),$(foreach corner,$(LIBERTY_CORNERS),$(level)_$(corner)))
liberty_corner = $(lastword $(subst _, ,$(1)))
liberty_level = $(patsubst %_$(call liberty_corner,$(1)),%,$(1))
liberty_run = $(call liberty_session,$(call liberty_level,$(1)),$(call liberty_corner,$(1)),$(call liberty_view,$(call liberty_level,$(1)),$(call liberty_corner,$(1))),$(CHECKS)/liberty/$(1).csv)

$(CHECKS)/liberty/%.log: $(foreach run,$(LIBERTY_RUNS),$(call liberty_view,$(call liberty_level,$(run)),$(call liberty_corner,$(run)))) FORCE
	@mkdir -p $(dir $@)
	@$(call session_run,$(call liberty_run,$*),$@)

.PHONY: liberty-check liberty-check-test
liberty-check: $(foreach run,$(LIBERTY_RUNS),$(CHECKS)/liberty/$(run).log)
	@$(call session_verdicts,$^)

# The check must fail on a copy of the tile's slow view whose clock-to-output
# arc of one pin is 5% faster
liberty-check-test: $(call liberty_view,sova_tile,slow) scripts/plant.py
	@mkdir -p $(CHECKS)/liberty-test
	$(PYTHON) scripts/plant.py liberty-scale --pin $(LIBERTY_PLANT_PIN) $(call liberty_view,sova_tile,slow) \
	  $(CHECKS)/liberty-test/sova_tile_slow.lib
	! $(call liberty_session,sova_tile,slow,$(CHECKS)/liberty-test/sova_tile_slow.lib,$(CHECKS)/liberty-test/slow.csv) \
	  > $(CHECKS)/liberty-test/slow.log 2>&1
	grep '^FAIL liberty sova_tile slow' $(CHECKS)/liberty-test/slow.log
	grep -F 'miss output late $(LIBERTY_PLANT_PIN) ' $(CHECKS)/liberty-test/slow.log
	@echo "Liberty check failed on the scaled arc, as it must"

# Timing between abutted copies
# Two copies of the top, every east bus output on its partner's west input,
# one session a kind and corner. COPY_ARRIVAL is the difference between the
# two copies' clock arrivals that must be met each way.
#
# The netlist kind is the check. It joins two copies of the top's netlist
# and parasitics into one flat design, with the tile and SRAM views. The
# view kind abuts two copies of the top's Liberty view and runs only when
# COPY_KINDS names it. Its port arcs may differ from the extracted layout by
# the specification's 3%, and on release 1.1 that made single connections
# read up to 8.8 ps more hold slack and 1.9 ps more setup slack than the
# netlist pair, so its margins are not taken.
COPY_CORNERS = slow typical fast
COPY_KINDS ?= netlist
COPY_ARRIVAL ?= 50
COPY_CONNECTIONS ?= 1283
COPY_PLANT_PIN ?= smp_out_data[357]
COPY_PAIR = $(CHECKS)/copy/nereid_sova_pair.v
COPY_NETLIST = $(CHECKS)/copy/nereid_sova_pair_flat.v
copy_spef = $(CHECKS)/copy/nereid_sova_pair_$(1).spef

$(COPY_PAIR): $(call liberty_view,nereid_sova,slow) scripts/copy_pair.py scripts/pin_check.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/copy_pair.py $< $@

$(COPY_NETLIST): $(call check_netlist,nereid_sova) scripts/copy_netlists.py scripts/pin_check.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/copy_netlists.py $< --pair-netlist $@ --connections $(COPY_CONNECTIONS)

copy_session = $(call check_session,nereid_sova,$(STA_EXE)) RUN_SCRIPT=$(CURDIR)/scripts/copy_timing.tcl \
  RUN_LOG_NAME_STEM=copy_$(basename $(notdir $(3))) COPY_KIND=$(1) COPY_CORNER=$(2) \
  COPY_SDC=$(abspath $(nereid_sova_SDC)) COPY_ARRIVAL=$(COPY_ARRIVAL) COPY_CONNECTIONS=$(COPY_CONNECTIONS) \
  COPY_REPORT=$(abspath $(3)) $(4)
copy_view_inputs = COPY_VIEW=$(abspath $(1)) COPY_PAIR=$(abspath $(2))
copy_netlist_inputs = COPY_PAIR=$(abspath $(COPY_NETLIST)) COPY_SPEF=$(abspath $(call copy_spef,$(1))) \
  COPY_TILE_VIEW=$(abspath $(call liberty_view,sova_tile,$(1))) COPY_CLOCKS=$(CHECK_CLOCKS)
copy_inputs_view = $(COPY_PAIR) $(call liberty_view,nereid_sova,$(1))
copy_inputs_netlist = $(COPY_NETLIST) $(call copy_spef,$(1)) $(call liberty_view,sova_tile,$(1))
copy_run_view = $(call copy_session,view,$(1),$(2),$(call copy_view_inputs,$(call liberty_view,nereid_sova,$(1)),$(COPY_PAIR)))
copy_run_netlist = $(call copy_session,netlist,$(1),$(2),$(call copy_netlist_inputs,$(1)))

# Pair parasitics and the sessions of each corner
define copy_corner
$$(call copy_spef,$(1)): $$(call check_netlist,nereid_sova) $$(call check_spef,nereid_sova,$(1)) \
  scripts/copy_netlists.py scripts/pin_check.py
	@mkdir -p $$(dir $$@)
	$$(PYTHON) scripts/copy_netlists.py $$< --spef $$(call check_spef,nereid_sova,$(1)) --pair-spef $$@ \
	  --connections $$(COPY_CONNECTIONS)

$$(CHECKS)/copy/view_$(1).log: $$(call copy_inputs_view,$(1)) $$(nereid_sova_SDC) FORCE
	@$$(call session_run,$$(call copy_run_view,$(1),$$(CHECKS)/copy/view_$(1).rpt),$$@)

$$(CHECKS)/copy/netlist_$(1).log: $$(call copy_inputs_netlist,$(1)) $$(nereid_sova_SDC) FORCE
	@$$(call session_run,$$(call copy_run_netlist,$(1),$$(CHECKS)/copy/netlist_$(1).rpt),$$@)
endef
$(foreach corner,$(COPY_CORNERS),$(eval $(call copy_corner,$(corner))))

.PHONY: copy-timing copy-timing-test
copy-timing: $(foreach kind,$(COPY_KINDS),$(foreach corner,$(COPY_CORNERS),$(CHECKS)/copy/$(kind)_$(corner).log))
	@$(call session_verdicts,$^)

# The check must fail 1 ps past each edge of the window that it reported
# for this build, at every corner. Both edges are moved in one session,
# since they are separate cases.
copy_margin = $$(sed -n 's/^margin $(1) $(2): the east clock may arrive up to \([0-9.]*\) ps later (hold) and \([0-9.]*\) ps earlier (setup)$$/$(3)/p' $(CHECKS)/copy/$(1)_$(2).log)
copy_past = $$(awk "BEGIN { print $(1) + 1 }")

$(CHECKS)/copy-test/edge_%.log: $(CHECKS)/copy/%.log FORCE
	@mkdir -p $(dir $@)
	@hold=$(call copy_margin,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),\1); \
	setup=$(call copy_margin,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),\2); \
	if [ -z "$$hold" ] || [ -z "$$setup" ]; then \
	  echo "FAIL copy edges $*: no margin line in $<" > $@; echo 1 > $(basename $@).code; exit 0; fi; \
	later=$(call copy_past,$$hold); earlier=$(call copy_past,$$setup); \
	$(call session_run,$(call copy_run_$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$(basename $@).rpt) \
	  COPY_LATER=$$later COPY_EARLIER=$$earlier,$@); \
	echo "window edges $*: hold margin $$hold ps and setup margin $$setup ps, run at $$later ps later and $$earlier ps earlier" >> $@

copy_edge_runs = $(foreach kind,$(COPY_KINDS),$(foreach corner,$(COPY_CORNERS),$(kind)_$(corner)))

copy-timing-test: $(COPY_PAIR) $(call liberty_view,nereid_sova,slow) scripts/plant.py \
  $(foreach run,$(copy_edge_runs),$(CHECKS)/copy-test/edge_$(run).log)
	@mkdir -p $(CHECKS)/copy-test
	$(PYTHON) scripts/plant.py liberty-delay --pin '$(COPY_PLANT_PIN)' $(call liberty_view,nereid_sova,slow) \
	  $(CHECKS)/copy-test/nereid_sova_slow.lib
	! $(call copy_session,view,slow,$(CHECKS)/copy-test/slow.rpt,$(call copy_view_inputs,$(CHECKS)/copy-test/nereid_sova_slow.lib,$(COPY_PAIR))) \
	  > $(CHECKS)/copy-test/slow.log 2>&1
	grep -F 'FAIL copy setup view slow, same edge: ' $(CHECKS)/copy-test/slow.log | grep -F '(copy_west/$(COPY_PLANT_PIN) to '
	$(PYTHON) scripts/plant.py pair-open $(COPY_PAIR) $(CHECKS)/copy-test/open_pair.v
	! $(call copy_session,view,slow,$(CHECKS)/copy-test/open.rpt,$(call copy_view_inputs,$(call liberty_view,nereid_sova,slow),$(CHECKS)/copy-test/open_pair.v)) \
	  > $(CHECKS)/copy-test/open.log 2>&1
	grep '^FAIL copy connections view slow: 1282 ' $(CHECKS)/copy-test/open.log
	grep '^FAIL copy setup view slow, same edge: 1282 of 1283 ' $(CHECKS)/copy-test/open.log
	grep '^FAIL copy hold view slow, same edge: 1282 of 1283 ' $(CHECKS)/copy-test/open.log
	sed '$$a set_max_transition 30 [current_design]' $(nereid_sova_SDC) > $(CHECKS)/copy-test/limit.sdc
	! $(call copy_run_netlist,slow,$(CHECKS)/copy-test/limit.rpt) COPY_SDC=$(abspath $(CHECKS)/copy-test/limit.sdc) \
	  > $(CHECKS)/copy-test/limit.log 2>&1
	grep -E '^FAIL copy limits netlist slow: [1-9][0-9]* max transition ' $(CHECKS)/copy-test/limit.log
	head -c 40000000 $(call check_spef,nereid_sova,slow) > $(CHECKS)/copy-test/cut.spef
	! $(PYTHON) scripts/copy_netlists.py $(call check_netlist,nereid_sova) --spef $(CHECKS)/copy-test/cut.spef \
	  --pair-spef $(CHECKS)/copy-test/cut_pair.spef > $(CHECKS)/copy-test/cut.log 2>&1
	grep '^FAIL copy netlists: ' $(CHECKS)/copy-test/cut.log
	@status=0; for run in $(copy_edge_runs); do \
	  log=$(CHECKS)/copy-test/edge_$$run.log; kind=$${run%_*}; corner=$${run#*_}; \
	  grep '^window edges ' $$log || { echo "FAIL copy edges $$run: no session ran, see $$log"; status=1; continue; }; \
	  grep -E "^FAIL copy setup $$kind $$corner, east clock [0-9.]+ ps earlier: " $$log || status=1; \
	  grep -E "^FAIL copy hold $$kind $$corner, east clock [0-9.]+ ps later: " $$log || status=1; \
	  grep -E "^PASS copy (setup|hold) $$kind $$corner, same edge: " $$log | wc -l | grep -qx 2 || status=1; \
	done; exit $$status
	@echo "copy-to-copy timing failed on the slow pin, the open input, a 30 ps transition limit, the cut parasitics and 1 ps past each window edge, as it must"
