# SRAMS
# Two SRAMs stand upright at each short end, their pins (left edge, M4) facing
# the logic band: mirrored (MY) at the west end, as drawn (R0) at the east end.
# The tag RAM and the mask/plane RAM go west, the raw banks east, with the
# inner SRAM of each pair next to the logic.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)

set tag_rams {}
set plane_rams {}
set raw_banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64"} {
        lappend tag_rams $inst
    } elseif {$master eq "fakeram_256x128" && [string match -nocase *raw* [$inst getName]]} {
        lappend raw_banks $inst
    } elseif {$master eq "fakeram_256x128"} {
        lappend plane_rams $inst
    }
}
if {[llength $tag_rams] != 1 || [llength $plane_rams] != 1 || [llength $raw_banks] != 2} {
    error "expected one tag RAM, one mask/plane RAM and two raw banks, found\
        [llength $tag_rams], [llength $plane_rams] and [llength $raw_banks]"
}
set raw_banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $raw_banks]

proc place_sram {inst left orientation} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
    set bottom [expr {($middle - [[$inst getMaster] getHeight] / 2.0) / [$block getDbUnitsPerMicron]}]
    place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orientation
    $inst setPlacementStatus FIRM
}

set width [expr {[[[lindex $raw_banks 0] getMaster] getWidth] / double($dbu)}]

# WEST END
place_sram [lindex $plane_rams 0] $core_left MY
place_sram [lindex $tag_rams 0] [expr {$core_left + $width + $channel}] MY

# EAST END
place_sram [lindex $raw_banks 1] [expr {$core_right - $width}] R0
place_sram [lindex $raw_banks 0] [expr {$core_right - 2 * $width - $channel}] R0
