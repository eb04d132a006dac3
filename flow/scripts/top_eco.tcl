# The top's routed-database repair: the partition's script, with every global
# route call tolerating the overflow that the top's global route leaves to
# detailed routing.
source [file join [file dirname [info script]] allow_congestion.tcl]
source [file join [file dirname [info script]] eco.tcl]
