# PARTITION VIEWS
# Written from the routed partition, with its extracted parasitics and its
# clock tree propagated, so that the Liberty view's clock pin carries the
# partition's insertion delay for the top's tree.
# One corner is loaded in this session, so its view keeps its own clock-to-output.
# The SDC is read without the port drivers, whose delay write_timing_model would
# count into every arc of the clock port.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# ABSTRACT_SOURCE = 4_cts writes trial views from the tree stage, with
# placement-estimated wires, so that the top's floorplan and tree can be tried
# while the partition is routed. Only the routed partition's views are the
# stage's result.
set source 6_final
if {[info exists ::env(ABSTRACT_SOURCE)] && $::env(ABSTRACT_SOURCE) ne ""} {
    set source $::env(ABSTRACT_SOURCE)
}
read_db $::env(RESULTS_DIR)/$source.odb

set ::abstract_view 1
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

# The top supplies the load on the outputs. It is set here, before the SPEF,
# because a load set after the first timing is not seen until the SPEF is
# read again.
set_load 0 [all_outputs]
if {$source eq "6_final"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

set corner [lindex $::env(CORNERS) 0]
set name $::env(DESIGN_NAME)_$corner
set views $::env(RESULTS_DIR)
if {[info exists ::env(ABSTRACT_DIR)] && $::env(ABSTRACT_DIR) ne ""} {
    set views $::env(ABSTRACT_DIR)
}
set scratch $views/$name.tables
file mkdir $scratch

# SLEW INDEXES
# write_timing_model gives every arc at an ideal edge on every port, its
# checks as scalars without the derates, and one clock-to-output arc from the
# late arrival, with the driver's slew rather than the pin's. At the top the
# partition pins see 70 to 350 ps on the clock and up to 1.2 ns on the
# broadcast data at SS, and the views read up to 367 ps more slack than flat
# timing (Partition views against flat timing). So every arc is
# characterized over these slews, and its model keeps only the cell, the pins
# and the clock tree latencies.
set clock_slews {5 50 100 200 350 500}
set data_slews {5 25 50 100 200 400 800 1600}

if {[llength [all_clocks]] != 1} {
    error "views: one clock expected, found [llength [all_clocks]]"
}
set clock [lindex [all_clocks] 0]
set clock_ports [get_ports [lmap source [get_property $clock sources] { get_full_name $source }]]
set period [get_property $clock period]

# {pin {related R type T capacitance C KIND {index values}}} of every
# output with an arc, KIND being cell_rise, rise_transition and so on
proc output_tables {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set found {}
    set pin ""
    set output 0
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("(.*)"\) \{} $line -> pin]} {
            set output 0
        } elseif {[regexp {direction : output;} $line]} {
            set output 1
        } elseif {!$output} {
            continue
        } elseif {[regexp {^\s*capacitance : ([-0-9.e]+);} $line -> capacitance]} {
            dict set found $pin capacitance $capacitance
        } elseif {[regexp {related_pin : "(.*)";} $line -> related]} {
            dict set found $pin related $related
        } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
            if {[dict exists $found $pin type] || $type ne "rising_edge"} {
                error "views: $pin has an arc other than one from the rising clock"
            }
            dict set found $pin type $type
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(\w+\) \{} $line -> kind]} {
            continue
        } elseif {[regexp {index_1\("(.*)"\);} $line -> index]} {
            dict set found $pin $kind index [string map {, { }} $index]
        } elseif {[regexp {values\("(.*)"\);} $line -> values]} {
            dict set found $pin $kind values [string map {, { }} $values]
        }
    }
    return [dict filter $found script {pin values} { dict exists $values type }]
}

# A table's value at one load, by linear interpolation
proc at_load {table load} {
    set index [dict get $table index]
    set values [dict get $table values]
    set at [expr {max(1, min([llength $index] - 1, [llength [lmap x $index { if {$x < $load} { set x } else continue }]]))}]
    lassign [lrange $index $at-1 $at] x0 x1
    lassign [lrange $values $at-1 $at] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc figure {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return ""
    }
    return $value
}

# CHECKS
# A data port's setup and hold against the clock, as write_timing_model
# finds them, are T - A - S and A - S with the port's arrival A and slack S,
# once uncertainty, reconvergence credit and the scan_en multicycles are out.
# Here they keep the derates of the SDC, which flat timing applies inside the
# partition and the top cannot apply to a check arc.
set_clock_uncertainty 0 [all_clocks]
sta::set_crpr_enabled 0
unset_path_exceptions -setup -hold -from [all_inputs -no_clocks]
set inputs [all_inputs -no_clocks]

