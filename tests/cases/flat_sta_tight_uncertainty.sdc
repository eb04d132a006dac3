# Shift with 1 ns uncertainty
set mode shift
source constraints/dsu_top/shift.sdc
set_clock_uncertainty -setup 1000 [all_clocks]
