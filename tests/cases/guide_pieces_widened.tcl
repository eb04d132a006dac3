# Bad case for flow/scripts/guide_pieces_route_test.sh: the hook of
# flow/scripts/guide_pieces.tcl, but each guide that the split makes again is
# one gcell wider on every side than the guide or piece it stands for, so the
# router routes on other guides than the global router's. The routing test
# must fail on it.
source [file join [file dirname [info script]] .. .. flow scripts guide_pieces.tcl]
rename guide_pieces::create guide_pieces::exact_create
proc guide_pieces::create {net tech record box} {
    if {[info level -1] ne "" && [lindex [info level -1] 0] eq "guide_pieces::restore"} {
        return [guide_pieces::exact_create $net $tech $record $box]
    }
    set xs [[[ord::get_db_block] getGCellGrid] getGridX]
    set step [expr {[lindex $xs 1] - [lindex $xs 0]}]
    lassign $box x0 y0 x1 y1
    guide_pieces::exact_create $net $tech $record \
        [list [expr {$x0 - $step}] [expr {$y0 - $step}] [expr {$x1 + $step}] [expr {$y1 + $step}]]
}
