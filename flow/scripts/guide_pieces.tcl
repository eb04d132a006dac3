# ROUTE GUIDES IN SHORT PIECES
# The detailed router's "guides tiles" iterations, which it takes once its
# violations fall to about a hundred, route one worker for each remaining
# violation over the whole global-route guide boxes of the violation's nets,
# merged with the boxes of the same direction that they touch, with no bound
# on the worker's size. The top's global route leaves guides up to 215 um long
# on the spine's buses, and the top's detailed route stopped in its first
# such iteration with a length error from a vector<bool>, after its memory
# rose from 23 to 32.8 GB (top route record, the router's stop in its guides
# tiles iteration).
#
# Around each call of detailed_route, this script cuts every guide longer
# than GUIDE_PIECE_GCELLS gcells into pieces of at most that many gcells
# along its long side, each piece sharing its first gcell with the one before,
# so that a violation takes only the pieces near it. The router reads only a
# guide's box and layer and joins a net's guides gcell by gcell on each track
# before it routes, so the pieces cover what the guide covered. After the call
# the net's guides are put back as they were, with their via layer and flags,
# and the script checks that they are, so that the global router of the
# routed repair reads the guides it wrote.
#
# With GUIDE_PIECES_SAVE set, the whole guides of the cut nets are also
# written to that file; with GUIDE_PIECES_RESUME set, the database is taken to
# be a snapshot whose guides are already in pieces, and the whole guides are
# read from that file (flow/scripts/route_resume.sh).
#
# Sourced by the top's PRE_DETAIL_ROUTE_TCL (flow/scripts/top_detail_route.tcl)
# and by the top's routed repair.
# The piece arithmetic needs no database, so flow/scripts/guide_pieces_test.tcl
# runs it in tclsh.

namespace eval guide_pieces {
    variable saved {}
}

# The gcells of one span: the grid lines strictly inside (lo, hi), with lo
# and hi as the outer edges. Returns the list of edges, lo first, hi last.
# lines are the grid's integer coordinates in ascending order.
proc guide_pieces::edges {lines lo hi} {
    set first [expr {[lsearch -sorted -integer -bisect $lines $lo] + 1}]
    set last [lsearch -sorted -integer -bisect $lines [expr {$hi - 1}]]
    return [list $lo {*}[lrange $lines $first $last] $hi]
}

# The pieces of a span as {from to} pairs: at most max gcells each, the first
# from lo, the last to hi, and each one starting at the first gcell's lower
# edge of the one before's last gcell, so that consecutive pieces share one
# gcell. A span of max gcells or fewer is one piece.
proc guide_pieces::pieces {lines lo hi max} {
    if {$max < 2} {
        error "guide_pieces: pieces of $max gcells cannot overlap and advance"
    }
    set edges [edges $lines $lo $hi]
    set count [expr {[llength $edges] - 1}]
    if {$count <= $max} {
        return [list [list $lo $hi]]
    }
    set result {}
    set first 0
    while 1 {
        set last [expr {min($first + $max - 1, $count - 1)}]
        lappend result [list [lindex $edges $first] [lindex $edges [expr {$last + 1}]]]
        if {$last == $count - 1} {
            break
        }
        set first $last
    }
    return $result
}

# Fails unless pieces cover lo to hi in order, each of at most max gcells of
# lines, consecutive ones overlapping by at least one gcell.
proc guide_pieces::check {lines lo hi max pieces} {
    if {![llength $pieces]} {
        error "guide_pieces: no pieces for $lo $hi"
    }
    if {[lindex $pieces 0 0] != $lo || [lindex $pieces end 1] != $hi} {
        error "guide_pieces: pieces $pieces do not span $lo $hi"
    }
    set before ""
    foreach piece $pieces {
        lassign $piece from to
        if {$from >= $to} {
            error "guide_pieces: empty piece $piece"
        }
        set gcells [expr {[llength [edges $lines $from $to]] - 1}]
        if {$gcells > $max} {
            error "guide_pieces: piece $piece has $gcells gcells, over $max"
        }
        if {$before ne ""} {
            lassign $before before_from before_to
            if {$from <= $before_from || $from >= $before_to} {
                error "guide_pieces: piece $piece does not overlap $before by a gcell"
            }
            if {[lsearch -sorted -integer -exact $lines $from] < 0} {
                error "guide_pieces: piece $piece does not start on a grid line"
            }
        }
        set before $piece
    }
}

# One guide as a list: layer name, via layer name, box, and its three flags.
proc guide_pieces::record {guide} {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]
}

proc guide_pieces::create {net tech record box} {
    lassign $record layer via - congested jumper term
    set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
    set rect [odb::new_Rect {*}$box]
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer $rect $congested]
    odb::delete_Rect $rect
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
}

