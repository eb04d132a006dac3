# Test of the piece arithmetic of flow/scripts/guide_pieces.tcl, with no
# database: `openroad -no_init -exit flow/scripts/guide_pieces_test.tcl`.
# Good spans must give pieces that its check takes; pieces with a gap, a
# piece that is too long, pieces that only touch and pieces off the grid must
# each fail the check. Exits 1 on any miss.
source [file join [file dirname [info script]] guide_pieces.tcl]

set misses 0
proc expect {name got want} {
    if {$got ne $want} {
        puts "guide_pieces_test: MISS $name: got {$got}, want {$want}"
        incr ::misses
    } else {
        puts "guide_pieces_test: ok $name"
    }
}
proc passes {name lines lo hi max pieces} {
    if {[catch {guide_pieces::check $lines $lo $hi $max $pieces} message]} {
        puts "guide_pieces_test: MISS $name: check failed: $message"
        incr ::misses
    } else {
        puts "guide_pieces_test: ok $name"
    }
}
proc fails {name lines lo hi max pieces} {
    if {[catch {guide_pieces::check $lines $lo $hi $max $pieces} message]} {
        puts "guide_pieces_test: ok $name ($message)"
    } else {
        puts "guide_pieces_test: MISS $name: check passed a bad input"
        incr ::misses
    }
}

# gcell lines every 10 from 0 to 100: ten gcells
set lines {0 10 20 30 40 50 60 70 80 90 100}

set got [guide_pieces::pieces $lines 0 100 4]
expect "ten gcells by four" $got {{0 40} {30 70} {60 100}}
passes "ten gcells by four, check" $lines 0 100 4 $got

expect "short span is one piece" [guide_pieces::pieces $lines 20 60 4] {{20 60}}
expect "span of exactly max gcells" [guide_pieces::pieces $lines 0 40 4] {{0 40}}

# edges off the grid, as at the die's edge
set got [guide_pieces::pieces $lines 5 95 3]
expect "off-grid span by three" $got {{5 30} {20 50} {40 70} {60 90} {80 95}}
passes "off-grid span by three, check" $lines 5 95 3 $got

set got [guide_pieces::pieces $lines 0 100 2]
passes "pieces of two gcells, check" $lines 0 100 2 $got
expect "pieces of two gcells, count" [llength $got] 9

fails "a gap between pieces" $lines 0 100 4 {{0 40} {50 90} {80 100}}
fails "pieces that only touch" $lines 0 100 4 {{0 40} {40 80} {70 100}}
fails "a piece over max" $lines 0 100 4 {{0 50} {40 100}}
fails "a piece off the grid" $lines 0 100 4 {{0 40} {35 70} {60 100}}
fails "pieces short of the end" $lines 0 100 4 {{0 40} {30 70} {60 90}}
fails "no pieces" $lines 0 100 4 {}
if {![catch {guide_pieces::pieces $lines 0 100 1}]} {
    puts "guide_pieces_test: MISS pieces of one gcell were made"
    incr misses
} else {
    puts "guide_pieces_test: ok pieces of one gcell refused"
}

puts "guide_pieces_test: $misses misses"
exit [expr {$misses ? 1 : 0}]
