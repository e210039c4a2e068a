# ============================================================================
# place_window.tcl
# Placement density limit over the read multiplexers (global placement only)
# ============================================================================

# PRE_GLOBAL_PLACE_TCL of the partition. The read multiplexers of the
# buffer macros' data gather in the middle of the partition, where the read
# data of twelve macros converges. On the sixth pass the route guides there
# asked for more M2 and M3 tracks than a gcell has (about 1.1 nets a track
# against 0.8 over the level; M4 0.9 against 0.4), and the detailed route
# left all its 200 markers in x 75 to 106 um, y 21 to 34 um, 135 of them on
# M2 and M3 (run relayout). The placer's routability mode had already
# inflated the cells there to 45 to 55% of the area, and its congestion
# stayed above its target. A partial placement blockage now holds that
# window to BW_MUX_WINDOW_DENSITY percent during global placement (a trial
# global placement at 40% left 20 to 30% of cell area in it, against 45 to
# 50% without), so that the multiplexers and their pins spread out of it.
# The blockage is removed after global placement
# (flow/common/post_global_place.tcl), so that detailed placement and the
# repairs see no limit.
set bw_mux_window {70 15 115 40}
set bw_mux_density 50
if {[info exists ::env(BW_MUX_WINDOW_DENSITY)] && $::env(BW_MUX_WINDOW_DENSITY) ne ""} {
  set bw_mux_density $::env(BW_MUX_WINDOW_DENSITY)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $bw_mux_window x1 y1 x2 y2
set blockage [odb::dbBlockage_create $block [expr {int($x1 * $dbu)}] [expr {int($y1 * $dbu)}] \
  [expr {int($x2 * $dbu)}] [expr {int($y2 * $dbu)}]]
$blockage setMaxDensity $bw_mux_density
lappend ::bw_place_blockages $blockage
puts "place_window: x $x1 to $x2 um, y $y1 to $y2 um held to $bw_mux_density% during global placement"
