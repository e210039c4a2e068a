# ============================================================================
# post_global_place.tcl
# Hook after the top's global placement
# ============================================================================

source [file join $::env(BW_PROJECT_DIR) flow bw_top slices.tcl]

# Northern cells of the fenced start that the flow's placement left south of
# the partition row's north edge
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set row_top [expr {round([lindex [partition_origins] 0 1] * $dbu) + [[[ord::get_db] findMaster bw_channel] getHeight]}]
set moved   0
set kept    0
foreach name $::bw_fence_members {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y < $row_top} {
    incr moved
  } else {
    incr kept
  }
}
puts "post_global_place: $kept northern cells north of the partition row, $moved south of its north edge"

foreach command {remove_buffers global_placement} {
  if {[info commands ::bw_fence_$command] ne ""} {
    rename ::$command {}
    rename ::bw_fence_$command ::$command
  }
}

source [file join $::env(BW_PROJECT_DIR) flow common post_global_place.tcl]
