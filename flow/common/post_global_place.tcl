# ============================================================================
# post_global_place.tcl
# Hook after global placement: scan chains, then supply connections
# ============================================================================

set ::bw_common_dir [file dirname [file normalize [info script]]]

# Placement blockages that a level's PRE_GLOBAL_PLACE_TCL made for global
# placement alone are removed
if {[info exists ::bw_place_blockages]} {
  foreach blockage $::bw_place_blockages {
    odb::dbBlockage_destroy $blockage
  }
  puts "post_global_place: [llength $::bw_place_blockages] global placement blockages removed"
  set ::bw_place_blockages {}
}

source $::bw_common_dir/scan_stitch.tcl
source $::bw_common_dir/supply_connect.tcl
