# port budgets
# the SDC is read again with the tree built, so that the port delays count from the mean
# clock arrival at the registers, and timing is repaired against that.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
