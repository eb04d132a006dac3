# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]
set tap [at_mean_arrival tck]

proc set_port_budget {ports reference outside} {
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $outside $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $outside $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}

# RESULT PORTS
set_port_budget {res0_* res1_*} $core 591

# SAMPLE PORTS
set_port_budget {smp0_* smp1_*} $core 409

# L2 LINK
set_port_budget {l2_*} $core 364

# AHB
set_port_budget {ahb_*} $bus [expr {$bus_period / 2}]

# TAP
set_port_budget {tap_tms tap_tdi} $tap [expr {$tap_period / 2}]
set_output_delay {*}$tap -clock_fall -max [expr {$tap_period / 2}] [get_ports tap_tdo]
set_output_delay {*}$tap -clock_fall -min 0 [get_ports tap_tdo]

# SCAN
# The tester drives scan_en and scan_in half a period ahead of the edge. Every
# chain ends in a lockup latch that opens on the falling edge, so scan_out
# changes in the second half of the cycle and gets a quarter period outside.
set_port_budget {scan_en scan_in[*]} $core [expr {$core_period / 2}]
set_output_delay {*}$core -max [expr {$core_period / 4}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Outside shift, scan_out, the partitions' scan_in and the chain heads carry
# only shift data, which reaches nothing but SI inputs, scan_out and lockup
# latches. SDFH keeps an SI setup check without an SE condition, so scan_en low
# leaves these paths timed against the core clock. They are held to the shift
# period instead, which is where they work.
if {$mode ne "shift"} {
    # scan_out is strobed only while shifting.
    set_max_delay $shift_period -to [get_ports {scan_out[*]}]
    # A partition's scan_in reaches only its first chain flop's SI.
    set_max_delay $shift_period -to [get_pins {u_part*/scan_in[*]}]
    # A chain head reaches only its first chain flop's SI.
    set_max_delay $shift_period -through [get_pins {u_scan_head_*/Y}]
}
