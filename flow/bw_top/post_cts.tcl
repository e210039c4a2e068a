# ============================================================================
# post_cts.tcl
# SRAM clocks and scan legs onto the built tree, then repair
# ============================================================================

macro_clocks::reconnect $::env(MACRO_CLOCK_LEVELS)
estimate_parasitics -placement
source $::env(BW_PROJECT_DIR)/flow/common/post_cts.tcl
if {[catch {source $::env(BW_PROJECT_DIR)/flow/bw_top/scan_legs.tcl} message]} {
  puts "scan_legs: not applied: $message"
}
detailed_placement
check_placement -verbose
