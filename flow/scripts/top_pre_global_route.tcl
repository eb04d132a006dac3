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
# To relieve the spine, M8 also carries signals between its 2 um supply
# straps, above the partitions as well as the spine. Next to a strap, a wire
# needs 1 um of space (the kit's spacing table for wires 1 um wide and more,
# over a run of 1.8 um), so of each 3 um gap about 1 um takes wires, and M8
# keeps 0.65 of the tracks that the router sees. The clock nets keep the
# platform's M4 to M7.
# The layers are set before the reserves: a reserve set on a layer above the
# router's top layer is dropped, and a trial that set M8's first routed as if
# M8 had no straps (eleventh day, top route record).
# With the clock nets on M2 to M7, a trial's global route put 1,934 endpoints
# into hold misses (to -142.8 ps at FF; which clock arrivals moved was not
# read); on M4 to M7, 60 (-47.7 ps), against 43 (-48.7 ps) without M8. The global route of the tenth day's repaired database so
# ended with no overflow (164 before) and 80,417 of demand on M8.
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3-M7 0.10
set_global_routing_layer_adjustment M8 0.65

# M8 PARASITICS
# The platform gives M8 no resistance or capacitance, so wires there would
# cost nothing in the estimates that repair works from. Its resistance is the
# extraction rules' (layer_rc.tcl); for want of a per-micron figure, its
# capacitance is M7's, whose wires are narrower and closer, so the estimate
# leans slow.
source [file join [file dirname [info script]] layer_rc.tcl]
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01

# OVERFLOW LEFT TO DETAILED ROUTING
# The stage's own route runs with -allow_congestion (GLOBAL_ROUTE_ARGS in the
# flow's makefile), but the flow's incremental routes after each repair pass no
# such flag, and the first of them stopped the ninth day's run on GRT-0116 with
# the same 169 of overflow.
source [file join [file dirname [info script]] allow_congestion.tcl]
