export DESIGN_NAME  = atc_table
LEVEL_DIR          := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LEVEL_MACROS        = fakeram7_64x256 fakeram_256x128
LEVEL_SDC           = $(abspath $(LEVEL_DIR)/../../constraints/atc_table/func.sdc)

include $(WORK_HOME)/floorplan/floorplan.mk
include $(LEVEL_DIR)/../common/settings.mk

# FLOORPLAN
# Partitions route M1 to M6 with their supply pins on M6, and the halos
# are the ones floorplan.py sizes the core with.
export MAX_ROUTING_LAYER = M6
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# PLACEMENT
export PLACE_DENSITY = 0.60

# CLOCK TREE
# With the tree's double-spaced root rule, global routing overflowed by one
# or two tracks in tiles beside the banks, most of them crossed by clock
# nets, and spent four rounds of 30 iterations dropping the rule one net at
# a time. The tree is built without it.
#
# The balance after the tree moves long leaf buffers among their registers,
# and the tree builder's dummy loads stayed behind on the old spots (T15:
# clkload49/A at 378 ps of slew at the end of a 60 um wire). The branches
# are balanced after the tree anyway, so the builder adds no dummy loads.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list $(CTS_BUF_LIST) -apply_ndr none -dont_use_dummy_load

# The branches are balanced again on a global route ahead of global
# routing (global_route.tcl), which also measures the long leaves, so the
# balance after the tree adds no leaf buffers at its end.
export CLOCK_BALANCE_ON_ROUTE = 1

# GLOBAL ROUTE
# The floorplan stores the platform's layer adjustment in the database, so
# the table's own is set again ahead of global routing.
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route.tcl
# and again on the flow's own global route
export POST_GLOBAL_ROUTE_TCL = $(ATC_COMMON)/post_global_route.tcl
