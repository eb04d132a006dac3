# PIN GROUPS
# Clock, reset and test pins sit on the west edge near the north-west corner,
# which the top turns toward the spine. Data pins face the spine on the north
# edge, between the inner SRAMs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set control_pins {}
set data_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[regexp {^(clk|rst_n|scan_.*|mbist_.*)$} $name]} {
        lappend control_pins $name
    } else {
        lappend data_pins $name
    }
}

# DATA PINS
set data_left [expr {[$die xMin] / double($dbu)}]
set data_right [expr {[$die xMax] / double($dbu)}]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $middle} {
        set data_left [expr {max($data_left, [$box xMax] / double($dbu))}]
    } else {
        set data_right [expr {min($data_right, [$box xMin] / double($dbu))}]
    }
}
set_io_pin_constraint -pin_names $data_pins -region $::env(DATA_PIN_EDGE):$data_left-$data_right

# CONTROL PINS
set control_top [expr {[$die yMax] / double($dbu) - 2.0}]
set control_bottom [expr {$control_top - 20.0}]
set_io_pin_constraint -pin_names $control_pins -region $::env(CONTROL_PIN_EDGE):$control_bottom-$control_top
