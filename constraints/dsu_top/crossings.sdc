# ASYNCHRONOUS INPUTS
# rst_n and hresetn enter two-stage synchronizers, and tap_trst_n clears the TAP
# registers directly. Each pin is bound to one period of its own clock.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]
set_input_delay 0 -clock tck [get_ports tap_trst_n]

# A reset pin has no timing to its clock, so only the wire to the first register is bound.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous reset pin has no hold relation to the clock.
set_false_path -hold -from [get_ports rst_n]

# A reset pin has no timing to its clock, so only the wire to the first register is bound.
set_max_delay $bus_period -ignore_clock_latency -from [get_ports hresetn]
# An asynchronous reset pin has no hold relation to the clock.
set_false_path -hold -from [get_ports hresetn]

# A reset pin has no timing to its clock, so only the wire to the recovery check is bound.
set_max_delay $tap_period -ignore_clock_latency -from [get_ports tap_trst_n]
# An asynchronous reset pin has no hold relation to the clock.
set_false_path -hold -from [get_ports tap_trst_n]

# CLOCK CROSSINGS
proc bound_crossing {from to bound} {
    # The crossing ends in a synchronizer or a handshake register, so only its wire
    # is bound, to one period of the faster clock.
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # Asynchronous clocks have no hold relation.
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# In shift the tester runs clk and hclk from one source, so chains that pass
# between them are timed as synchronous through their lockup latches.
if {$mode ne "shift"} {
    bound_crossing clk hclk $core_period
    bound_crossing hclk clk $core_period
}
bound_crossing clk tck $core_period
bound_crossing tck clk $core_period
