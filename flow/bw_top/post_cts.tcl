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

# test_mode is held at 0 in the functional SDC, and repair_design leaves a
# net under case analysis alone: its 47 pins across the die saw up to 14.7 ns
# of slew (run top_route). It is freed for one more repair_design, with no
# path from it timed, and held again before the scan legs are measured.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
detailed_placement
source $::env(BW_PROJECT_DIR)/flow/bw_top/scan_legs.tcl
detailed_placement
check_placement -verbose
