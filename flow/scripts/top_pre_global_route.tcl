# GLOBAL ROUTE CAPACITY
# The spine's horizontal layers carry every bus between the partitions, the
# stages and the centre units, and no bus can leave the spine sideways below
# M7, since the partitions take M2 to M6. About 3,000 nets cross the spine at
# x = 320 um, so the reserve is a fifth on M2 and a tenth above instead of the
# platform's quarter, which left 6,246 of overflow (top route record).
# Signals take the flow's MIN_ROUTING_LAYER to MAX_ROUTING_LAYER, so that the
# layers stored with the database are the ones that the floorplan check holds
# to the target. The clock nets keep the platform's M4 to M7: on M2 to M7 a
# trial's global route put 1,934 endpoints into hold misses at FF. The layers
# are set before the reserves, because a reserve on a layer outside the
# router's range is dropped without a message.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3-M7 0.10

# OVERFLOW LEFT TO DETAILED ROUTING
# The stage's own route runs with -allow_congestion (GLOBAL_ROUTE_ARGS in the
# flow's makefile), but the flow's incremental routes after each repair pass no
# such flag, and the first of them stopped the ninth day's run on GRT-0116 with
# the same 169 of overflow.
source [file join [file dirname [info script]] allow_congestion.tcl]
