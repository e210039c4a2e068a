# ============================================================================
# post_global_place.tcl
# Hook after global placement: scan chains, then supply connections
# ============================================================================

set ::bw_common_dir [file dirname [file normalize [info script]]]
source $::bw_common_dir/scan_stitch.tcl
source $::bw_common_dir/supply_connect.tcl
