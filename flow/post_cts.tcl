# Port budgets against the built tree, then the repair that the tree step skips

# Constraints again
# The SDC counts port delays from the registers' mean clock arrival, which
# exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose
