# ============================================================================
# hold_route.tcl
# Top hold chains from the database before hold, then the final global route
# ============================================================================

# Restarts global_route.tcl's hold step in sessions without an incremental
# route. Inside one, the detailed placement after the chains crashed in the
# router's callback (signal 11 in GlobalRouter::addDirtyNet, run top_strip).
# Here the level is routed from scratch, timed on that route, given its
# chains on placement parasitics, legalized, and routed from scratch again
# for the guides.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_pre_hold.odb 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)

set clock_layers M4-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(BW_GRT_CLOCK_LAYERS)]} {
  set clock_layers $::env(BW_GRT_CLOCK_LAYERS)
}
set_routing_layers -clock $clock_layers
set route_args [list -congestion_iterations $::env(BW_GRT_ITERATIONS) -verbose]
if {$::env(BW_GRT_ALLOW_CONGESTION)} {
  lappend route_args -allow_congestion
}

global_route {*}$route_args -congestion_report_file $::env(REPORTS_DIR)/congestion_hold.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "hold_route: before hold"
report_worst_slack -max
report_worst_slack -min

source $::env(BW_PROJECT_DIR)/flow/bw_top/hold_bulk.tcl
set done [hold_bulk::round $::env(HOLD_SLACK_MARGIN) $::env(BW_HOLD_BULK_CELL) \
  $::env(BW_HOLD_BULK_STEP) [expr {2.0 * $::env(BW_HOLD_BULK_STEP)}] \
  $::env(BW_HOLD_BULK_SETUP_KEEP) $::env(BW_HOLD_BULK_MAX_CHAIN)]
detailed_placement
check_placement -verbose
puts "hold_route: $hold_bulk::count hold buffers in bulk"
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_hold.odb

pin_access
global_route {*}$route_args -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
estimate_parasitics -global_routing
puts "hold_route: after hold"
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
