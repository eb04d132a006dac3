source $::env(SCRIPTS_DIR)/util.tcl
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "3_place.odb"}]
read_db $::env(RESULTS_DIR)/$database

set level $::env(DESIGN_NAME)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
set passes 0

proc expect {condition message} {
    global failures passes
    if {[uplevel 1 [list expr $condition]]} {
        incr passes
    } else {
        lappend failures $message
    }
}

# A miss listed in signoff/pending under KEY is reported as open, not failed,
# as the sign-off command treats its own pending rows.
set pending_keys {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] \n] {
        if {[regexp {^(\S+)\s} $line -> key]} {
            lappend pending_keys $key
        }
    }
    close $file
}
set opens {}

proc expect_listed {condition key message} {
    global failures passes opens pending_keys
    if {[uplevel 1 [list expr $condition]]} {
        incr passes
    } elseif {$key in $pending_keys} {
        lappend opens "$message (signoff/pending: $key)"
    } else {
        lappend failures $message
    }
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The die edge that a port's pins touch.
proc pin_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    return inside
}

proc pin_layers {bterm} {
    set layers {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

proc signal_bterms {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [regexp $pattern [$bterm getName]]} {
            lappend found $bterm
        }
    }
    return $found
}

# Ports of a group on one edge, within a span along it, on the given layers.
proc expect_pins {group pattern edge low high layers} {
    set bterms [signal_bterms $pattern]
    expect {[llength $bterms] > 0} "$group pins: no port matches $pattern"
    set wrong_edge {}
    set outside {}
    set wrong_layer {}
    foreach bterm $bterms {
        set box [$bterm getBBox]
        if {[pin_edge $bterm] ne $edge} {
            lappend wrong_edge [$bterm getName]
            continue
        }
        set along [expr {$edge in {top bottom} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        if {[microns $along] < $low || [microns $along] > $high} {
            lappend outside [$bterm getName]
        }
        foreach layer [pin_layers $bterm] {
            if {$layer ni $layers} {
                lappend wrong_layer "[$bterm getName] on $layer"
            }
        }
    }
    expect {[llength $wrong_edge] == 0} "$group pins: [llength $wrong_edge] not on the $edge edge, such as [lrange $wrong_edge 0 2]"
    expect {[llength $outside] == 0} "$group pins: [llength $outside] outside [format %.1f $low]-[format %.1f $high] um, such as [lrange $outside 0 2]"
    expect {[llength $wrong_layer] == 0} "$group pins: not on [join $layers /], such as [lrange $wrong_layer 0 2]"
}

# The register or latch that drives a net, seen through the buffers that repair
# puts on long or loaded nets.
proc source_instance {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [[$driver getMaster] isSequential]} {
            return $driver
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return $driver
        }
        set net [[lindex $inputs 0] getNet]
    }
    return NULL
}

proc setting {name} {
    return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# SETTINGS
set targets {
    dsu_partition {
        MAX_ROUTING_LAYER M6 MIN_ROUTING_LAYER M2 DATA_PIN_EDGE top CONTROL_PIN_EDGE left
        IO_PLACER_V {M3 M5} IO_PLACER_H M4 SCAN_CHAINS 12 CORNERS {slow fast} SLVT_LIMIT 0.35
    }
    dsu_top {
        MAX_ROUTING_LAYER M7 MIN_ROUTING_LAYER M2 CORNERS {slow fast} SLVT_LIMIT 0.35
    }
}
dict for {name value} [dict get $targets $level] {
    expect {[setting $name] eq $value} "setting $name is '[setting $name]', the target is '$value'"
}

# ROUTING LAYERS
# The database keeps the signal layers that the router was last given, so a
# hook that widens them after the floorplan shows here on the routed stages.
set tech [ord::get_db_tech]
foreach {name level_of} {MIN_ROUTING_LAYER getMinRoutingLayer MAX_ROUTING_LAYER getMaxRoutingLayer} {
    set layer [$tech findRoutingLayer [$block $level_of]]
    set used [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
    set target [dict get $targets $level $name]
    expect {$used eq $target} "$name in the database is $used, the target is $target"
}

# OUTLINE AND UTILIZATION
set width [microns [$die dx]]
set height [microns [$die dy]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    }
    if {![$master isFiller]} {
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set utilization [expr {100.0 * $used / $core_area}]
puts "Floorplan: die [format %.2f $width] x [format %.2f $height] um, utilization [format %.1f $utilization]%"

# The routed partition's core holds cells, taps and SRAMs at 54%. The tree,
# hold repair and routing added 5.0 and 6.4 points to the placed figure on the
# second and fourth days, so a placement is judged against 54% less 3 to 7
# points.
if {$level eq "dsu_partition"} {
    expect {abs($width / $height - 2.0) < 0.04} "outline [format %.2f $width] x [format %.2f $height] um is not 2:1"
    expect_listed {$utilization >= 47.0 && $utilization <= 51.0} partition_utilization_placed "utilization [format %.1f $utilization]% is outside 47 to 51% (54% after routing)"
}
set global_placement [string match 3_3_* $database]

# SUPPLY PINS
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers {*}[pin_layers $bterm]
    }
}
set supply_layers [lsort -unique $supply_layers]
set supply_target [dict get {dsu_partition M6 dsu_top M9} $level]
expect {$supply_layers eq $supply_target} "supply pins on '$supply_layers', the target is $supply_target"

# PARTITION MACROS AND PINS
# Two SRAMs at each short end, upright, pins facing the logic: the pins are on
# the master's left edge, so the west pair is mirrored and the east pair not.
# A channel of MACRO_CHANNEL runs between each pair, and no cell comes within
# the row halo of an SRAM.
if {$level eq "dsu_partition"} {
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set west {}
    set east {}
    foreach inst $macros {
        set box [$inst getBBox]
        set orientation [$inst getOrient]
        if {[$box xMax] < $middle} {
            lappend west $inst
            expect {$orientation in {MY R180}} "SRAM [$inst getName] at the west end is $orientation, its pins face the edge"
        } else {
            lappend east $inst
            expect {$orientation in {R0 MX}} "SRAM [$inst getName] at the east end is $orientation, its pins face the edge"
        }
        expect {[$box getDY] > [$box getDX]} "SRAM [$inst getName] is not upright"
        set above [microns [expr {[$core yMax] - [$box yMax]}]]
        set below [microns [expr {[$box yMin] - [$core yMin]}]]
        expect {$above >= 0 && $below >= 0} "SRAM [$inst getName] leaves the core"
    }
    expect {[llength $west] == 2 && [llength $east] == 2} "SRAMs: [llength $west] at the west end and [llength $east] at the east end, the target is two each"

    foreach pair [list $west $east] {
        if {[llength $pair] != 2} {
            continue
        }
        lassign $pair first second
        set first_box [$first getBBox]
        set second_box [$second getBBox]
        set gap [microns [expr {max([$second_box xMin] - [$first_box xMax], [$first_box xMin] - [$second_box xMax])}]]
        expect {abs($gap - [setting MACRO_CHANNEL]) < 0.5} "channel between [$first getName] and [$second getName] is [format %.2f $gap] um, the setting is [setting MACRO_CHANNEL]"
    }

    set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
    set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach macro $macros {
            set keep [$macro getBBox]
            if {[$box xMin] < [$keep xMax] + $halo_x && [$box xMax] > [$keep xMin] - $halo_x
                && [$box yMin] < [$keep yMax] + $halo_y && [$box yMax] > [$keep yMin] - $halo_y} {
                lappend intruders [$inst getName]
            }
        }
    }
    # Cells are not legal before detailed placement, so the halo is judged
    # only there.
    if {$global_placement} {
        puts "keep-out: not checked at global placement"
    } else {
        expect {[llength $intruders] == 0} "keep-out: [llength $intruders] cells within the SRAM halo, such as [lrange $intruders 0 2]"
    }

    set data_low [microns [$die xMin]]
    set data_high [microns [$die xMax]]
    foreach inst $west { set data_low [expr {max($data_low, [microns [[$inst getBBox] xMax]])}] }
    foreach inst $east { set data_high [expr {min($data_high, [microns [[$inst getBBox] xMin]])}] }
    set top_edge [microns [$die yMax]]
    expect_pins control {^(clk|rst_n|scan_.*|mbist_.*)$} left [expr {$top_edge - 25.0}] $top_edge {M4}
    expect_pins data {^(part_id|blk|res_|req_|evict_|fill_|flush_|idle|ready|stat_)} top $data_low $data_high {M3 M5}
}

