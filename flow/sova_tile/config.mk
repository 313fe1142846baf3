# Tile partition, placed eight times at the top
export PLATFORM = asap7
export DESIGN_NAME = sova_tile
export DESIGN_NICKNAME = sova_tile

TILE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_COMMON := $(abspath $(TILE_DIR)/../common)

# Libraries
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Scan flops stay free for sizing once they are swapped in. DFFHQx4 and the
# flops with a set or reset have no scan twin, and clock gates keep their size.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# Floorplan
# The outline was fixed at RTL freeze. The floorplan check holds the core
# to 68% once the tree and repair have added 8% to the cells.
export DIE_AREA = 0 0 93.744 103.950
export CORE_AREA = 1.080 1.080 92.664 102.870
export TILE_UTILIZATION = 68
export TILE_AREA_GROWTH = 1.08
export TILE_MARGIN = 1.08
export FOOTPRINT_TCL = $(TILE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl

# Power grid
export PDN_TCL = $(TILE_DIR)/pdn.tcl

# Placement
# The four engine pairs get no region guides. The netlist is flat and only
# registers keep the name of their pair, so a fence around them would push
# the pairs' logic outside it. The placer keeps each pair's trellis units
# together and draws its chunk and pack registers toward the window and
# collector pins, which follows the data flow.
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/scan_stitch.tcl

# Clock tree
# LVT buffers, with wires estimated on M5, where the tree is routed. The
# skew bound keeps the port registers within 30 ps of the mean arrival.
# Letting buffers stand up to 80 um apart took a level out of the tree.
export PRE_CTS_TCL = $(FLOW_COMMON)/clock_wires.tcl
export CTS_ARGS = -buf_list {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L -max_skew 30 -distance_between_buffers 80 -sink_clustering_size 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_COMMON)/clock_repair.tcl
# Hold is repaired 10 ps past zero, since flat timing across the levels
# reads hold inside a tile some 5 ps worse than the tile alone.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Routing
# Global routing keeps going until no gcell edge is over its adjusted
# capacity, since detailed routing starts only from a clean global route.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -verbose
export FASTROUTE_TCL = $(FLOW_COMMON)/route_layers.tcl

# ECO
# Extracted hold at FF came out about 14 ps below the global-route estimate,
# so the routed database is repaired where it keeps less than these margins.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5

# Reports
export REPORT_GROUP_REGEX = ^g_pair\[[0-9]+\]
