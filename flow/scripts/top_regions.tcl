# UNIT PLACEMENT
# The outer partitions' buses pass a spine stage at the middle of each half,
# on the centre side of those partitions' data pins, so that no one-cycle path
# crosses more than about 250 um of spine. The collector's arbiter, candidate
# and wait registers drive the east-edge skid buffers, so they go to the east
# end of the centre units, and the distributor and the rest of the collector
# stand at the centre. The global placer spread the stages' flops along
# their wires, from 57 to 457 um for the west stage, and with the units as
# placement regions it diverged (GPL-0304), since it counts the partitions
# against each region's room. So the units' cells are moved into their boxes
# after global placement, keeping their order in x and in y, and detailed
# placement legalizes them there. Each unit takes with it the unnamed logic
# and repair cells that feed only its cells: with the named cells alone, that
# logic stayed where global placement had spread it, and the tree-stage
# trial's distributor paths crossed it and back (placed, ideal clock: -170.0
# ps, TNS -164.3 ns; with the logic moved as well, -147.3 ps and -69.9 ns on
# the eighth day's run, whose ports select their next state by ready last).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_bottom [expr {round(($::env(EDGE_MARGIN) + $::env(PARTITION_HEIGHT)) * $dbu)}]
set spine_top [expr {round(($::env(EDGE_MARGIN) + $::env(PARTITION_HEIGHT) + $::env(SPINE_HEIGHT)) * $dbu)}]
set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

# The x range of a partition's data pins on its spine edge
proc data_pin_range {name} {
    set inst [[ord::get_db_block] findInst $name]
    set low {}
    set high {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" || [regexp {^(clk|rst_n|scan_|mbist_|VDD|VSS)} $pin]} {
            continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$low eq "" || $x < $low} { set low $x }
        if {$high eq "" || $x > $high} { set high $x }
    }
    if {$low eq ""} {
        error "top_regions: $name has no connected data pins"
    }
    return [list $low $high]
}

# A cell's height for the unit's ranking: its own, or the one that the sample
# slices give it
proc unit_y {inst} {
    if {[info exists ::slice_y([$inst getName])]} {
        return $::slice_y([$inst getName])
    }
    return [lindex [$inst getLocation] 1]
}

# The unit's cells: those whose names match (less those that match an except
# pattern), the cells that read the given input ports, and the unnamed cells
# that drive only the unit or read only it (synthesis names the logic between
# a unit's registers after no module). Registers that match a sources pattern,
# and the buffers and inverters that they drive, count as the unit's own where
# the unit's logic reads them.
proc place_unit {name x_low x_high y_low y_high patterns {ports {}} {glue 1} {except {}} {sources {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set members {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed]} {
            continue
        }
        set excepted 0
        foreach pattern $except {
            if {[string match $pattern [$inst getName]]} {
                set excepted 1
                break
            }
        }
        if {$excepted} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend members $inst
                break
            }
        }
    }
    if {$glue} {
        set members [concat $members [unit_glue $members $ports $sources]]
    }
    set count [llength $members]
    if {!$count} {
        error "top_regions: no cells match $patterns"
    }

    # Rank in x and cut the ranks into columns of about 10 um, then rank each
    # column in y and spread it over the box's height. Ranked in x and in y
    # alone, the box kept global placement's pull of the sample slices toward
    # the north pins and of the rest toward the south: the centre box's cells
    # lay on a diagonal band, up to 86% of a 10 x 10 um bin, with its other
    # corners almost empty.
    set by_x [lsort -integer -index 1 [lmap inst $members {list $inst [lindex [$inst getLocation] 0]}]]
    set margin [expr {2 * $dbu}]
    set width [expr {$x_high - $x_low - 2 * $margin}]
    set height [expr {$y_high - $y_low - 2 * $margin}]
    set columns [expr {max(1, round($width / (10.0 * $dbu)))}]
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * $count / $columns}]
        set last [expr {($column + 1) * $count / $columns - 1}]
        set column_cells [lrange $by_x $first $last]
        set size [llength $column_cells]
        set index 0
        foreach entry $column_cells {
            set x([lindex $entry 0]) [expr {$x_low + $margin + round(($first + $index + 0.5) * $width / $count)}]
            incr index
        }
        set index 0
        foreach entry [lsort -integer -index 1 [lmap entry $column_cells {list [lindex $entry 0] [unit_y [lindex $entry 0]]}]] {
            set y([lindex $entry 0]) [expr {$y_low + $margin + round(($index + 0.5) * $height / $size)}]
            incr index
        }
    }
    set moved 0
    foreach inst $members {
        lassign [$inst getLocation] old_x old_y
        if {$old_x < $x_low || $old_x > $x_high || $old_y < $y_low || $old_y > $y_high} {
            incr moved
        }
        $inst setLocation $x($inst) $y($inst)
        $inst setPlacementStatus PLACED
    }
    puts [format "Unit %s: %d cells placed in x %.1f to %.1f um (%d were outside)" $name $count \
        [expr {$x_low / double($dbu)}] [expr {$x_high / double($dbu)}] $moved]
}

