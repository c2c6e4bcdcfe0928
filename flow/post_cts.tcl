# ============================================================================
# post_cts.tcl  Constraints again on the built tree, then repair
# ============================================================================

# The port budgets count from the mean arrival at the registers, which the
# SDC takes from the tree only once this flag is set.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
