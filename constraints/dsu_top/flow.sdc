set mode func
source constraints/dsu_top/clocks.sdc

source constraints/dsu_top/ports.sdc
source constraints/dsu_top/crossings.sdc

# SCAN
# scan_en stays free in the flow, so that repair sees the shift paths beside
# the functional ones. The sign-off modes hold it by case analysis.
# The tester changes scan_en at least four cycles before a capture edge and
# after the last one, so its tree gets four core periods here.
set_multicycle_path -setup 4 -from [get_ports scan_en]
# The hold check stays on the launch edge.
set_multicycle_path -hold 3 -from [get_ports scan_en]

# The crossing bounds of one core period between clk and hclk (clock
# crossings) would take scan_en's paths to hclk and tck flops too, and hold
# its broadcast to 455 ps after the port budget. scan_en keeps its four core
# periods into every domain, for the reason above.
set_max_delay [expr {4 * $core_period}] -from [get_ports scan_en] -to [get_clocks {hclk tck}]
