# Variables this file reads from the level:
#   LEVEL_MACROS   SRAM masters the level instantiates
#   LEVEL_SDC      functional SDC, also re-read after the clock tree
#   SCAN_CHAINS    number of scan chains (scan_in/scan_out width), 4 by default
#   SCAN_NOT_LAST  glob of flops that must not end a chain, empty by default
#   SCAN_FIRST_CHAIN  scan_in/scan_out bit of the level's first own chain,
#                  0 unless set (the top, whose low bits go to the partitions)
# and it exports for the hooks:
#   ATC_COMMON     flow/common in the checkout
#   ATC_SDC        the functional SDC by a name that survives past CTS

ATC_ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export ATC_COMMON := $(ATC_ROOT)/flow/common
export ATC_SDC     = $(LEVEL_SDC)
export SCAN_CHAINS ?= 4
export SCAN_NOT_LAST ?=

# PLATFORM AND LIBRARIES
export PLATFORM     = asap7
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

export ADDITIONAL_LEFS = $(foreach m,$(LEVEL_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(LEVEL_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# The SRAMs have a typical view only, so both corners read it and the
# SDC derates it by 10%.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical list serves only the views for the top.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The package, the wrappers and the level's own rtl/DESIGN_NAME*.sv
export VERILOG_FILES = $(addprefix $(ATC_ROOT)/rtl/, \
  atc_pkg.sv atc_clock_gate.sv atc_reset_sync.sv atc_sram_64x256.sv atc_sram_256x128.sv) \
  $(sort $(wildcard $(ATC_ROOT)/rtl/$(DESIGN_NAME)*.sv))
export SDC_FILE             = $(LEVEL_SDC)
export SYNTH_HDL_FRONTEND   = slang
export ADDER_MAP_FILE       =
export SYNTH_ARGS           = -noabc
export ABC_AREA             = 0
export SYNTH_HIERARCHICAL  ?= 0

# FLOORPLAN
# Pins go in with the floorplan (FOOTPRINT_TCL), so the IO placer step
# only copies the database and the pin order never depends on a run.
export FOOTPRINT_TCL        = $(ATC_COMMON)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(ATC_COMMON)/macros.tcl
# The macro placer still checks each fixed macro with this halo against the
# core, and the platform's 10 um does not fit a bank in the table.
export MACRO_PLACE_HALO     = 2 2
export POST_FLOORPLAN_TCL   = $(ATC_COMMON)/scan_swap.tcl
export PDN_TCL              = $(ATC_COMMON)/pdn.tcl
# Timing repair at the floorplan ran 3,000 moves on the slice without gain,
# because no wire exists yet. The flow removes the synthesis buffers there
# instead and repairs after detailed placement.
export REMOVE_ABC_BUFFERS   = 1
export MIN_ROUTING_LAYER    = M2
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(ATC_COMMON)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(ATC_COMMON)/detail_place.tcl
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE AND REPAIR
# Port budgets count from the mean clock arrival, which exists only once
# the tree is built, so repair waits for POST_CTS_TCL to re-read the SDC.
export PRE_CTS_TCL           = $(ATC_COMMON)/pre_cts.tcl
export CTS_BUF_LIST          = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL          = $(ATC_COMMON)/post_cts.tcl
# A 20 ps margin took the table's hold repair after the tree to 5,798
# endpoints, about one a flop, and past the buffer limit
# (run T10), so the margin stays at 10 ps.
export HOLD_SLACK_MARGIN     = 10
# Sign-off found 39 pins over the 320 ps slew limit at SS on T9 (worst
# 346 ps) after the flow's repair had met it on estimated wires.
export SLEW_MARGIN           = 20
export SETUP_SLACK_MARGIN    = 0
export TNS_END_PERCENT       = 100

export SKIP_REPORT_METRICS  ?= 0