# Adds cells to the caller's member array and glue list; returns how many.
proc absorb {cells member_name glue_name} {
    upvar 1 $member_name member $glue_name glue
    foreach inst $cells {
        set member([$inst getName]) 1
        lappend glue $inst
    }
    return [llength $cells]
}

proc unit_glue {members ports {sources {}}} {
    set block [ord::get_db_block]
    foreach inst $members {
        set member([$inst getName]) 1
    }

    # Cells on the unit's port nets, through buffers
    set glue {}
    set nets {}
    foreach bterm [$block getBTerms] {
        foreach pattern $ports {
            if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
                lappend nets [$bterm getNet]
                set unit_net([[$bterm getNet] getName]) 1
                break
            }
        }
    }
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$inst isFixed] || [info exists member([$inst getName])]} {
                    continue
                }
                set member([$inst getName]) 1
                lappend glue $inst
                if {[regexp {^(BUFx|HB)} [[$inst getMaster] getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }

    # Unnamed and repair cells whose outputs feed only the unit, six levels back
    for {set level 0} {$level < 6} {incr level} {
        set new {}
        foreach inst [$block getInsts] {
            set inst_name [$inst getName]
            if {[$inst isFixed] || [info exists member($inst_name)] || ![regexp {^(_\d+_|place\d+|wire\d+|input\d+|output\d+|rebuffer\d+|split\d+|load_slew\d+)$} $inst_name]} {
                continue
            }
            set loads 0
            set inside 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set net [$iterm getNet]
                foreach bterm [$net getBTerms] {
                    incr loads
                    if {![info exists unit_net([$net getName])]} {
                        set inside 0
                    }
                }
                foreach load [$net getITerms] {
                    if {$load eq $iterm} {
                        continue
                    }
                    incr loads
                    if {![info exists member([[$load getInst] getName])]} {
                        set inside 0
                    }
                }
            }
            if {$inside && $loads} {
                lappend new $inst
            }
        }
        if {![absorb $new member glue]} {
            break
        }
    }
    # Unnamed and repair cells whose inputs all come from the unit, at any
    # depth: the registers' output inverters that drive the buses, and
    # the selection logic that reads the unit's registers. Left where global
    # placement put them, a stage's bus crossed from the stage to its inverter,
    # up to 110 um away, and back to the partition pins (1,250 of the 4,820
    # nets across the spine east of the west stage), and the collector's 40
    # buffer entries sent their 2,240 outputs across the centre box's edge to
    # the candidates' selection (eighth day's placement). Stopped at eight
    # levels, the slot lookup's first multiplexer levels stayed 230 um west of
    # the distributor behind a tree of placement buffers (eleventh day's
    # placement trial).
    # The source units' registers, and the buffers and inverters that they
    # drive, count as the unit's own inputs here.
    array set source_cell {}
    foreach inst [$block getInsts] {
        foreach pattern $sources {
            if {[string match $pattern [$inst getName]]} {
                set source_cell([$inst getName]) 1
                break
            }
        }
    }
    if {[llength $sources]} {
        for {set level 0} {$level < 4} {incr level} {
            set added 0
            foreach inst [$block getInsts] {
                set inst_name [$inst getName]
                if {[info exists source_cell($inst_name)] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    continue
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        set driver [[$iterm getNet] getFirstOutput]
                        if {$driver ne "NULL" && [info exists source_cell([[$driver getInst] getName])]} {
                            set source_cell($inst_name) 1
                            incr added
                        }
                    }
                }
            }
            if {!$added} {
                break
            }
        }
    }
    set forward_count 0
    while 1 {
        set new {}
        foreach inst [$block getInsts] {
            set inst_name [$inst getName]
            if {[$inst isFixed] || [info exists member($inst_name)] || ![regexp {^(_\d+_|place\d+|wire\d+|rebuffer\d+|split\d+|load_slew\d+)$} $inst_name]} {
                continue
            }
            set inputs 0
            set inside 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set driver [[$iterm getNet] getFirstOutput]
                if {$driver eq "NULL"} {
                    continue
                }
                set driver_name [[$driver getInst] getName]
                if {[info exists member($driver_name)]} {
                    incr inputs
                    continue
                }
                if {![info exists source_cell($driver_name)]} {
                    set inside 0
                    break
                }
            }
            if {$inside && $inputs} {
                lappend new $inst
            }
        }
        set added [absorb $new member glue]
        if {!$added} {
            break
        }
        incr forward_count $added
    }
    puts "top_regions: [llength $glue] cells on the unit's pins, feeding only the unit or reading only it join it ($forward_count reading it)"
    return $glue
}

