# GLOBAL ROUTE CAPACITY
# The platform keeps a quarter of every layer's tracks from global route. In
# the spine, the horizontal layers carry every bus between the partitions, the
# stages and the centre units, and no bus can leave the spine sideways below
# M7, since the partitions take M2 to M6. About 3,000 nets cross the spine at
# x = 320 um. With M2 to M7 alone, the ninth day's global route kept 4,252
# gcells over capacity there after five extra iterations (overflow 6,246) with
# the platform's quarter, so the reserve fell to a fifth on M2 and a tenth
# above. The tenth day's route then passed with 169 of overflow, but its
# detailed route ran 52 minutes on 14 threads for a first iteration with
# 60,914 violations, most of them shorts and end-of-line keep-outs on M2 to
# M4 (tenth day, top route record).
# Signals take the flow's M2 to M7 (MIN_ROUTING_LAYER and MAX_ROUTING_LAYER),
# so that the layers stored with the database are the ones that the floorplan
# check holds to the target. The clock nets keep the platform's M4 to M7: on
# M2 to M7, a trial's global route put 1,934 endpoints into hold misses at FF.
# The layers are set before the reserves, because a reserve on a layer outside
# the router's range is dropped without a message.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3-M7 0.10

# OVERFLOW LEFT TO DETAILED ROUTING
# The stage's own route runs with -allow_congestion (GLOBAL_ROUTE_ARGS in the
# flow's makefile), but the flow's incremental routes after each repair pass no
# such flag, and the first of them stopped the ninth day's run on GRT-0116 with
# the same 169 of overflow.
source [file join [file dirname [info script]] allow_congestion.tcl]
