# ============================================================================
# post_global_place.tcl
# Hook after the top's global placement
# ============================================================================

# The fence serves global placement only
set block   [ord::get_db_block]
set fence   [$block findRegion bw_north_fence]
if {$fence eq "NULL"} {
  error "post_global_place: the fence bw_north_fence is missing"
}
set fence_bottom [[lindex [$fence getBoundaries] 0] yMin]
set inside  0
set outside 0
foreach group [$fence getGroups] {
  foreach inst [$group getInsts] {
    lassign [$inst getLocation] x y
    if {$y >= $fence_bottom} {
      incr inside
    } else {
      incr outside
    }
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $fence
puts "post_global_place: fence removed, $inside fenced cells inside it, $outside outside"

# Cells left over the macros inside the fence are spread around them
# (flow/bw_top/fence_spread.tcl)
source [file join $::env(BW_PROJECT_DIR) flow bw_top fence_spread.tcl]
fence_spread::spread $fence_bottom $::env(BW_FENCE_SPREAD_HALO) 2.0 $::env(BW_FENCE_SPREAD_DENSITY) 40.0

if {[info commands ::bw_fence_remove_buffers] ne ""} {
  rename ::remove_buffers {}
  rename ::bw_fence_remove_buffers ::remove_buffers
}

source [file join $::env(BW_PROJECT_DIR) flow common post_global_place.tcl]

# Nets across the partition row, the scan chains' included, get a repeater
# in a channel beside it (flow/bw_top/row_crossing.tcl)
source [file join $::env(BW_PROJECT_DIR) flow bw_top row_crossing.tcl]
row_crossing::repeat_signals BUFx4_ASAP7_75t_R
