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
# The balance after the tree moves long leaf buffers among their registers,
# and the tree builder's dummy loads stay behind on the old spots: in S23
# clkload160 stood 19 um west of the leaf buffer of the Req decide
# registers, whose sinks lie within 4 um of it, and that leaf reached them
# with 192 ps of slew at TT, about 120 ps after the mean. The branches are
# balanced after the tree anyway, so the builder adds no dummy loads (as on
# the table).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list $(CTS_BUF_LIST) -dont_use_dummy_load

# Leaf balance, SRAM clock shift and held clock cells, after the common
# branch balance.
export LEVEL_CLOCK_TCL = $(LEVEL_DIR)/clock_skew.tcl

# The tree is balanced on placement estimates, which in S23 put the routed
# clock arrivals 26 ps rms and up to 108 ps off the extracted ones at SS:
# the replay, input and scan-end registers came out 50 to 75 ps after the
# mean, and sign-off read 117 ps of port-register skew. The branches are
# therefore balanced once more on the flow's own global route, after its
# repair (post_global_route.tcl), and the balance after the tree only
# counts the long leaves, which that balance measures.
export CLOCK_BALANCE_ON_ROUTE = 1
export POST_GLOBAL_ROUTE_TCL = $(ATC_COMMON)/post_global_route.tcl
# The miss entries' control gates drive one buffer above two leaf buffers,
# so their enables are checked about 115 ps before the registers' edge, and
# S24's worst endpoint after the routed repair was such an enable (-41.1 ps
# at SS). After the tree, each gate whose one buffer drives at most two leaf
# buffers drives them itself, and the branch balance adds chain stages
# ahead of it (post_cts.tcl). On S23's placement 27 gates changed, and the
# clock tree step's repair ended at +0.2 ps of setup on placement estimates
# (S26).
export GATE_FLATTEN_LEAVES = 2
# The enable and launch skew after the repair on the global route
# (gate_skew.tcl, GATE_SKEW_SLACK) is not set: on S24's clock tree database
# its edits left the global route's parasitics inconsistent for the repair
# after them (EST-0104), and routed again from scratch the slice ended the
# stage with -154.6 ps of setup and -34.2 ps of hold on the global route's
# estimates (runs/atc_slice_routed.rst, S25 trials).
# The balance moves the clocks of the slice's near-critical paths (the SRAM
# reads into the decide registers and the replay out of them), so setup is
# repaired again after it, as well as hold.
export POST_GRT_REPAIR = setup_hold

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

# REPAIR ON THE ROUTED DATABASE
# Port-register skew is known only on extracted wires (S23: 445 registers
# more than 45.45 ps from the mean at SS), so the repair on the routed
# database swaps the clock cells above each register that lies more than
# 38 ps from its clock's mean, as on the top.
export ROUTE_REPAIR_SKEW_PS = 38
