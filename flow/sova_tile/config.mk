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
# The core holds the synthesized cells, with scan flops, at 68% once the
# tree and repair have added 15% to them.
export TILE_UTILIZATION = 68
export TILE_AREA_GROWTH = 1.15
export TILE_ASPECT = 1.11
export TILE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(TILE_DIR)/floorplan.tcl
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

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Reports
export REPORT_GROUP_REGEX = ^g_pair\[[0-9]+\]
