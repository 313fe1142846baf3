# Nereid-SOVA top level: eight tiles, sixteen SRAMs and the top logic
export PLATFORM = asap7
export DESIGN_NAME = nereid_sova
export DESIGN_NICKNAME = nereid_sova

TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_COMMON := $(abspath $(TOP_DIR)/../common)

# Libraries
# The tile's views come from its own placed or routed run.
export TILE_VIEWS ?= $(abspath $(TOP_DIR)/../../build/sova_tile/views)
SRAMS = fakeram7_64x256 fakeram7_128x64
export ADDITIONAL_LEFS = $(TILE_VIEWS)/sova_tile.lef $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
SRAM_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/sova_tile_slow.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/sova_tile_fast.lib $(SRAM_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_VIEWS)/sova_tile_typical.lib $(SRAM_LIBS)

# Scan flops stay free for sizing once they are swapped in. DFFHQx4 and the
# flops with a set or reset have no scan twin, and clock gates keep their size.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# Floorplan
# The outline was fixed at RTL freeze. Margins in um: SRAM gaps, channels
# between tile rows, the logic strip in the middle of the spine and the
# north strip.
export DIE_AREA = 0 0 299.376 455.760
export CORE_AREA = 0 0 299.376 455.760
export TOP_SRAM_GAP = 4.5
export TOP_CHANNEL = 6.0
export TOP_LOGIC_STRIP = 36.0
export TOP_NORTH_STRIP = 20.0
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_DIR)/macros.tcl
export IO_CONSTRAINTS = $(TOP_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_DIR)/swap.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MACRO_PLACE_HALO = 1.0 1.0

# Power grid
# M8 and M9 straps in um, one of each rail per pitch. The tiles' M5 supply
# straps are fed only where M8 crosses them, so the M8 pitch sets most of
# the drop on the tiles. The via stacks down to M5 are as tall as an M8
# strap, and M6 may be at most 640 nm tall, so the straps are 0.6 um wide.
# At that width the V6 and V7 arrays get the same number of rows, which
# keeps the V7 cuts enclosed by the M7 of the stack. Long M8 and M9 edges
# need 1 um of space (M8.S.8, M9.S.8), which a pitch of 3.3 gives on M8;
# the denser M9 makes up for the sparser M8.
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/pdn_stacks.tcl
export TOP_M8_PITCH = 3.3
export TOP_M8_WIDTH = 0.6
export TOP_M8_OFFSET = 4.0
export TOP_M9_PITCH = 5.4
export TOP_M9_WIDTH = 1.6
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/grid_rc.tcl

# Placement
# The bus port paths are wire alone, so the flow buffers no port, and the
# placement hook buffers the others. Their buffers are LVT, since the scan
# port paths are long.
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.45
export TOP_MAX_WIRE_LENGTH = 200
export TOP_PORT_BUFFER_CELL = BUFx4f_ASAP7_75t_L
export TOP_SCAN_OUT_CELL = BUFx16f_ASAP7_75t_L
export TOP_SCAN_OUT_SPACING = 90
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/place.tcl

# Clock tree
# A trunk of BUFx16f down the spine, a stage every 120 um at most, folds
# into the H-tree of the four row taps. The tree builder then works below
# the taps, the gate feeds and the gates with LVT buffers. SRAM clocks lead
# the mean flop arrival by 40 ps, and gates and SRAMs are brought to their
# arrival by chains of BUFx2, about 14 ps a stage at SS.
export TOP_TRUNK_SPACING = 120
export TOP_CLOCK_CELLS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export TOP_CLOCK_SKEW = 30
export CTS_CLUSTER_SIZE = 30
export TOP_SRAM_CLOCK_LEAD = 40
export TOP_SRAM_CLOCK_CELL = BUFx4_ASAP7_75t_L
export TOP_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
export TOP_CLOCK_DELAY_STEP = 14
export PRE_CTS_TCL = $(TOP_DIR)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/clock_finish.tcl
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Routed stage
# Sign-off's extraction read hold a few ps worse than the flow's own on the
# scan paths, so the last hold repair keeps 10 ps in hand.
export TOP_ECO_HOLD_MARGIN = 10
# Bus input paths keep this much hold at FF when their surplus hold buffers
# come out: the margin above and the 12 ps by which sign-off's extraction
# read a stage A input worse, with room for the wires that the removal moves.
export TOP_TRIM_HOLD_KEEP = 30

# Views: the reset pins enter synchronizers and get no Liberty arcs
export ABSTRACT_ASYNC_INPUTS = rst_n presetn

# Routing
# Global routing keeps going until no gcell edge is over capacity. The
# stage's own repair would time scan_en's paths at the functional period,
# so the top repairs on the global routes with scan_en at 0 instead.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/route_repair.tcl

# Final
# The stream takes the tile's own. The fakeram7 SRAMs ship an abstract
# alone, so their cells stay empty in the stream.
export TILE_GDS ?= $(abspath $(TOP_DIR)/../../build/sova_tile/final.gds)
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fakeram7_.*
