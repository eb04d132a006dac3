# PIN GROUPS
# Samples enter north over the middle two north partitions and results leave
# east at the spine's end. L2 leaves south under the middle two south
# partitions. AHB, TAP, scan, clocks and resets enter west at the spine.
# North and south pins reach the spine on M7 over the partitions.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc partition_box {index} {
    set box [[[ord::get_db_block] findInst u_part$index] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [regexp $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

set spine_bottom [lindex [partition_box 0] 3]
set spine_top [lindex [partition_box 4] 1]

# SAMPLES
set_io_pin_constraint -pin_names [ports_matching {^smp[01]_}] \
    -region top:[lindex [partition_box 5] 0]-[lindex [partition_box 6] 2]

# RESULTS
set_io_pin_constraint -pin_names [ports_matching {^res[01]_}] -region right:$spine_bottom-$spine_top

# L2 LINK
set_io_pin_constraint -pin_names [ports_matching {^l2_}] \
    -region bottom:[lindex [partition_box 1] 0]-[lindex [partition_box 2] 2]

# AHB, TAP, SCAN, CLOCKS AND RESETS
set_io_pin_constraint -pin_names [ports_matching {^(ahb_|tap_|scan_|clk$|hclk$|tck$|rst_n$|hresetn$)}] \
    -region left:$spine_bottom-$spine_top
