# The top's routed-database repair: the partition's script, with every global
# route call tolerating the overflow that the top's global route leaves to
# detailed routing, and with delay cells on the port paths whose hold misses
# the resizer's hold repair leaves (flow/scripts/port_hold_pads.tcl). Each
# hold round of the partition's script is followed by one round of them,
# inside the same incremental session, so that they are legalized and routed
# with the resizer's cells. Its router works on the guides in pieces, as the
# top's detailed route does (flow/scripts/guide_pieces.tcl).
source [file join [file dirname [info script]] allow_congestion.tcl]
source [file join [file dirname [info script]] port_hold_pads.tcl]
source [file join [file dirname [info script]] guide_pieces.tcl]
if {[info commands ::rsz_repair_timing_command] eq ""} {
    rename ::repair_timing ::rsz_repair_timing_command
    proc ::repair_timing {args} {
        ::rsz_repair_timing_command {*}$args
        if {[lsearch -exact $args -hold] >= 0} {
            # 5 ps of hold margin, as the script's hold rounds; 10 ps of
            # setup kept at the padded pin
            pad_port_hold 5 10
        }
    }
}
source [file join [file dirname [info script]] eco.tcl]
