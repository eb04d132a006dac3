# FLOORPLAN FACTS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partitions $inst
    }
}
if {[llength $partitions] != 8} {
    error "expected eight partitions, found [llength $partitions]"
}

# The spine lies between the two rows of partitions.
set south_edge 0.0
set north_edge [expr {[$die yMax] / double($dbu)}]
foreach inst $partitions {
    set box [$inst getBBox]
    set low [expr {[$box yMin] / double($dbu)}]
    set high [expr {[$box yMax] / double($dbu)}]
    if {$high < $north_edge && $low < [expr {[$die yMax] / 2.0 / $dbu}]} {
        set south_edge [expr {max($south_edge, $high)}]
    } else {
        set north_edge [expr {min($north_edge, $low)}]
    }
}
set spine_y [expr {($south_edge + $north_edge) / 2.0}]

# ORFS sources this hook inside a procedure, so what the procedures below
# share is global.
set ::trunk_cell BUFx24_ASAP7_75t_L
set ::stage_length 110.0 ;# longest wire one trunk buffer drives, um

# CLOCK WIRES
# Trunk and distribution nets run at double width and double spacing from M4
# up. The pin layers keep the default rule, for pin access.
create_ndr -name CLOCK_TRUNK \
    -width {M1 0.018 M2 0.018 M3 0.018 M4 0.048 M5 0.048 M6 0.064 M7 0.064 M8 0.04 M9 0.04 Pad 0.04} \
    -spacing {M1 0.018 M2 0.018 M3 0.018 M4 0.048 M5 0.048 M6 0.064 M7 0.064 M8 0.04 M9 0.04 Pad 0.04}
set ::trunk_rule [$block findNonDefaultRule CLOCK_TRUNK]

# One buffer at (x, y) takes over the given loads of a net. insert_buffer adds
# a number to the names, so the new driver is read back from the first load.
proc clock_stage {net loads cell x y name} {
    insert_buffer -net $net -load_pins $loads -buffer_cell $cell \
        -location [list $x $y] -buffer_name $name -net_name $name
    set load [sta::sta_to_db_pin [lindex $loads 0]]
    set out [$load getNet]
    set inst [[$out getFirstOutput] getInst]
    $inst setSourceType NETLIST
    $inst setDoNotTouch 1
    $out setNonDefaultRule $::trunk_rule
    return [$out getName]
}

proc net_loads {net} {
    return [get_pins -of_objects [get_nets $net] -filter "direction == input"]
}

proc pin_xy {pin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} {
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    } else {
        set box [[sta::sta_to_db_pin $pin] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Buffers spaced evenly along an L-shaped path from (x0, y0), first along y and
# then along x, to (x1, y1), each driving the rest of the loads. Returns the
# net at the last buffer's output.
proc clock_run {net loads x0 y0 x1 y1 prefix} {
    set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
    set count [expr {int(ceil($length / $::stage_length))}]
    set step [expr {$length / $count}]
    for {set i 1} {$i <= $count} {incr i} {
        set along [expr {$i * $step}]
        if {$along <= abs($y1 - $y0)} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
        } else {
            set y $y1
            set rest [expr {$along - abs($y1 - $y0)}]
            set x [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}]
        }
        set net [clock_stage $net $loads $::trunk_cell $x $y ${prefix}_$i]
    }
    return $net
}

# SINKS OF CLK
# A clock gate is a sink whose output reaches the clock pins of other cells.
proc is_clock_gate {inst} {
    foreach out [get_pins -of_objects $inst -filter "direction == output"] {
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $out] -filter "direction == input"] {
            if {[get_property $load is_clock]} {
                return 1
            }
        }
    }
    return 0
}

