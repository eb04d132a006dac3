# CLOCKS
# The tester shifts clk and hclk at 5 ns. tck keeps its 20 ns in every mode.
set shift_period 5000
set core_period [expr {$mode eq "shift" ? $shift_period : 909}]
set bus_period [expr {$mode eq "shift" ? $shift_period : 2500}]
set tap_period 20000

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $bus_period [get_ports hclk]
create_clock -name tck -period $tap_period [get_ports tck]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MARGINS
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