# Spine stages
set west_pins [data_pin_range u_part0]
set west_inner [[[$block findInst u_part1] getBBox] xMin]
place_unit stage_west [lindex $west_pins 1] [expr {$west_inner + 10 * $dbu}] \
    $spine_bottom $spine_top {u_stage_west.*}
set east_pins [data_pin_range u_part3]
set east_inner [[[$block findInst u_part2] getBBox] xMax]
place_unit stage_east [expr {$east_inner - 10 * $dbu}] [lindex $east_pins 0] \
    $spine_bottom $spine_top {u_stage_east.*}

# Sample slices
# Each sample bit enters at the north edge through a channel and feeds two
# entry flops, a multiplexer and a stream flop in the centre box. Global
# placement puts these cells under the north edge, so about 600 bus wires turn
# east and west along the spine's north 20 um into the box, and the first
# detailed-route iterations left half their violations in that strip. Each
# 32-bit group of an input's slices gets its own band of the spine's height for
# the ranking below, so that the buses spread over the spine before they turn.
array unset ::slice_y
array unset slice_flops
foreach inst [$block getInsts] {
    if {[regexp {^u_distributor\.gen_entry\\?\[(\d)\\?\]\.u_block\.g_group\\?\[(\d+)\\?\]\.value} [$inst getName] -> entry group]} {
        lappend slice_flops([expr {$entry / 2}],$group) $inst
    } elseif {[regexp {^u_distributor\.u_stream(\d)\.g_group\\?\[(\d+)\\?\]\.value} [$inst getName] -> input group]} {
        lappend slice_flops($input,$group) $inst
        lappend slice_streams($input,$group) $inst
    }
}
set slice_bands 28
set band_height [expr {($spine_top - $spine_bottom) / double($slice_bands)}]
set slice_count 0
for {set input 0} {$input < 2} {incr input} {
    for {set group 0} {$group < 14} {incr group} {
        set band [expr {($group * 2 + $input) * 11 % $slice_bands}]
        set cells $slice_flops($input,$group)
        set streams $slice_streams($input,$group)

        # The stream flops' multiplexers, and the buffers from the pins
        foreach flop $streams {
            set net [[$flop findITerm D] getNet]
            for {set level 0} {$level < 3 && $net ne "NULL"} {incr level} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
                    break
                }
                lappend cells [$driver getInst]
                set next "NULL"
                foreach iterm [[$driver getInst] getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] == 2} {
                        set next [$iterm getNet]
                    }
                }
                set net $next
            }
        }
        for {set bit [expr {$group * 32}]} {$bit < min(442, $group * 32 + 32)} {incr bit} {
            set bterm [$block findBTerm "smp${input}_data\[$bit\]"]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                continue
            }
            foreach iterm [[$bterm getNet] getITerms] {
                if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                    lappend cells [$iterm getInst]
                }
            }
        }

        set index 0
        foreach inst $cells {
            set ::slice_y([$inst getName]) [expr {round($spine_bottom + ($band + ($index + 0.5) / [llength $cells]) * $band_height)}]
            incr index
        }
        incr slice_count [llength $cells]
    }
}
puts "top_regions: $slice_count sample slice cells spread over $slice_bands bands"