# LOCAL GATES
# A gate whose registers lie apart takes its clock at the H-tree node over all
# of them, ahead of its registers by the tree that the tree builder makes
# below it, and its enable has that much less time. Such a gate is cloned, one
# copy for each group of its registers within the reach below, so that every
# copy drives its own registers from beside them. On the ninth day's placed
# top, 137 gates got 192 copies, and the tree stage's repair left 73
# endpoints at -91.1 ps in place of 235 at -94.6 ps (top clock tree record,
# tenth day).
set ::direct_reach 30.0 ;# um, half perimeter of the registers' box
proc register_groups {terms} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set points {}
    foreach term $terms {
        lassign [$term getAvgXY] found x y
        lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $term]
    }
    # First fit in order of x: a register joins the first group whose box it
    # keeps within reach.
    set groups {}
    foreach point [lsort -real -index 0 $points] {
        lassign $point x y term
        set placed 0
        for {set i 0} {$i < [llength $groups]} {incr i} {
            lassign [lindex $groups $i] x0 y0 x1 y1 members
            set nx0 [expr {min($x0, $x)}]
            set ny0 [expr {min($y0, $y)}]
            set nx1 [expr {max($x1, $x)}]
            set ny1 [expr {max($y1, $y)}]
            if {$nx1 - $nx0 + $ny1 - $ny0 <= $::direct_reach} {
                lset groups $i [list $nx0 $ny0 $nx1 $ny1 [concat $members [list $term]]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $x $y $x $y [list $term]]
        }
    }
    return [lmap group $groups { lindex $group 4 }]
}

set clones 0
set cloned_gates 0
foreach pin [net_loads clk] {
    set inst [get_cells -of_objects $pin]
    set gate [sta::sta_to_db_inst $inst]
    if {[[$gate getMaster] isBlock] || ![is_clock_gate $inst]} continue
    set gated [[$gate findITerm GCLK] getNet]
    set sinks [lmap term [$gated getITerms] { if {![$term isInputSignal]} continue; set term }]
    set groups [register_groups $sinks]
    if {[llength $groups] < 2} continue
    incr cloned_gates
    set clock_net [[$gate findITerm CLK] getNet]
    set enable_net [[$gate findITerm ENA] getNet]
    set test_net [[$gate findITerm SE] getNet]
    set k 0
    foreach group [lrange $groups 1 end] {
        incr k
        set name "[$gate getName]_local$k"
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        set net [odb::dbNet_create $block "[$gated getName]_local$k"]
        [$clone findITerm CLK] connect $clock_net
        if {$enable_net ne "NULL"} { [$clone findITerm ENA] connect $enable_net }
        if {$test_net ne "NULL"} { [$clone findITerm SE] connect $test_net }
        [$clone findITerm GCLK] connect $net
        set sum_x 0
        set sum_y 0
        foreach term $group {
            $term disconnect
            $term connect $net
            lassign [$term getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $clone setPlacementStatus PLACED
        incr clones
    }
}
puts [format "clock structure: %d gates with registers apart get %d copies" $cloned_gates $clones]

set partition_pins {}
set gate_pins {}
set register_pins {}
foreach pin [net_loads clk] {
    set inst [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        lappend partition_pins $pin
    } elseif {[is_clock_gate $inst]} {
        lappend gate_pins $pin
    } else {
        lappend register_pins $pin
    }
}
puts [format "clock structure: %d partition clock pins, %d clock gates, %d registers on clk" \
    [llength $partition_pins] [llength $gate_pins] [llength $register_pins]]

# GATES AT THEIR REGISTERS
# A gate of the tree builder's making sat up to 350 ps ahead of its registers,
# which the late ready pin and the distributor's selects could not meet at its
# enable (top placement record). A gate whose registers lie close together
# drives them itself, as an ICGx5 at their centroid: about 45 ps of slew at TT
# on 32 flops. ICGx8DC drives harder but wants 110 to 135 ps of enable setup
# at SS against ICGx5's 60 to 70 (top clock tree record).
set direct_cell [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
set direct_reach $::direct_reach
set ::direct_nets {}
foreach pin $gate_pins {
    set gate [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set gated [[$gate findITerm GCLK] getNet]
    set sinks [lmap term [$gated getITerms] { if {![$term isInputSignal]} continue; set term }]
    if {[llength $sinks] > 32} continue
    set xs {}
    set ys {}
    foreach term $sinks {
        lassign [$term getAvgXY] found x y
        lappend xs [expr {$x / double($dbu)}]
        lappend ys [expr {$y / double($dbu)}]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $direct_reach} continue
    $gate swapMaster $direct_cell
    $gate setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs] * $dbu)}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys] * $dbu)}]
    lappend ::direct_nets [$gated getName]
}
puts [format "clock structure: %d of %d gates drive their registers directly" [llength $::direct_nets] [llength $gate_pins]]

