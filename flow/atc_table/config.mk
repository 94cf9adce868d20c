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
