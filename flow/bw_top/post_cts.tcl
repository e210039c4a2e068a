# ============================================================================
# post_cts.tcl
# SRAM clocks onto the built tree, then repair
# ============================================================================

macro_clocks::reconnect $::env(MACRO_CLOCK_LEVELS)
source $::env(BW_PROJECT_DIR)/flow/common/post_cts.tcl