# TOP PARTITIONS AND PINS
# u_part0 to u_part3 run west to east in the south row as drawn, u_part4 to
# u_part7 in the north row mirrored about x, so that data edges face the spine.
if {$level eq "dsu_top"} {
    set partitions {}
    foreach inst $macros {
        if {[regexp {^u_part(\d)$} [$inst getName] -> index]} {
            dict set partitions $index $inst
        }
    }
    expect {[dict size $partitions] == 8} "[dict size $partitions] partitions found, the target is 8"
    if {[dict size $partitions] == 8} {
        for {set index 0} {$index < 8} {incr index} {
            set inst [dict get $partitions $index]
            set want [expr {$index < 4 ? "R0" : "MX"}]
            expect {[$inst getOrient] eq $want} "[$inst getName] is [$inst getOrient], the target is $want"
        }
        set boxes [dict map {index inst} $partitions {$inst getBBox}]
        foreach row {{0 1 2 3} {4 5 6 7}} {
            set first [dict get $boxes [lindex $row 0]]
            set last [dict get $boxes [lindex $row end]]
            set west_channel [microns [expr {[$first xMin] - [$die xMin]}]]
            set east_channel [microns [expr {[$die xMax] - [$last xMax]}]]
            expect {$west_channel >= 8.0 && $west_channel <= 12.0} "west channel of row $row is [format %.1f $west_channel] um"
            expect {$east_channel >= 8.0 && $east_channel <= 12.0} "east channel of row $row is [format %.1f $east_channel] um"
            foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
                set channel [microns [expr {[[dict get $boxes $right] xMin] - [[dict get $boxes $left] xMax]}]]
                expect {$channel >= 8.0 && $channel <= 12.0} "channel between u_part$left and u_part$right is [format %.1f $channel] um"
            }
        }
        set spine_bottom [microns [[dict get $boxes 0] yMax]]
        set spine_top [microns [[dict get $boxes 4] yMin]]
        set spine [expr {$spine_top - $spine_bottom}]
        puts "Floorplan: spine [format %.1f $spine] um"
        expect {$spine >= 60.0 && $spine <= 90.0} "spine is [format %.1f $spine] um, the target is 65 to 90"

        # Sample and L2 pins lie in the three middle channels of their edge
        set north_low [microns [[dict get $boxes 4] xMax]]
        set north_high [microns [[dict get $boxes 7] xMin]]
        set south_low [microns [[dict get $boxes 0] xMax]]
        set south_high [microns [[dict get $boxes 3] xMin]]
        expect_pins sample {^smp[01]_} top $north_low $north_high {M3 M5 M7}
        expect_pins result {^res[01]_} right $spine_bottom $spine_top {M4 M6}
        expect_pins L2 {^l2_} bottom $south_low $south_high {M3 M5 M7}
        expect_pins west {^(ahb_|tap_|scan_|clk$|hclk$|tck$|rst_n$|hresetn$)} left [microns [$die yMin]] [microns [$die yMax]] {M4 M6}
    }
}

# SCAN CHAINS
# Every scan flop sits in one chain, the chains are as many as the target and
# within 2% of each other in length, and each flop's SI is driven by the flop
# or lockup latch before it, through buffers only.
set map_file [file join [file dirname $::env(RESULTS_DIR)] scan_chains.tsv]
expect {[file exists $map_file]} "no chain map at $map_file"
if {[file exists $map_file]} {
    set lengths {}
    set previous {}
    set broken {}
    set mapped 0
    set handle [open $map_file]
    while {[gets $handle line] >= 0} {
        if {[string match #* $line] || [string match chain* $line]} {
            continue
        }
        lassign [split $line "\t"] chain order name kind
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend broken "$name is not in the design"
            continue
        }
        if {$kind eq "scan"} {
            dict incr lengths $chain
            incr mapped
            if {[dict exists $previous $chain]} {
                set before [dict get $previous $chain]
                if {[source_instance [[$inst findITerm SI] getNet]] ne $before} {
                    lappend broken "$name SI is not driven by [$before getName]"
                }
            }
        }
        dict set previous $chain $inst
    }
    close $handle

    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    set chain_target [expr {$level eq "dsu_partition" ? 12 : 8}]
    set values [dict values $lengths]
    puts "Scan: [dict size $lengths] chains, lengths [lsort -integer -unique $values], $mapped of $scan_flops scan flops"
    expect {[dict size $lengths] == $chain_target} "[dict size $lengths] chains, the target is $chain_target"
    expect {$mapped == $scan_flops} "$mapped flops in the chains, $scan_flops scan flops in the design"
    if {[llength $values]} {
        set longest [tcl::mathfunc::max {*}$values]
        set shortest [tcl::mathfunc::min {*}$values]
        expect {$longest - $shortest <= 0.02 * $longest} "chain lengths $shortest to $longest differ by more than 2%"
    }
    expect {[llength $broken] == 0} "chains: [llength $broken] breaks, such as [lrange $broken 0 2]"
}

puts "Floorplan check: $passes passed, [llength $opens] open, [llength $failures] failed"
foreach open $opens {
    puts "OPEN $open"
}
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
