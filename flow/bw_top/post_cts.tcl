# ============================================================================
# post_cts.tcl
# Branch balance, SRAM clocks and scan legs, then repair
# ============================================================================

macro_clocks::reconnect $::env(MACRO_CLOCK_LEVELS)
estimate_parasitics -placement

# Branches are balanced with propagated clocks, so the SDC is read with the
# tree built
set ::clock_tree_built 1
read_sdc $::env(BW_SDC_FILE)
set_propagated_clock [all_clocks]
clock_trunk::balance
detailed_placement

source $::env(BW_PROJECT_DIR)/flow/common/post_cts.tcl
source $::env(BW_PROJECT_DIR)/flow/bw_top/scan_legs.tcl
detailed_placement
check_placement -verbose
