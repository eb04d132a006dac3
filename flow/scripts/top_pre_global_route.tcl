# GLOBAL ROUTE CAPACITY
# The platform keeps a quarter of every layer's tracks from global route. In
# the spine, the horizontal layers (M2, M4, M6) carry every bus between the
# partitions, the stages and the centre units, and no bus can leave the spine
# sideways, since the partitions take M2 to M6 and M7 runs upright. About 3,000
# nets cross the spine at x = 320 um, and the ninth day's global route of the
# top kept 4,252 gcells over capacity there after five extra iterations
# (overflow 6,246), all across the spine's height. M2 keeps a fifth for pin
# access; the layers above keep a tenth.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3-M7 0.10

# OVERFLOW LEFT TO DETAILED ROUTING
# The stage's own route runs with -allow_congestion (GLOBAL_ROUTE_ARGS in the
# flow's makefile), but the flow's incremental routes after each repair pass no
# such flag, and the first of them stopped the ninth day's run on GRT-0116 with
# the same 169 of overflow.
source [file join [file dirname [info script]] allow_congestion.tcl]