# TRUNK
# From the clk pin on the west edge to the middle of the eight partition clock
# pins on the spine's centre line. The pins sit on each partition's west edge,
# so that middle lies half a partition west of the die's centre.
set sum_x 0.0
foreach pin $partition_pins {
    set sum_x [expr {$sum_x + [lindex [pin_xy $pin] 0]}]
}
set centre_x [expr {$sum_x / [llength $partition_pins]}]
lassign [pin_xy [get_ports clk]] port_x port_y
set start_x [expr {$port_x + 1.0}]
set start_y [expr {min($port_y, $north_edge - 3.0)}]
set net [clock_stage clk [net_loads clk] $::trunk_cell $start_x $start_y clk_trunk_0]
set centre_net [clock_run $net [net_loads $net] $start_x $start_y $centre_x $spine_y clk_trunk]

# PARTITIONS
# An H-tree over the four columns of clock pins: the centre drives the middle
# of each pair of columns, that drives a buffer in each column on the centre
# line, and that drives the column's two pins. Every pin sees the same cells
# and the same wire lengths.
set columns {}
foreach pin $partition_pins {
    dict lappend columns [expr {round([lindex [pin_xy $pin] 0])}] $pin
}
set column_xs [lsort -real [dict keys $columns]]
if {[llength $column_xs] != 4} {
    error "expected four columns of partition clock pins, found [llength $column_xs]"
}
foreach side {west east} first {0 2} {
    set near [lindex $column_xs $first]
    set far [lindex $column_xs [expr {$first + 1}]]
    set pins [concat [dict get $columns $near] [dict get $columns $far]]
    set middle [expr {($near + $far) / 2.0}]
    set net [clock_run $centre_net $pins $centre_x $spine_y $middle $spine_y clk_part_$side]
    foreach column [list $near $far] {
        clock_stage $net [dict get $columns $column] $::trunk_cell $column $spine_y clk_part_$column
    }
}

# REGISTERS
# The register root sits at the die's centre. From there an H-tree of three
# levels reaches the middles of eight slices of the spine, and in each slice a
# tap drives the registers that no gate clocks. The tree builder makes the
# leaves below each tap.
set root_net [clock_stage $centre_net [concat $gate_pins $register_pins] $::trunk_cell $die_centre_x $spine_y clk_reg_root]
set ::clock_centre_net $centre_net
set ::clock_register_root [[[$block findNet $root_net] getFirstOutput] getInst]

set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set ::slice_width [expr {$die_width / 8}]
proc slice_of {x} {
    return [expr {min(7, max(0, int($x / $::slice_width)))}]
}

set ::register_slices {}
foreach pin $register_pins {
    dict lappend ::register_slices [slice_of [lindex [pin_xy $pin] 0]] $pin
}
set ::gate_nodes {}
foreach pin $gate_pins {
    set xs {}
    foreach out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        foreach load [net_loads [get_nets -of_objects $out]] {
            lappend xs [lindex [pin_xy $load] 0]
        }
    }
    set low [slice_of [tcl::mathfunc::min {*}$xs]]
    set high [slice_of [tcl::mathfunc::max {*}$xs]]
    foreach count {1 2 4 8} {
        set first [expr {$low / $count * $count}]
        if {$high < $first + $count} break
    }
    dict lappend ::gate_nodes [list $first $count] $pin
}