set margins {}
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach data_slew $data_slews {
        set_input_transition $data_slew $inputs

        # Required times are found lazily: the first slack read after a
        # change can come back infinite unless the whole search is done.
        sta::worst_slack_cmd max
        sta::worst_slack_cmd min
        foreach port $inputs {
            set pin [sta::get_port_pin_error pin $port]
            set port_name [get_full_name $port]
            foreach edge {rise fall} {
                set arrival [figure $pin arrival_max_$edge]
                set slack [figure $pin slack_max_$edge]
                if {$arrival ne "" && $slack ne ""} {
                    dict set margins $port_name setup_$edge $clock_slew,$data_slew [expr {$period - $arrival - $slack}]
                }
                set arrival [figure $pin arrival_min_$edge]
                set slack [figure $pin slack_min_$edge]
                if {$arrival ne "" && $slack ne ""} {
                    dict set margins $port_name hold_$edge $clock_slew,$data_slew [expr {$arrival - $slack}]
                }
            }
        }
    }
}

# CLOCK TO OUTPUT
# The top derates these arcs itself, so they are found without derates, but
# for the fakeram's extra 5% each way. write_timing_model gives the late
# arrival and the driver's slew over the load at each clock slew, and each
# table is moved to the arrival and the slew found at the pin itself, behind
# the wire inside. The late arc serves setup and hold alike: a second, early
# arc beside it was not taken by the top's hold in a trial, and the early
# arrival is some 25 ps sooner at SS, which the top's hold does not see.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set_timing_derate -early [expr {0.90 / 0.95}] -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late [expr {1.10 / 1.05}] -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

set clocked {}
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    write_timing_model -library_name $name -cell_name $::env(DESIGN_NAME) $scratch/clock_$clock_slew.lib
    dict set tables $clock_slew [output_tables $scratch/clock_$clock_slew.lib]
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    dict for {port values} [dict get $tables $clock_slew] {
        set pin [sta::get_port_pin_error pin [get_ports $port]]
        foreach property {arrival_max_rise arrival_max_fall slew_max_rise slew_max_fall} {
            set value [figure $pin $property]
            if {$value eq ""} {
                error "views: no $property at $port"
            }
            dict set clocked $port $clock_slew $property $value
        }
    }
}
set outputs [dict get $tables [lindex $clock_slews 0]]

# LIBERTY
# The model keeps its cell, pins, capacitances and clock tree latencies. Its
# arcs are replaced by the tables.
proc row {values} {
    return "\"[join [lmap value $values { format %.5f $value }] {, }]\""
}

proc check_table {kind values} {
    set rows {}
    foreach data_slew $::data_slews {
        lappend rows [row [lmap clock_slew $::clock_slews { dict get $values $clock_slew,$data_slew }]]
    }
    return [list "        $kind\(clock_check) \{" \
        "          index_1([row $::data_slews]);" \
        "          index_2([row $::clock_slews]);" \
        "          values([join $rows ", \\\n                 "]);" \
        "        \}"]
}

proc check_arcs {port related} {
    set lines {}
    foreach {check type} {hold hold_rising setup setup_rising} {
        set tables {}
        foreach {edge kind} {rise rise_constraint fall fall_constraint} {
            if {![dict exists $::margins $port ${check}_$edge]} {
                continue
            }
            set values [dict get $::margins $port ${check}_$edge]
            if {[dict size $values] != [llength $::clock_slews] * [llength $::data_slews]} {
                error "views: $port $check $edge found at [dict size $values] of the slews"
            }
            lappend tables {*}[check_table $kind $values]
        }
        if {[llength $tables]} {
            lappend lines "      timing() \{" "        related_pin : \"$related\";" "        timing_type : $type;" {*}$tables "      \}"
        }
    }
    return $lines
}

proc output_arcs {pin} {
    set capacitance [dict get $::outputs $pin capacitance]
    set lines {}
    lappend lines "      timing() \{" "        related_pin : \"[dict get $::outputs $pin related]\";" \
        "        timing_type : rising_edge;"
    foreach {kind property} {cell_rise arrival_max_rise rise_transition slew_max_rise
            cell_fall arrival_max_fall fall_transition slew_max_fall} {
        set loads [dict get $::outputs $pin $kind index]
        set rows {}
        foreach clock_slew $::clock_slews {
            set table [dict get $::tables $clock_slew $pin $kind]
            if {[dict get $table index] ne $loads} {
                error "views: $pin $kind has other loads at $clock_slew ps"
            }
            set shift [expr {[dict get $::clocked $pin $clock_slew $property] - [at_load $table $capacitance]}]
            lappend rows [row [lmap value [dict get $table values] { expr {max(1.0, $value + $shift)} }]]
        }
        lappend lines "        $kind\(clock_output) \{" "          index_1([row $::clock_slews]);" \
            "          index_2([row $loads]);" "          values([join $rows ", \\\n                 "]);" "        \}"
    }
    lappend lines "      \}"
    return $lines
}

