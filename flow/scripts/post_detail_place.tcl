# SETUP REPAIR
# Port buffers and repeaters on the long wires to the pins and along the spine
# come from repair_design at their smallest size. They are sized and buffered
# here, before the tree. Hold waits for the tree.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -setup
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
estimate_parasitics -placement

# SUPPLIES
# Buffers from resizing and repair join the supply nets.
global_connect

# SLVT SHARE
# At most SLVT_LIMIT of the standard cells may be SLVT. Where the flow has
# gone over, the SLVT cells with the most setup slack go back to LVT, which has
# the same footprint, until the share is a point under the limit.
set cells 0
set slvt_cells {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    incr cells
    if {$vt eq "SL"} {
        lappend slvt_cells $cell
    }
}
set allowed [expr {int(($::env(SLVT_LIMIT) - 0.01) * $cells)}]
puts "SLVT: [llength $slvt_cells] of $cells cells, [format %.1f [expr {100.0 * [llength $slvt_cells] / max($cells, 1)}]]%"

if {[llength $slvt_cells] > $allowed} {
    set ranked {}
    foreach cell $slvt_cells {
        set slack 1e9
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            set pin_slack [get_property $pin slack_max]
            if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} {
                set slack $pin_slack
            }
        }
        lappend ranked [list $slack $cell]
    }
    set swaps [expr {[llength $slvt_cells] - $allowed}]
    foreach item [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$swaps - 1}]] {
        set cell [lindex $item 1]
        replace_cell $cell [regsub {_SL$} [get_property $cell ref_name] _L]
    }
    estimate_parasitics -placement
    puts "SLVT: $swaps cells to LVT, now [expr {[llength $slvt_cells] - $swaps}] of $cells"
    report_worst_slack -max
    report_tns
}
