# ============================================================================
# post_cts.tcl
# Port budgets against the built tree, then repair
# ============================================================================

# at_mean_arrival gives a reference pin only once the tree is built, so the
# SDC is read again here before timing repair.
set ::clock_tree_built 1
read_sdc $::env(BW_SDC_FILE)

# Level-specific additions to the constraints for the flow's repairs only
# (a tighter slew target, output hold budgets that cover the scan-shift
# reference). They are written into the tree stage's SDC, so the repair
# after global routing keeps them.
if {[info exists ::env(BW_REPAIR_CONSTRAINTS)] && $::env(BW_REPAIR_CONSTRAINTS) ne ""} {
  source $::env(BW_REPAIR_CONSTRAINTS)
}

# Output ports that logic drives directly get a buffer of their own ahead
# of repair, where the level asks for it
if {[info exists ::env(BW_CTS_PORT_BUFFERS)] && $::env(BW_CTS_PORT_BUFFERS)} {
  source $::env(BW_PROJECT_DIR)/flow/common/port_buffers.tcl
  puts "post_cts: [port_buffers::insert $::env(BW_CTS_PORT_BUFFERS_CELL) cts_port_buf_] output ports buffered"
}

# scan_en is freed from here on, so that its net is buffered. It is constant
# in both sign-off modes, so its own paths are not repaired.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_design_helper
if {[info exists ::env(BW_SETUP_ONLY)] && $::env(BW_SETUP_ONLY)} {
  # Hold is left to sign-off's report and the ECO stage (run top_cts)
  repair_timing_helper -setup
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
