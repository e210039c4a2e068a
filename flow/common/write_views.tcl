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

# A routed source is timed through its tree with extracted parasitics
set routed [file exists $::env(RESULTS_DIR)/$stem.spef]
if {$routed} {
  set ::clock_tree_built 1
}
set ::bw_view_model 1
read_sdc $::env(BW_SDC_FILE)
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
