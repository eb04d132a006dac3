set mode shift
source constraints/dsu_partition/clocks.sdc

# SCAN
# Every scan flop takes SI, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/dsu_partition/ports.sdc
