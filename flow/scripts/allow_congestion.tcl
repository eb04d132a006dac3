# Every global_route call of the session tolerates overflow: the top's global
# route leaves its last overflow to detailed routing, and an incremental route
# without the flag stops on GRT-0116. The router takes the flag from each
# call, and so do other commands that use it: repair_antennas, run without
# the flag, left the router without routes (EST-0005 in the next parasitics
# estimate).
if {[info commands ::grt_global_route_command] eq ""} {
    rename ::global_route ::grt_global_route_command
    proc ::global_route {args} {
        ::grt_global_route_command -allow_congestion {*}$args
    }
}