# Cuts the long guides of every net and keeps the nets' guides as they were.
proc guide_pieces::split {max} {
    variable saved
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set saved {}
    set nets 0
    set long 0
    set made 0
    foreach net [$block getNets] {
        set records [lmap guide [$net getGuides] {record $guide}]
        set cut 0
        foreach record $records {
            lassign [lindex $record 2] x0 y0 x1 y1
            if {[expr {$x1 - $x0 >= $y1 - $y0}]} {
                set n [expr {[llength [edges $xs $x0 $x1]] - 1}]
            } else {
                set n [expr {[llength [edges $ys $y0 $y1]] - 1}]
            }
            if {$n > $max} {
                set cut 1
                break
            }
        }
        if {!$cut} continue
        dict set saved [$net getName] $records
        $net clearGuides
        set made_guides {}
        foreach record $records {
            lassign [lindex $record 2] x0 y0 x1 y1
            if {$x1 - $x0 >= $y1 - $y0} {
                set pieces [pieces $xs $x0 $x1 $max]
                check $xs $x0 $x1 $max $pieces
                set boxes [lmap piece $pieces {list [lindex $piece 0] $y0 [lindex $piece 1] $y1}]
            } else {
                set pieces [pieces $ys $y0 $y1 $max]
                check $ys $y0 $y1 $max $pieces
                set boxes [lmap piece $pieces {list $x0 [lindex $piece 0] $x1 [lindex $piece 1]}]
            }
            if {[llength $boxes] > 1} {
                incr long
            }
            foreach box $boxes {
                lappend made_guides [list $record $box]
            }
        }
        # dbGuide_create puts each new guide first in the net's list, so the
        # guides are made last to first.
        foreach made_guide [lreverse $made_guides] {
            create $net $tech {*}$made_guide
        }
        incr made [llength $made_guides]
        incr nets
    }
    puts "guide_pieces: $long guides over $max gcells in $nets nets cut into pieces; those nets now have $made guides"
    if {[info exists ::env(GUIDE_PIECES_SAVE)] && $::env(GUIDE_PIECES_SAVE) ne ""} {
        save $::env(GUIDE_PIECES_SAVE)
    }
}

# Writes the guides that split took apart to a file, one net a line, for a
# detailed route that resumes from a snapshot (flow/scripts/route_resume.sh).
# The file is written under another name and renamed, so that it is whole
# whenever it exists.
proc guide_pieces::save {file} {
    variable saved
    set ch [open $file.part w]
    dict for {name records} $saved {
        puts $ch [list $name $records]
    }
    close $ch
    file rename -force $file.part $file
    puts "guide_pieces: the guides of [dict size $saved] nets written to $file"
}

# In place of split, for a database whose guides are already in pieces (a
# snapshot of a detailed route that was stopped): reads what split wrote, so
# that restore puts the nets' whole guides back. Fails on a net that is not
# in the database or a line that is not a net's guides.
proc guide_pieces::resume {file} {
    variable saved
    set block [ord::get_db_block]
    set saved {}
    set ch [open $file]
    while {[gets $ch line] >= 0} {
        if {[catch {llength $line} n] || $n != 2} {
            close $ch
            error "guide_pieces: not a net's guides in $file: [string range $line 0 80]"
        }
        lassign $line name records
        if {[$block findNet $name] eq "NULL"} {
            close $ch
            error "guide_pieces: net $name of $file is not in the database"
        }
        dict set saved $name $records
    }
    close $ch
    if {![dict size $saved]} {
        error "guide_pieces: no nets' guides in $file"
    }
    puts "guide_pieces: resumed on pieces; the guides of [dict size $saved] nets read from $file"
}

# Puts back the guides that split took apart, and fails unless each net's
# guides read back as they were.
proc guide_pieces::restore {} {
    variable saved
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    dict for {name records} $saved {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "guide_pieces: net $name is gone"
        }
        $net clearGuides
        foreach record [lreverse $records] {
            create $net $tech $record [lindex $record 2]
        }
        set now [lmap guide [$net getGuides] {record $guide}]
        if {$now ne $records} {
            error "guide_pieces: the guides of $name read back other than they were"
        }
    }
    puts "guide_pieces: the guides of [dict size $saved] nets put back"
    set saved {}
}

# detailed_route runs on the pieces, and the guides are put back after it,
# also when it stops on an error.
if {[info commands ::guide_pieces_detailed_route] eq ""} {
    rename ::detailed_route ::guide_pieces_detailed_route
    proc ::detailed_route {args} {
        if {![info exists ::env(GUIDE_PIECE_GCELLS)] || $::env(GUIDE_PIECE_GCELLS) eq ""} {
            error "guide_pieces: GUIDE_PIECE_GCELLS is not set"
        }
        # A resume reads the whole guides once: after that call the database
        # holds them again, and a later call cuts them anew.
        if {[info exists ::env(GUIDE_PIECES_RESUME)] && $::env(GUIDE_PIECES_RESUME) ne ""} {
            guide_pieces::resume $::env(GUIDE_PIECES_RESUME)
            unset ::env(GUIDE_PIECES_RESUME)
        } else {
            guide_pieces::split $::env(GUIDE_PIECE_GCELLS)
        }
        set status [catch {::guide_pieces_detailed_route {*}$args} result options]
        guide_pieces::restore
        return -options $options $result
    }
}
