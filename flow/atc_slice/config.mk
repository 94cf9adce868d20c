export DESIGN_NAME  = atc_slice
LEVEL_DIR          := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LEVEL_MACROS        = fakeram7_64x256
LEVEL_SDC           = $(abspath $(LEVEL_DIR)/../../constraints/atc_slice/func.sdc)

include $(WORK_HOME)/floorplan/floorplan.mk
include $(LEVEL_DIR)/../common/settings.mk

# SYNTHESIS
# ABC_AREA = 1 selects ABC's delay-oriented mapping. On the same RTL it took
# the synthesized WNS at SS from -85.5 to +33.3 ps for 15% more cells, since
# the SEC-DED syndrome of each way is a deep XOR tree behind the SRAM read.
export ABC_AREA = 1

# FLOORPLAN
# Partitions route M1 to M6 with their supply pins on M6, and the halos
# are the ones floorplan.py sizes the core with.
export MAX_ROUTING_LAYER = M6
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# PLACEMENT
export PLACE_DENSITY = 0.62

# CLOCK TREE
# Leaf balance, SRAM clock shift and held clock cells, after the common
# branch balance.
export LEVEL_CLOCK_TCL = $(LEVEL_DIR)/clock_skew.tcl

# TIMING REPAIR
# S19 lost 6.6 ps of hold between the repair on global routes and sign-off
# (+10.0 to +3.4 ps at FF), and flat timing reads hold inside a block 4 to
# 6 ps worse again, so the slice repairs hold to 15 ps.
export HOLD_SLACK_MARGIN = 15

# After the tree the slice's worst paths stop near -65 ps within about 150
# repair iterations, and the remaining iterations over every failing endpoint
# took over 15 minutes for little TNS. Repair covers the worst fifth.
export TNS_END_PERCENT = 20

# GLOBAL ROUTE
# The floorplan stores the platform's layer adjustment in the database, so
# the slice's own is set again ahead of global routing.
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route.tcl

# SPARE CELLS
# Placed after global placement, once the rights checks have a place.
export SPARE_CELLS_TCL = $(LEVEL_DIR)/spares.tcl
