set mode func
source constraints/dsu_partition/clocks.sdc

# SCAN
# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/dsu_partition/ports.sdc
