# CHAIN 4 POSITIONS 300 AND 301
set block [ord::get_db_block]
set names {}
set map [open $::env(SCAN_MAP)]
while {[gets $map line] >= 0} {
    lassign [split $line \t] chain order instance kind
    if {$chain eq "4" && $kind eq "scan" && $order in {300 301}} {
        lappend names $instance
    }
}
close $map

# BYPASS
lassign $names skipped next
set source [[[$block findInst $skipped] findITerm SI] getNet]
set scan_input [[$block findInst $next] findITerm SI]
$scan_input disconnect
$scan_input connect $source
puts "Fault case: $next now takes the scan input of $skipped"
