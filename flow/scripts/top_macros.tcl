# PARTITIONS
# u_part0 to u_part3 run west to east in the south row as drawn. u_part4 to
# u_part7 sit above them across the spine, mirrored about x, so that every data
# edge faces the spine and every clock corner stays next to it at the west end.
set channel $::env(CHANNEL)
set south [expr {$::env(EDGE_MARGIN)}]
set north [expr {$::env(EDGE_MARGIN) + $::env(PARTITION_HEIGHT) + $::env(SPINE_HEIGHT)}]

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "dsu_partition"} {
        continue
    }
    if {![regexp {^u_part([0-7])$} [$inst getName] -> index]} {
        error "partition instance [$inst getName] has no place in the floorplan"
    }
    set column [expr {$index % 4}]
    set left [expr {$channel + $column * ($::env(PARTITION_WIDTH) + $channel)}]
    if {$index < 4} {
        place_macro -macro_name [$inst getName] -location [list $left $south] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $left $north] -orientation MX
    }
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 8} {
    error "placed $placed partitions, expected eight"
}