# INPUT SLEW LIMIT
# Every input pin carries the kit's default_max_transition as its
# max_transition. The cells behind the pins are held to it inside the
# partition, but write_timing_model gives the pins no limit, and the
# library's default applies to outputs only, so the top's repair saw no limit
# at them: at the top's global route the MBIST command net from the west stage
# to u_part4 reached 929.7 ps at SS, unbuffered over 200 um, where this
# view's setup rises to 192.3 ps (Top clock tree, routing and GDS,
# fourteenth day). A limit that
# the model already gives a pin is kept where it is tighter.
set input_slew_limit [expr {[rsz::default_max_slew] * 1e12}]
if {!($input_slew_limit > 0)} {
    error "views: the kit gives no default_max_transition"
}

set channel [open $scratch/clock_[lindex $clock_slews 0].lib]
set base [split [read $channel] \n]
close $channel
if {[lsearch -regexp $base {^\s*time_unit\s*:\s*"1ps";}] < 0} {
    error "views: the model's time unit is not 1ps"
}
set related [get_full_name [lindex $clock_ports 0]]
set lines {}
set depth 0
set templates 0
set pin ""
set skip_depth -1
set limited -1
foreach line $base {
    set opening [regexp -all {\{} $line]
    set closing [regexp -all {\}} $line]

    # Dropped timing groups
    if {$skip_depth >= 0} {
        incr depth [expr {$opening - $closing}]
        if {$depth == $skip_depth} {
            set skip_depth -1
        }
        continue
    }

    if {!$templates && [regexp {^\s*(type|cell) \(} $line]} {
        lappend lines "  lu_table_template(clock_check) \{" "    variable_1 : constrained_pin_transition;" \
            "    variable_2 : related_pin_transition;" "    index_1([row $data_slews]);" \
            "    index_2([row $clock_slews]);" "  \}" \
            "  lu_table_template(clock_output) \{" "    variable_1 : input_net_transition;" \
            "    variable_2 : total_output_net_capacitance;" "    index_1([row $clock_slews]);" \
            "    index_2([row [dict get [lindex [dict values $outputs] 0] cell_rise index]]);" "  \}"
        set templates 1
    }
    if {[regexp {^\s*pin\("(.*)"\) \{} $line -> pin]} {
        set pin_depth $depth
        set written 0
    } elseif {$pin ne "" && $pin ne $related && [regexp {^\s*timing\(\) \{} $line]} {
        if {![dict exists $margins $pin] && ![dict exists $outputs $pin]} {
            error "views: $pin has an arc in the model and none in the tables"
        }
        if {!$written} {
            if {[dict exists $outputs $pin]} {
                lappend lines {*}[output_arcs $pin]
            } else {
                lappend lines {*}[check_arcs $pin $related]
            }
            set written 1
        }
        set skip_depth $depth
        incr depth [expr {$opening - $closing}]
        continue
    } elseif {$pin ne "" && $closing && $depth + $opening - $closing == $pin_depth} {
        if {!$written && [dict exists $margins $pin]} {
            lappend lines {*}[check_arcs $pin $related]
        }
        set pin ""
    }
    incr depth [expr {$opening - $closing}]
    if {[regexp {^\s*(pin|bus)\(} $line]} {
        set limited -1
    } elseif {[regexp {^(\s*)direction : input;} $line -> indent]} {
        lappend lines $line "${indent}max_transition : [format %.3f $input_slew_limit];"
        set limited [expr {[llength $lines] - 1}]
        continue
    } elseif {$limited >= 0 && [regexp {^(\s*)max_transition : ([-0-9.e]+);} $line -> indent value]} {
        lset lines $limited "${indent}max_transition : [format %.3f [expr {min($value, $input_slew_limit)}]];"
        continue
    }
    lappend lines $line
}
if {[llength [lsearch -all -regexp $lines {^\s*max_transition : }]] == 0} {
    error "views: no input pin was given a slew limit"
}

set channel [open $views/$name.lib w]
puts $channel [join $lines \n]
close $channel
file delete -force $scratch

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
    write_verilog $views/$::env(DESIGN_NAME)_netlist.v
}
