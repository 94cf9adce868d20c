# LAYER ADJUSTMENT
# At the platform's 0.25 on every layer, global routing of the table with
# its hold buffers kept 50 to 130 tracks of overflow in the strips beside
# the index channel through 30 iterations. The table reserves 0.20.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20

# EDGE KEEP-OUT
source $::env(ATC_COMMON)/edge_keepout.tcl
