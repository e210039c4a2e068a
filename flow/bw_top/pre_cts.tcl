# ============================================================================
# pre_cts.tcl
# Top hooks ahead of the tree builder
# ============================================================================

source $::env(BW_PROJECT_DIR)/flow/common/pre_cts.tcl
source $::env(BW_PROJECT_DIR)/flow/bw_top/macro_clocks.tcl
source $::env(BW_PROJECT_DIR)/flow/bw_top/row_crossing.tcl
source $::env(BW_PROJECT_DIR)/flow/bw_top/clock_trunk.tcl
macro_clocks::disconnect
clock_trunk::build
