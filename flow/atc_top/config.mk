export DESIGN_NAME = atc_top
LEVEL_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LEVEL_MACROS =
LEVEL_SDC    = $(abspath $(LEVEL_DIR)/../../constraints/atc_top/func.sdc)
export SCAN_NOT_LAST = *_sync.meta_n*
# scan_in[19:0] and scan_out[19:0] pass through the partitions
export SCAN_FIRST_CHAIN = 20

include $(LEVEL_DIR)/../common/settings.mk

export ATC_TOP_FLOW  = $(LEVEL_DIR)
export ATC_TOP_WORK ?= $(WORK_HOME)

# PARTITION VIEWS
export ATC_SLICE_VIEWS ?= $(ATC_ROOT)/build/atc_slice/views
export ATC_TABLE_VIEWS ?= $(ATC_ROOT)/build/atc_table/views
export ATC_TOP_VIEWS = $(ATC_TOP_WORK)/views
ATC_PARTITIONS = $(ATC_TOP_VIEWS)/atc_slice $(ATC_TOP_VIEWS)/atc_table

export ADDITIONAL_LEFS = $(addsuffix .lef,$(ATC_PARTITIONS))
export ADDITIONAL_LIBS = $(addsuffix _slow.lib,$(ATC_PARTITIONS))
export ADDITIONAL_GDS  = $(wildcard $(addsuffix .gds,$(ATC_PARTITIONS)))
# Views from a partition's clock-tree database come without GDS. The top's
# GDS then holds empty partition cells until it is merged again with the
# routed views.
export GDS_ALLOW_EMPTY = $(if $(ADDITIONAL_GDS),fakeram.*,(fakeram|atc_slice|atc_table).*)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(addsuffix _slow.lib,$(ATC_PARTITIONS))
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(addsuffix _fast.lib,$(ATC_PARTITIONS))
# The top's typical view and its hold stage at TT read the partitions' typical views.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(addsuffix _typical.lib,$(ATC_PARTITIONS))

# SYNTHESIS
# The partitions are black boxes by their Liberty views, so only the top's own
# modules and the register block are read.
export VERILOG_FILES = $(addprefix $(ATC_ROOT)/rtl/,atc_pkg.sv atc_clock_gate.sv atc_reset_sync.sv) \
  $(sort $(wildcard $(ATC_ROOT)/rtl/atc_top*.sv $(ATC_ROOT)/rtl/atc_regs*.sv))

# FLOORPLAN
# Die, core and partition places come from floorplan.py, which reads the partitions' LEFs.
export ATC_FLOORPLAN_DATA = $(ATC_TOP_WORK)/floorplan/floorplan_data.tcl
include $(ATC_TOP_WORK)/floorplan/floorplan.mk
export FOOTPRINT_TCL       = $(ATC_TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL =
export PDN_TCL             = $(ATC_TOP_FLOW)/pdn.tcl

# PLACEMENT
# Regions are applied after global placement, which diverges on them as fences.
export POST_GLOBAL_PLACE_TCL = $(ATC_TOP_FLOW)/global_place.tcl
export PLACE_DENSITY         = 0.55
# The partitions block M1 to M6, so the placer's congestion estimate marks every tile
# over them (65% of the core) as overflowing and routability mode only reverts to its
# snapshot. Congestion is judged by a global route of the placed database instead.
export GPL_ROUTABILITY_DRIVEN = 0

# CLOCK TREE
# The partition clock pins are held off the tree and get trunks of their
# own (partition_clock.tcl), one insertion-delay budget ahead of the top's
# registers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list $(CTS_BUF_LIST)

# ROUTING
export MAX_ROUTING_LAYER = M7
# The scan enable tree and the shift paths from scan_in are repaired once
# more ahead of the global route, with func.sdc's mode exceptions lifted.
export PRE_GLOBAL_ROUTE_TCL = $(ATC_TOP_FLOW)/global_route.tcl
# Repair on the global route's wires: without it P18 left -43.0 ps of hold at
# FF and 84 slew pins at sign-off. A repair of the routed database is no
# substitute, because each new cell changes the detailed router's pin access
# for whole classes of cells (424,642 violations halfway through its first
# pass on P18).
export SKIP_INCREMENTAL_REPAIR = 0

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(ATC_TOP_FLOW)/final_report.tcl

# PORT-REGISTER SKEW ON THE ROUTED DATABASE (route_repair.tcl)
# Sign-off holds the port registers within 45.45 ps of core_clk's mean at
# each corner, and flat timing the registers on both sides of a partition
# edge within 90.9 ps of each other; P22's extracted tree had 234 top
# registers over 45.45 ps from the mean at SS (head 0's request output
# station 71.7 ps late). The repair on the routed database pulls each one
# further than 38 ps toward the mean by clock-cell swaps.
export ROUTE_REPAIR_SKEW_PS = 38
