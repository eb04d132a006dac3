# CHANNELS
# Outside the spine, the channels between and beside the partitions take no
# cells. The placer filled them with repeaters and spine logic pulled toward
# the pins, whose wires then crossed the partitions sideways, where only M7
# is free (global routing overflowed by 134,694 in the top placement record).
# Wires still cross the channels; cells stay in the spine. The rows there go,
# so that no tap or end cap is placed in them, and blockages keep the global
# placer, which sees core area rather than rows, out. Both go in after the
# macro placer, which counts blockages against the cells' room.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set spine_bottom [expr {round(($::env(EDGE_MARGIN) + $::env(PARTITION_HEIGHT)) * $dbu)}]
set spine_top [expr {round(($::env(EDGE_MARGIN) + $::env(PARTITION_HEIGHT) + $::env(SPINE_HEIGHT)) * $dbu)}]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
        odb::dbRow_destroy $row
        incr removed
    }
}
odb::dbBlockage_create $block [$die xMin] [$die yMin] [$die xMax] $spine_bottom
odb::dbBlockage_create $block [$die xMin] $spine_top [$die xMax] [$die yMax]
puts "Channels: $removed rows removed, placement blocked below [expr {$spine_bottom / double($dbu)}] um and above [expr {$spine_top / double($dbu)}] um"