# A clock gate takes its clock from a tap of its own at the node of the H-tree
# whose slices hold all its registers. The tree builder's tree below the gate
# stands in for the H-tree's levels below that node. It covers the span with
# fewer stages, so such gates come in early and get delay cells after the
# tree.

# The pins below the node of slices first to first + count - 1.
proc node_pins {first count} {
    set pins {}
    for {set slice $first} {$slice < $first + $count} {incr slice} {
        if {[dict exists $::register_slices $slice]} {
            lappend pins {*}[dict get $::register_slices $slice]
        }
    }
    dict for {node gates} $::gate_nodes {
        lassign $node start size
        if {$start >= $first && $start + $size <= $first + $count} {
            lappend pins {*}$gates
        }
    }
    return $pins
}

proc centroid {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [pin_xy $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# A tap of its own beside the pins; the tree builder takes the tap's net, which
# keeps the default rule.
proc clock_tap {net pins name} {
    lassign [centroid $pins] x y
    set tap [clock_stage $net $pins $::trunk_cell $x $y $name]
    [[ord::get_db_block] findNet $tap] setNonDefaultRule NULL
    lappend ::tap_nets $tap
}

proc node_gates {net first count} {
    if {[dict exists $::gate_nodes [list $first $count]]} {
        clock_tap $net [dict get $::gate_nodes [list $first $count]] clk_gates_${first}_$count
    }
}

set ::tap_nets {}
node_gates $root_net 0 8
foreach half {0 1} {
    set pins [node_pins [expr {4 * $half}] 4]
    if {![llength $pins]} continue
    set half_x [expr {(4 * $half + 2) * $::slice_width}]
    set half_net [clock_run $root_net $pins $die_centre_x $spine_y $half_x $spine_y clk_reg_$half]
    node_gates $half_net [expr {4 * $half}] 4
    foreach quarter {0 1} {
        set first [expr {4 * $half + 2 * $quarter}]
        set pins [node_pins $first 2]
        if {![llength $pins]} continue
        set quarter_x [expr {($first + 1) * $::slice_width}]
        set quarter_net [clock_run $half_net $pins $half_x $spine_y $quarter_x $spine_y clk_reg_${half}_$quarter]
        node_gates $quarter_net $first 2
        foreach slice [list $first [expr {$first + 1}]] {
            set pins [node_pins $slice 1]
            if {![llength $pins]} continue
            set slice_x [expr {($slice + 0.5) * $::slice_width}]
            set slice_net [clock_stage $quarter_net $pins $::trunk_cell $slice_x $spine_y clk_slice_$slice]
            node_gates $slice_net $slice 1
            if {[dict exists $::register_slices $slice]} {
                clock_tap $slice_net [dict get $::register_slices $slice] clk_tap_${slice}_registers
            }
        }
    }
}
set tap_nets $::tap_nets

# HCLK
# In shift clk and hclk come from one source and their registers are timed
# together, so hclk's registers must sit at clk's register latency. hclk's tree
# repeats clk's path to the register tap of the westmost slice, next to the AHB
# block: the same cells at the same spacing, folded back along the spine.
set reference [lindex [lsort [lmap net $tap_nets { if {![string match clk_tap_*_registers* $net]} continue; set net }]] 0]
set path {}
set net [$block findNet $reference]
while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set path [linsert $path 0 $inst]
    set net [[lindex [lmap term [$inst getITerms] { if {![$term isInputSignal]} continue; set term }] 0] getNet]
}
set spans {}
set previous [pin_xy [get_ports clk]]
foreach inst $path {
    lassign [$inst getLocation] x y
    set here [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    lappend spans [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set previous $here
}

set hclk_loads [net_loads hclk]
set sum_x 0.0
foreach pin $hclk_loads {
    set sum_x [expr {$sum_x + [lindex [pin_xy $pin] 0]}]
}
set registers_x [expr {$sum_x / [llength $hclk_loads]}]
lassign [pin_xy [get_ports hclk]] hclk_x hclk_y
# Out along the port's row and back two rows lower, turning at the buffer that
# brings the end closest to the registers.
set total [tcl::mathop::+ {*}$spans]
set along 0.0
set best 1e9
set turn 0
for {set i 0} {$i < [llength $spans]} {incr i} {
    set along [expr {$along + [lindex $spans $i]}]
    set end [expr {$hclk_x + 2 * $along - $total + 2.0}]
    if {abs($end - $registers_x) < $best} {
        set best [expr {abs($end - $registers_x)}]
        set turn $i
    }
}
set net hclk
set along 0.0
set turn_along [tcl::mathop::+ {*}[lrange $spans 0 $turn]]
set hclk_names {}
set dummies 0
foreach inst $path span $spans next [lrange $path 1 end] {
    set along [expr {$along + $span}]
    if {$along <= $turn_along} {
        set x [expr {$hclk_x + $along}]
        set y $hclk_y
    } else {
        set x [expr {$hclk_x + $turn_along - ($along - $turn_along - 2.0)}]
        set y [expr {$hclk_y - 2.0}]
    }
    set net [clock_stage $net [net_loads $net] [[$inst getMaster] getName] $x $y hclk_[llength $hclk_names]]
    lappend hclk_names [list $net $x $y $inst $next]
}
# Each branch that leaves clk's path is stood in for by an input of the same
# cell at the same distance from the replica, so that every stage sees the
# same load.
foreach stage $hclk_names {
    lassign $stage stage_net x y inst next
    if {$next eq ""} continue
    lassign [$inst getLocation] from_x from_y
    foreach term [[[$inst findITerm Y] getNet] getITerms] {
        if {![$term isInputSignal] || [$term getInst] eq $next} continue
        set side [$term getInst]
        lassign [$side getLocation] side_x side_y
        set reach [expr {(abs($side_x - $from_x) + abs($side_y - $from_y)) / double($dbu)}]
        set dummy_x [expr {$x + $reach <= $die_width - 2.0 ? $x + $reach : $x - $reach}]
        set dummy [odb::dbInst_create $block [$side getMaster] hclk_load_$dummies]
        $dummy setLocation [expr {round($dummy_x * $dbu)}] [expr {round(($y + 1.0) * $dbu)}]
        $dummy setPlacementStatus PLACED
        [lindex [lmap input [$dummy getITerms] { if {![$input isInputSignal]} continue; set input }] 0] connect [$block findNet $stage_net]
        $dummy setDoNotTouch 1
        incr dummies
    }
}
[$block findNet $net] setNonDefaultRule NULL
lappend tap_nets $net
set ::clock_reference_tap $reference
set ::clock_hclk_tap $net
puts [format "clock structure: hclk repeats %d cells, %d side loads and %.0f um of clk's path to %s" \
    [llength $path] $dummies $total $reference]

# The structure's cells are legalized now and held in place, so that the tree
# builder does not clone a tap whose loads lie far apart.
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [$inst getSourceType] eq "NETLIST"} {
        $inst setPlacementStatus FIRM
    }
}

# GATED NETS
set gated_nets {}
foreach pin $gate_pins {
    foreach out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        set name [[[sta::sta_to_db_pin $out] getNet] getName]
        if {[lsearch -exact $::direct_nets $name] < 0} {
            lappend gated_nets $name
        }
    }
}

# LEAVES
# The flow's own clock_tree_synthesis call reads CTS_ARGS after this hook, so
# the list of nets for the tree builder is handed over there. Without it the
# tree builder would buffer the trunk again.
# Its own clustering and spacing left 128 um of wire between two buffers of a
# gated tree, so clusters are held to 16 registers within 30 um and buffers
# to 50 um apart.
set ::env(CTS_ARGS) [list -clk_nets [join [concat $tap_nets $gated_nets tck]] -sink_clustering_enable \
    -sink_clustering_size 16 -sink_clustering_max_diameter 30 -distance_between_buffers 50]
puts "clock structure: [llength $tap_nets] taps and [llength $gated_nets] gated nets for the tree builder"
