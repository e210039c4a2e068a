# ============================================================================
# global_route.tcl
# Top global route without clock rules
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# The tree's non-default rules are taken off. With them, the router gave up
# a clock net's rule after its last extra iteration and began all of them
# again, twice in one run (run top_route)
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "global_route: non-default rule taken off $ruled nets"

pin_access

# Clock nets are routed on M4 to M7, the layers of the tree stage's clock
# wire estimate (M5, flow/common/pre_cts.tcl); the floorplan set no clock
# layers. This did not move the worst hold at global route: placement G read
# -55.76 ps with and without it (run top_strip). The hold that the tree
# stage's estimate misses is mended by hold_route.tcl.
set clock_layers M4-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(BW_GRT_CLOCK_LAYERS)]} {
  set clock_layers $::env(BW_GRT_CLOCK_LAYERS)
}
set_routing_layers -clock $clock_layers
puts "global_route: clock nets on $clock_layers"

set route_args [list -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations $::env(BW_GRT_ITERATIONS) -congestion_report_iter_step 5 -verbose]
if {$::env(BW_GRT_ALLOW_CONGESTION)} {
  lappend route_args -allow_congestion
}
global_route {*}$route_args

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "global_route: before repair"
report_worst_slack -max
report_worst_slack -min

# Repair on the global route's parasitics, as the flow's own step does. Left
# out, small gates drove nets that the route had stretched: NAND2x1 and
# NOR2x1 at 440 to 920 ps of slew, 700 ps a stage, on the worst paths at
# global route (run top_fence, placements C and D). BW_GRT_REPAIR = 0 leaves
# it out.
if {![info exists ::env(BW_GRT_REPAIR)] || $::env(BW_GRT_REPAIR)} {
  set_dont_use $::env(DONT_USE_CELLS)
  set incremental_args {}
  if {$::env(BW_GRT_ALLOW_CONGESTION)} {
    lappend incremental_args -allow_congestion
  }
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}$incremental_args \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
  estimate_parasitics -global_routing
  # With BW_HOLD_BULK = 1, hold is mended by delay chains sized in bulk
  # (hold_bulk.tcl, run by hold_route.tcl) after the setup repair
  set bulk [expr {[info exists ::env(BW_HOLD_BULK)] && $::env(BW_HOLD_BULK)}]
  if {$bulk} {
    repair_timing_helper -setup
  } else {
    repair_timing_helper
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}$incremental_args \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
  estimate_parasitics -global_routing
  if {$bulk} {
    # The hold chains and the final route follow in a session of their own
    # (hold_route.tcl): inside this one, with the incremental route, the
    # detailed placement after the chains crashed in the router's callback
    # (signal 11 in GlobalRouter::addDirtyNet, run top_strip)
    orfs_write_db $::env(RESULTS_DIR)/5_1_grt_pre_hold.odb
    puts "global_route: setup repaired, hold left to hold_route.tcl"
    report_worst_slack -max
    report_worst_slack -min
    exit
  }
  puts "global_route: after repair"
  report_worst_slack -max
  report_worst_slack -min
  check_placement -verbose
}

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
