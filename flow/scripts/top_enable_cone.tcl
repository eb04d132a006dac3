# SLOT GATE ENABLES
# Each slot clock gate's enable is ~rst_n | (commit_valid & (commit_slot ==
# g)), and synthesis merges the reset term with the commit request's terms
# from the control unit and the bus interface. The placer put that logic with
# the control unit at the west edge, so the distributor's reset ran from its
# copy in the centre 480 um west and 240 um back to the gates. The unnamed
# cells of each gate's enable cone go to the mean of the gates that they
# feed, and detailed placement legalizes them there: at placement the
# latest enable arrival from the reset copy went from 806.6 to 537.3 ps (top
# route record, enable cone trials).

# A copy of CELL whose output drives the loads of CELL that are slot gate
# enables or cells taken into the cone; returns the copy.
proc enable_clone {cell} {
    upvar 1 gate_of gate_of taken taken
    set block [ord::get_db_block]
    set name [$cell getName]_enable
    # A cell reached again through another net of the cone keeps its copy,
    # which takes the loads that have joined the cone since.
    set copy [$block findInst $name]
    set fresh [expr {$copy eq "NULL"}]
    if {$fresh} {
        set copy [odb::dbInst_create $block [$cell getMaster] $name]
    }
    foreach term [$cell getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set copy_term [$copy findITerm [[$term getMTerm] getName]]
        if {[$term isOutputSignal]} {
            if {$fresh} {
                set new_net [odb::dbNet_create $block ${name}_net]
                $copy_term connect $new_net
            } else {
                set new_net [$copy_term getNet]
            }
            foreach load [$net getITerms] {
                if {$load eq $term} continue
                set load_name [[$load getInst] getName]
                if {([info exists gate_of($load_name)] && [[$load getMTerm] getName] eq "ENA") || [info exists taken($load_name)]} {
                    $load disconnect
                    $load connect $new_net
                }
            }
        } elseif {$fresh} {
            $copy_term connect $net
        }
    }
    $copy setLocation {*}[$cell getLocation]
    $copy setPlacementStatus PLACED
    return $copy
}

proc enable_cones {gate_pattern} {
    set block [ord::get_db_block]
    # The gates, and the cells that feed a gate's enable or a cell already
    # taken, up to six levels back. A cell that also feeds other logic is
    # cloned for the cone: the bus interface's crossing into the control unit
    # runs through such cells, and moved with the cone it missed its
    # one-period bound by 21.9 ps at placement (enable cone trials).
    array set gate_of {}
    set nets {}
    foreach inst [$block getInsts] {
        if {![string match $gate_pattern [$inst getName]]} continue
        set term [$inst findITerm ENA]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
        set gate_of([$inst getName]) [list [$inst getLocation]]
        lappend nets [$term getNet]
    }
    array set taken {}
    for {set level 0} {$level < 6 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set cell [$driver getInst]
            set name [$cell getName]
            if {[info exists taken($name)] || [[$cell getMaster] isSequential] || [$cell isFixed] ||
                ![regexp {^(_\d+_|place\d+|wire\d+|rebuffer\d+|split\d+)$} $name]} continue
            set points {}
            set inside 1
            foreach out [$cell getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                if {[llength [[$out getNet] getBTerms]]} { set inside 0 }
                foreach load [[$out getNet] getITerms] {
                    if {$load eq $out} continue
                    set load_name [[$load getInst] getName]
                    if {[info exists gate_of($load_name)] && [[$load getMTerm] getName] eq "ENA"} {
                        lappend points {*}$gate_of($load_name)
                    } elseif {[info exists taken($load_name)]} {
                        lappend points {*}$taken($load_name)
                    } else {
                        set inside 0
                    }
                }
            }
            if {![llength $points]} continue
            if {!$inside} {
                # A cell that also feeds other logic is cloned: the clone
                # takes the cone's loads and joins the cone, the cell keeps
                # the rest where it stands.
                set cell [enable_clone $cell]
                set name [$cell getName]
            }
            lappend taken($name) {*}$points
            foreach input [$cell getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend next [$input getNet]
                }
            }
        }
        set nets $next
    }
    foreach name [array names taken] {
        set inst [$block findInst $name]
        set xs [lmap point $taken($name) { lindex $point 0 }]
        set ys [lmap point $taken($name) { lindex $point 1 }]
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setPlacementStatus PLACED
    }
    puts "top_regions: [array size taken] enable cone cells moved to their slot gates ([llength [array names taken *_enable]] of them copies)"
}
enable_cones {u_distributor.gen_slot*.u_icg.u_cell}
