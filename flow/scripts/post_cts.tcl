# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival at the registers, which is
# known only now. The flow's SDC_FILE is unset by this stage.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
