# Port budgets count from the mean arrival at the registers, which exists only now that the tree is built,
# so the constraints are read again before the timing repair that the stock step skips.
set ::clock_tree_built 1
read_sdc $::env(TLR_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
