source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}
set block [ord::get_db_block]

# CONSTRAINTS
# Read the flow's SDC afresh, so that a pattern that matches nothing shows.
utl::redirectStringBegin
read_sdc $::env(CONSTRAINTS_SDC)
set sdc_log [utl::redirectStringEnd]
foreach line [split $sdc_log "\n"] {
    if {[regexp {WARNING STA-\d+|ERROR} $line]} {
        lappend failures "constraint: $line"
    }
}

estimate_parasitics -placement
utl::redirectStringBegin
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops
set unconstrained [utl::redirectStringEnd]
foreach line [split [string trim $unconstrained] "\n"] {
    if {[string trim $line] ne ""} {
        lappend failures "timing: $line"
    }
}

# MACROS
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name: status [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name: outside the core"
    }
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name: off the manufacturing grid at $x $y"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name: overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
# Cells are not on rows yet at global placement, so the grid is checked down to
# the SRAM pins and the rails, and each cell's supply pins by their nets above.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "supply: $net: $message"
    }
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 49] {
        puts "CI FAIL $failure"
    }
    puts "CI: [llength $failures] failures"
    exit 1
}
puts "CI: placed partition passes constraints, macros and supplies"