# Centre units
# The distributor's spine registers and the collector's buffers belong at the
# spine centre. Left to the placer, the distributor spread from 117 to 650 um,
# each 32-flop clock gate served registers up to 500 um apart, and the gates'
# enables missed setup by up to 585 ps after the tree. The result ports and
# stages are not the centre's: counted in, they took the ports' next-state
# logic to the centre with the logic that reads them, and the ports' paths ran
# from the east end to the centre and back (eighth day's placement, -301.0 ps
# after repair; -657 ps before it). The box spans 260 um: at 140 um its
# 25,900 cells and the buses through it overflowed M2 and M4 (40,754 in a
# three-iteration global route of a trial placement), at 200 um 15,333, at 260
# um 6,001, for 5.9 ns more TNS before repair (placement trial of the ninth day).
place_unit centre [expr {$centre - 130 * $dbu}] [expr {$centre + 130 * $dbu}] \
    $spine_bottom $spine_top {u_distributor.* u_collector.*} {} 1 \
    {u_collector.u_port* u_collector.u_stage*}

# Collector outputs
# Their selection logic stays with the collector's buffers in the centre box
# (the centre box takes the logic that reads its registers): taken with the
# candidates, it would pull the 40 buffer entries' 2,240 outputs across the
# box's edge, where the candidates' own outputs are 114 wires.
place_unit collector_east [expr {$centre + 130 * $dbu}] [expr {$centre + 180 * $dbu}] \
    $spine_bottom $spine_top {u_collector.u_candidate* u_collector.candidate* u_collector.credit* u_collector.returned* u_collector.number*} {} 0

# Result ports
# The output registers, queues and wait registers stand at the east end, beside
# the resN pins, since each resN_ready goes straight into them (specification,
# Floorplan). The cells on the res pins and the unnamed cells that feed only
# the ports go with them: in a tree-stage trial with the named cells alone,
# the ready pin's gate stayed in the centre and its path to the clock gate read
# -392.4 ps. The ports' copy of the reset pipeline's last stage goes with them.
# The logic that reads the ports and the result stages (the count of older
# results of the arriving tile on the other port) goes with the ports too, so
# that only the stage's registered bus crosses to the east end: left between
# the two boxes, it put the ports' own next-state loop across 150 um and back
# (-304 ps before repair, placement trial of the ninth day).
set core_east [[$block getCoreArea] xMax]
place_unit result_ports [expr {$core_east - 40 * $dbu}] $core_east \
    $spine_bottom $spine_top {u_collector.u_port* u_reset.gen_unit_stage*5*.u_stage*} {res*} 1 {} \
    {u_collector.u_stage*}

# Result stages, halfway between the candidates and the ports
set stage_x [expr {($centre + 180 * $dbu + $core_east - 40 * $dbu) / 2}]
place_unit result_stages [expr {$stage_x - 20 * $dbu}] [expr {$stage_x + 20 * $dbu}] \
    $spine_bottom $spine_top {u_collector.u_stage*}
