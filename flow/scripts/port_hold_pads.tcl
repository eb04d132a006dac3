# PORT HOLD PADS
# The resizer's hold repair leaves the hold misses of paths that start at an
# input port (RSZ-0064): at the top's global route every miss that it left
# began at a port, the worst res0_ready to u_collector.u_port0.taken, 43.7 ps
# short at SS with 83.1 ps of setup at the AND3 input on the port's branch
# (top route record, port hold). pad_port_hold puts delay cells on such a
# path, one at a time, at the input pin nearest the endpoint whose setup slack
# can pay for them, until the endpoint meets the margin.
#
# The cells are placed at the pin's cell and not yet legalized: the caller
# legalizes them and routes their nets.

# Delay cells and their delay at the slow corner with the wire to a nearby
# pin, as the global-route trial read them (about 30 and 55 ps); the fast
# corner gives about half.
set ::port_hold_cells {HB1xp67_ASAP7_75t_R 35.0 HB2xp67_ASAP7_75t_R 60.0}

proc port_hold_is_port {pin} {
    return [expr {[get_ports -quiet [get_full_name $pin]] ne ""}]
}

# The worst hold path to an endpoint pin, over every corner
proc port_hold_path {endpoint} {
    return [lindex [find_timing_paths -path_delay min -to $endpoint -group_path_count 1 -endpoint_path_count 1] 0]
}

# The cell input pins of a path, the endpoint included, nearest the endpoint
# first. Pins on a port's own net are left out: a net that loses a pin loses
# its extracted parasitics until the next extraction, and a port's net is the
# long one from the die's edge.
proc port_hold_inputs {path} {
    set inputs {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[port_hold_is_port $pin] || [get_property $pin direction] ne "input"} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
            set inputs [linsert $inputs 0 $pin]
        }
    }
    return $inputs
}

# A delay cell of master CELL before the input pin PIN, at the pin's cell.
# The resizer's insert_buffer asks the detailed placer for a legal site, and
# crashes where that placer has not yet run in the session (Opendp
# pointOffMacro), so the cell and its net are made in the database, whose
# callbacks keep the timing graph up to date.
proc port_hold_insert {pin cell name net_name} {
    set block [ord::get_db_block]
    set iterm [sta::sta_to_db_pin $pin]
    set load [$iterm getInst]
    set net [$iterm getNet]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "port hold: no master $cell"
    }
    set inst [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block $net_name]
    $new_net setSigType SIGNAL
    $iterm disconnect
    $iterm connect $new_net
    set input ""
    set output ""
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} { set input $term } elseif {[$mterm getIoType] eq "OUTPUT"} { set output $term }
    }
    if {$input eq "" || $output eq ""} {
        error "port hold: $cell has no signal input and output"
    }
    $input connect $net
    $output connect $new_net
    lassign [$load getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Returns the number of delay cells inserted. Slacks are in the SDC's unit,
# ps at this kit.
proc pad_port_hold {hold_margin setup_margin {limit 200}} {
    global port_hold_count
    if {![info exists port_hold_count]} {
        set port_hold_count 0
    }
    set inserted 0
    set left {}
    set paths [find_timing_paths -path_delay min -group_path_count $limit -endpoint_path_count 1 -slack_max $hold_margin]
    set endpoints [lmap path $paths {
        if {![port_hold_is_port [get_property $path startpoint]]} continue
        get_full_name [get_property $path endpoint]
    }]
    foreach endpoint $endpoints {
        for {set round 0} {$round < 8} {incr round} {
            set path [port_hold_path [get_pins $endpoint]]
            if {$path eq ""} {
                lappend left "$endpoint (no hold path found)"
                break
            }
            set hold [get_property $path slack]
            if {$hold >= $hold_margin} {
                break
            }
            set need [expr {$hold_margin - $hold}]
            # The small cell for a small need, and the pin nearest the
            # endpoint that keeps the setup margin after it.
            lassign [expr {$need < 15.0 ? [lrange $::port_hold_cells 0 1] : [lrange $::port_hold_cells 2 3]}] cell delay
            set chosen ""
            foreach pin [port_hold_inputs $path] {
                if {[get_property $pin slack_max] >= $delay + $setup_margin} {
                    set chosen $pin
                    break
                }
            }
            if {$chosen eq ""} {
                lappend left [format "%s (%.1f ps, no pin with %.1f ps of setup)" $endpoint $hold [expr {$delay + $setup_margin}]]
                break
            }
            incr port_hold_count
            port_hold_insert $chosen $cell port_hold_$port_hold_count port_hold_net_$port_hold_count
            incr inserted
            puts [format "port hold: %s at %.1f ps, %s before %s (setup %.1f ps)" \
                $endpoint $hold $cell [get_full_name $chosen] [get_property $chosen slack_max]]
        }
        if {$round == 8} {
            lappend left "$endpoint (eight cells)"
        }
    }
    foreach line $left {
        puts "port hold: left $line"
    }
    puts "port hold: $inserted delay cells on [llength $endpoints] port endpoints, [llength $left] left"
    return $inserted
}
