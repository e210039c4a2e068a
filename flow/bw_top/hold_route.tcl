# ============================================================================
# hold_route.tcl
# Top hold chains from the database before hold, then the final global route
# ============================================================================

# Restarts global_route.tcl's hold step in sessions without an incremental
# route. Inside one, the detailed placement after the chains crashed in the
# router's callback (signal 11 in GlobalRouter::addDirtyNet, run top_strip).
# Here the level is routed from scratch, timed on that route, given its
# chains on placement parasitics, legalized, and routed from scratch again
# for the guides. Ahead of the chains the scan legs are padded again on the
# route's parasitics (scan_legs_route.tcl), and at the end the functional
# setup slack near failing is tabulated for shift_hold.tcl, which follows.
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

# Scan legs padded again on the route's parasitics (scan_legs_route.tcl)
source $::env(BW_PROJECT_DIR)/flow/bw_top/scan_legs_route.tcl
set legs [scan_legs_route::trim $::env(BW_SCAN_LEG_CELL) $::env(BW_SCAN_LEG_STEP)]
puts "hold_route: $legs scan leg buffers"
estimate_parasitics -global_routing

# A buffer at each register clock pin far from its leaf (clock_sinks.tcl)
source $::env(BW_PROJECT_DIR)/flow/bw_top/clock_sinks.tcl
set sinks [clock_sinks::buffer $::env(BW_SINK_SLEW_PS) $::env(BW_SINK_CELL)]
puts "hold_route: $sinks register clock pins buffered"
estimate_parasitics -global_routing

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

# A second round for what the route moved: on placement I3's trial, the
# macro clock pin of u_ch1_twd0 came 124 ps down its leaf's wire after the
# route, and its write-data pins missed hold by up to 18.2 ps after the
# first round's chains (run top_strip)
for {set round 2} {$round <= $::env(BW_HOLD_BULK_ROUNDS)} {incr round} {
  set more [hold_bulk::round $::env(HOLD_SLACK_MARGIN) $::env(BW_HOLD_BULK_CELL) \
    $::env(BW_HOLD_BULK_STEP) [expr {2.0 * $::env(BW_HOLD_BULK_STEP)}] \
    $::env(BW_HOLD_BULK_SETUP_KEEP) $::env(BW_HOLD_BULK_MAX_CHAIN)]
  if {![llength $more]} {
    break
  }
  detailed_placement
  check_placement -verbose
  pin_access
  global_route {*}$route_args -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
  estimate_parasitics -global_routing
  puts "hold_route: after round $round, $hold_bulk::count hold buffers in bulk"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
scan_legs_route::report after

# Functional setup slack of the endpoints within BW_SETUP_TABLE_PS of
# failing, for the scan-shift hold step (shift_hold.tcl), which cannot time
# the functional mode in its own session
set handle [open $::env(RESULTS_DIR)/5_1_grt_setup.txt w]
set rows 0
foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max $::env(BW_SETUP_TABLE_PS)] {
  puts $handle "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
  incr rows
}
close $handle
puts "hold_route: functional setup slack of $rows endpoints written"
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
