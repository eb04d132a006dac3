proc fail {message} {
    puts "flat sta $::env(LABEL): $message: FAIL"
    exit 1
}

foreach library $::env(LIBERTY) {
    read_liberty $library
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
if {![link_design $::env(DESIGN)]} {
    fail "link of $::env(DESIGN)"
}

# PARASITICS
# Instance path and file pairs
foreach {path spef} $::env(SPEF) {
    if {$path eq "-"} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}

# CONSTRAINTS
set ::clock_tree_built $::env(CLOCK_TREE)
if {[catch {read_sdc $::env(SDC)} message]} {
    fail "reading $::env(SDC): $message"
}

# The partition's own SDC derates the typical-only fakeram views by 10% each
# way; the top's SDC does not, so the flat run does it here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Outside shift, the top's SDC ends paths at the partitions' scan_in pins.
# Flat, those pins are hierarchical and end no path (STA-1551), so the same
# exception goes through them here.
if {$::env(DESIGN) eq "dsu_top" && $::env(MODE) ne "shift"} {
    set_false_path -through [get_pins {u_part*/scan_in[*]}]
}

# WORST PATHS
proc worst {delay args} {
    set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc figure {name result} {
    if {![llength $result]} {
        puts "flat sta $::env(LABEL): $name: no constrained path: FAIL"
        return 0
    }
    lassign $result slack endpoint
    set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    puts [format "flat sta %s: %s %.1f ps at %s: %s" $::env(LABEL) $name $slack $endpoint $verdict]
    return [expr {$slack >= 0}]
}

# Register to register inside a partition, alone and flat alike
proc internal_hold {prefix} {
    set launch {}
    set capture {}
    foreach pin [all_registers -clock_pins] {
        if {[string match $prefix* [get_full_name $pin]]} {
            lappend launch $pin
        }
    }
    foreach pin [all_registers -data_pins] {
        if {[string match $prefix* [get_full_name $pin]]} {
            lappend capture $pin
        }
    }
    return [worst min -from $launch -to $capture]
}

# Partition alone
if {$::env(DESIGN) eq "dsu_partition"} {
    lassign [internal_hold ""] slack endpoint
    puts [format "flat sta %s: internal hold %.1f ps at %s" $::env(LABEL) $slack $endpoint]
    exit 0
}

set passed 1
set passed [expr {[figure "worst setup" [worst max]] && $passed}]
set passed [expr {[figure "worst hold" [worst min]] && $passed}]

# Partition endpoints
set inside {}
foreach pin [all_registers -data_pins] {
    if {[string match u_part* [get_full_name $pin]]} {
        lappend inside $pin
    }
}
foreach macro [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*" *] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "clk"} {
            lappend inside $pin
        }
    }
}
set passed [expr {[figure "partition hold" [worst min -to $inside]] && $passed}]
lassign [internal_hold u_part] slack endpoint
puts [format "flat sta %s: internal hold %.1f ps at %s" $::env(LABEL) $slack $endpoint]

exit [expr {$passed ? 0 : 1}]
