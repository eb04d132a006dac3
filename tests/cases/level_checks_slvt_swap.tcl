# SLVT TWINS
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
        continue
    }
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
        incr swapped
    }
}
puts "Fault case: $swapped cells swapped to SLVT"
