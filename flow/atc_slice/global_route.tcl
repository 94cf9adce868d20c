# GLOBAL ROUTE LAYER ADJUSTMENT
# The first detailed-routing pass of run S15 left 15,621 violations, 4,629
# of them end-of-line keep-outs and 1,625 shorts on M2, where every pin is
# reached from M1, while the global route used 36.6% of the resources.
# M2 and M3 keep more room for pin access; the upper layers take the rest.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.20

# SLEW MARGIN
# Global-route estimates read the worst slew of high-fanout nets 10 to 85%
# below the extracted wires. In S19 place8112 drove 89 AO21 pins with
# 184.6 ps at FF on global routes and 342.4 ps routed (25 pins over 320 ps),
# because its far loads sit 20 um from the driver. The repair after global
# routing works to half the limit.
set ::env(SLEW_MARGIN) 50

# EDGE KEEP-OUT
source $::env(ATC_COMMON)/edge_keepout.tcl
