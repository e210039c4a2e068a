# ============================================================================
# post_cts.tcl
# Port budgets against the built tree, then repair
# ============================================================================

# at_mean_arrival gives a reference pin only once the tree is built, so the
# SDC is read again here before timing repair.
set ::clock_tree_built 1
read_sdc $::env(BW_SDC_FILE)

repair_timing_helper
detailed_placement
check_placement -verbose
