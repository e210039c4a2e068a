# ============================================================================
# slices.tcl
# Partition row and macro tier positions of the top
# ============================================================================

source [file join [file dirname [info script]] .. common tier.tcl]

set ::slice_channel  6.048
set ::west_margin    14.040
set ::east_margin    6.048
set ::south_margin   10.260
# The strip north of the macro tiers holds the top's logic. At 36.18 um the
# ingress FIFO macros (28 um tall, at the strip's north edge) left 5 um of
# rows beneath them, and the logic around them crowded into 250 um of the
# strip: 588 of the 709 gcells still congested after global routing lay
# there, and its detours cost 764 ps of setup (run top_fence, placement C).
set ::north_strip    54.000
# Gaps between the partition row and its macro tiers. Every bank signal
# turns in them from its pair's pin channel toward its partition pin, and over
# the macros only M6 runs east-west. At 2.16 um both gaps overflowed in global
# route, the north one more, since the fill, register and twiddle nets also
# cross it (run top_route).
set ::tier_clearance_north 8.640
set ::tier_clearance_south 6.480
set ::core_margin    1.080
# The upper twiddle macro of each column stands this far above the lower one
# (flow/bw_top/macros.tcl), one row, into the strip north of the tiers
set ::top_twd_gap    0.270

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc partition_size {} {
  set master [[ord::get_db] findMaster bw_channel]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Lower-left corners of u_channel0 to u_channel3, west to east
proc partition_origins {} {
  lassign [partition_size] width height
  set y [snap [expr {$::core_margin + $::south_margin + $::tier_ram_height + $::tier_clearance_south}] 0.270]
  set origins {}
  for {set index 0} {$index < 4} {incr index} {
    set x [snap [expr {$::core_margin + $::west_margin + $index * ($width + $::slice_channel)}] 0.054]
    lappend origins [list $x $y]
  }
  return $origins
}

proc die_size {} {
  lassign [partition_size] width height
  set die_width  [expr {2 * $::core_margin + $::west_margin + 4 * $width + 3 * $::slice_channel + $::east_margin}]
  set die_height [expr {2 * $::core_margin + $::south_margin + 2 * $::tier_ram_height + $::tier_clearance_south + $::tier_clearance_north + $height + $::north_strip}]
  return [list [snap $die_width 0.054] [snap $die_height 0.270]]
}
