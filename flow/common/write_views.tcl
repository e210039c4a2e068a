# ============================================================================
# write_views.tcl
# Partition abstract and one corner's timing model
# ============================================================================

# Run by ORFS's run target with CORNERS set to one corner, so the model
# holds only that corner's clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
set stem   $::env(VIEW_SOURCE)

read_db $::env(RESULTS_DIR)/$stem.odb

# A source with a tree is timed through it, with extracted parasitics once
# it is routed and estimated ones before
set has_tree [regexp {^[456]_} $stem]
set routed   [file exists $::env(RESULTS_DIR)/$stem.spef]
if {$has_tree} {
  set ::clock_tree_built 1
}
set ::bw_view_model 1
read_sdc $::env(BW_SDC_FILE)
if {$has_tree} {
  set_propagated_clock [all_clocks]
}
# The views serve the top in both modes. The func SDC holds test_mode and
# scan_en at 0, which left the scan outputs without a timing arc, so the
# top's shift-mode outputs fed from the partitions were unconstrained
# (sign-off's constrained check, top, run top_route). They are freed here.
unset_case_analysis [get_ports {test_mode scan_en}]
if {$routed} {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(BW_PROJECT_DIR)/flow/common/pre_cts.tcl
  estimate_parasitics -placement
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
