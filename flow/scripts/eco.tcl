# ROUTED ECO
# Repairs the routed database against its extracted parasitics, which the
# repair at global route only estimated: slew, hold and setup misses that
# detailed routing left. Only new and resized cells are legalized, and only
# the nets whose pins changed are routed again.
#
# A fresh global route of the whole partition, as the first version of this
# stage ran, gave every net new guides: the repair's +5.5 ps became -103.6 ps
# after routing (partition input path record).
#
# Reads 5_3_fillcell.odb with the parasitics of flow/scripts/eco_extract.tcl
# and writes 5_route.odb, which the final stage reads.
# ECO_SETUP_PASSES bounds the setup repair; 0 leaves setup alone.
utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
if {[env_var_exists_and_non_empty PRE_FINAL_REPORT_TCL]} {
    source $::env(PRE_FINAL_REPORT_TCL)
}
set_dont_use $::env(DONT_USE_CELLS)

# EXTRACTION
# One set of rules, so one SPEF, read for each corner on its own.
define_process_corner -ext_model_index 0 X
proc eco_extract {name} {
    set spef $::env(RESULTS_DIR)/5_4_eco_$name.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc eco_report {when} {
    foreach corner $::env(CORNERS) {
        puts [format "eco %s %s: worst setup %.1f ps, setup TNS %.1f ps, worst hold %.1f ps" $when $corner \
            [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
            [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
    }
    report_check_types -max_slew -max_capacitance -violators -digits 3
}

# The routed database's parasitics come from flow/scripts/eco_extract.tcl.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}
eco_report before

# REPAIR
remove_fillers
set block [ord::get_db_block]
set kept {}
foreach inst [$block getInsts] {
    dict set kept [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# A net is rerouted when its pins or their cells changed.
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set terms [lmap term [$net getITerms] {
            set inst [$term getInst]
            list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
        }]
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}
set pins_before [net_pins $block]

# The guides read with the database keep the global router's callbacks on
# every edit, and without an incremental session a setup move crashed in
# them (GlobalRouter::addDirtyNet).
global_route -start_incremental
# The flow keeps 15 ps of slew margin at global route for what detailed
# routing adds; with 5 ps, six pins ended 1.9 ps over at FF (ECO trial record).
repair_design -slew_margin 15 -cap_margin 5 -verbose
set passes [expr {[env_var_exists_and_non_empty ECO_SETUP_PASSES] ? $::env(ECO_SETUP_PASSES) : 1000}]
if {$passes > 0} {
    repair_timing -setup -setup_margin 5 -max_passes $passes -verbose
}
# A second hold round takes what the first one's buffers moved.
repair_timing -hold -hold_margin 5 -verbose
repair_timing -hold -hold_margin 5 -verbose

# Unchanged cells are locked while the new and resized ones are legalized.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $kept $name] && [lindex [dict get $kept $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        incr changed
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $kept $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $kept $name] 1]
    }
}
check_placement -verbose
puts "eco: $changed new or resized cells"
eco_report repaired

# ROUTING
# The changed nets get new global routes and lose their wires. The rest keep
# both.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set changed_nets {}
dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend changed_nets $name
    }
}
foreach name $changed_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $changed_nets] changed nets to route again"

set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# The router can stop on a pin without an access point (DRT-1231) next to
# the changes, on a net that kept its wire. That net loses its wire too, and
# the router runs again. The error names the pin only in the log.
proc stopped_pin {} {
    set logs [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} \
        [glob -nocomplain $::env(LOG_DIR)/*.log]]
    set channel [open [lindex $logs end]]
    set text [read $channel]
    close $channel
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {![llength $pins]} {
        return ""
    }
    return [lindex $pins end]
}
# ECO_UNROUTE_PINS_FILE lists pins, one per line, where this stage's router
# stopped on DRT-1231 in earlier runs on the same routed database. Their nets
# lose their wires before the first pass, so that the router does not start
# again from its first pass for each of them.
proc unroute_pin {pin} {
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    puts "eco: [$net getName] at $pin loses its wire"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {[env_var_exists_and_non_empty ECO_UNROUTE_PINS_FILE]} {
    set channel [open $::env(ECO_UNROUTE_PINS_FILE)]
    foreach pin [split [string trim [read $channel]] "\n"] {
        unroute_pin [string trim $pin]
    }
    close $channel
}
set attempts 0
while {[catch {detailed_route {*}$route_args} message]} {
    set pin [stopped_pin]
    if {$pin eq "" || [incr attempts] > 20} {
        error "eco: detailed route stopped: $message"
    }
    unroute_pin $pin
}
# The router's last count, from its marker report, goes into the log: the stage
# does not judge it, sign-off's routing and LVS checks do.
set channel [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
puts "eco: the router left [regexp -all -line {^violation type:} [read $channel]] violations"
close $channel
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect

# extract_parasitics drops the router's patches (its min-area fills), so the
# database is written first. Written after extraction, the trial's database
# showed 15,223 M2 minimum-area and about 6,400 corner-spacing markers in
# sign-off's routing check (ECO trial record).
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

eco_extract after
eco_report after
