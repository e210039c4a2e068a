# ============================================================================
# grt_repair.tcl
# Electrical repair on the top's last global route, after the hold chains
# ============================================================================

# The repair after the first global route (global_route.tcl) sees that
# session's route. The hold chains (hold_route.tcl, shift_hold.tcl) then
# route the level again, and a long net can land on other layers: on run
# relayout3's global route, net12649, which one BUFx6f drives 360 um from
# the north strip to reg_shift[3] of u_channel2 and u_channel3, read
# 1.55 ns of slew at the partition pin and 518 ps of wire, and its path
# missed setup by 105.6 ps at SS, where the first session had met setup.
# This session routes the level as the hold steps do, repairs slew,
# capacitance and wire length on that route (repair_design, the flow's
# SLEW_MARGIN and CAP_MARGIN), legalizes the new buffers and routes again.
# It adds buffers only on nets over a limit, so that hold does not fall.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_pre_repair.odb

set clock_layers M4-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(BW_GRT_CLOCK_LAYERS)]} {
  set clock_layers $::env(BW_GRT_CLOCK_LAYERS)
}
set_routing_layers -clock $clock_layers
set route_args [list -congestion_iterations $::env(BW_GRT_ITERATIONS) -verbose]
if {$::env(BW_GRT_ALLOW_CONGESTION)} {
  lappend route_args -allow_congestion
}

pin_access
global_route {*}$route_args -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "grt_repair: before"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

repair_design_helper
detailed_placement
check_placement -verbose

pin_access
global_route {*}$route_args -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
estimate_parasitics -global_routing
puts "grt_repair: after"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
