# GLOBAL ROUTE CAPACITY
# The platform keeps a quarter of every layer's tracks from global route. In
# the spine, the horizontal layers carry every bus between the partitions, the
# stages and the centre units, and no bus can leave the spine sideways below
# M7, since the partitions take M2 to M6. About 3,000 nets cross the spine at
# x = 320 um. With M2 to M7 alone, the ninth day's global route kept 4,252
# gcells over capacity there after five extra iterations (overflow 6,246) with
# the platform's quarter, so the reserve fell to a fifth on M2 and a tenth
# above. The tenth day's route then passed with 169 of overflow, but its detailed route
# ran 52 minutes on 14 threads for a first iteration with 60,914 violations,
# most of them shorts and end-of-line keep-outs on M2 to M4 (tenth day, top
# route record).
# M8 therefore carries signals between its 2 um supply straps, above the
# partitions as well as the spine, and M2 and M3, where the cells' pins are
# reached, keep more room: 0.45 and 0.30 of their tracks. A trial global route
# of the tenth day's tree-stage database so ended with no overflow (164
# before), M2's demand down from 1,179,181 to 805,846 and 332,790 on M8
# (eleventh day, top route record).
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M8 0.10
# The clock nets stay on M2 to M7 with their non-default rules: a trial with
# M8 open to them as well stopped on GRT-0183 (heap underflow in 3D maze
# routing, tenth day); one with the rules taken off passed, as did this one.
set_routing_layers -signal M2-M8 -clock M2-M7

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
