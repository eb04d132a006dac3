# PRE_DETAIL_ROUTE_TCL of the top's detailed route.
#
# The router works on the guides in pieces (flow/scripts/guide_pieces.tcl).
# With ROUTE_SNAPSHOT_DIR set, the router also writes the database after each
# of its iterations into that folder, as drt_iter<N>.odb, so that a route that
# is stopped can resume from its last iteration (flow/scripts/route_resume.sh)
# in place of starting again from the global route: the top's detailed route
# takes hours, and a stop of the machine ends every run.
source [file join [file dirname [info script]] guide_pieces.tcl]

if {[info exists ::env(ROUTE_SNAPSHOT_DIR)] && $::env(ROUTE_SNAPSHOT_DIR) ne ""} {
    file mkdir $::env(ROUTE_SNAPSHOT_DIR)
    detailed_route_debug -snapshot_dir $::env(ROUTE_SNAPSHOT_DIR)
    set_debug_level DRT snapshot 1
    puts "top_detail_route: a snapshot after each iteration in $::env(ROUTE_SNAPSHOT_DIR)"
}
