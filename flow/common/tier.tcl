# ============================================================================
# tier.tcl
# Macro tier slots shared by partition pins and top
# ============================================================================

# Slot widths in um, west to east. A pair holds a mirrored 256x128 (pins east),
# its pin channel and an unmirrored 256x128 (pins west). The twiddle slot holds
# a pin channel west of the column of both 256x32 macros.
set ::tier_ram_width     16.720
set ::tier_ram_height    84.000
set ::tier_twd_width      8.360
set ::tier_twd_height    42.000
set ::tier_pair_channel   8.000
set ::tier_twd_channel    6.000
set ::tier_gap            1.000

# The twiddle column's north-edge pins also take this much of each
# neighbouring pair's width, since 428 pins don't fit its own slot at two
# tracks apart
set ::tier_twd_pin_share  7.000

set ::tier_pair_width [expr {2 * $::tier_ram_width + $::tier_pair_channel}]
set ::tier_twd_slot   [expr {$::tier_twd_channel + $::tier_twd_width}]
set ::tier_width      [expr {3 * $::tier_pair_width + $::tier_twd_slot + 3 * $::tier_gap}]

# North tier: banks 0 and 1 of each buffer, twiddle column third from west.
# South tier: banks 2 and 3 beneath them, with the lane pins under the gap.
set ::tier_order {pair0 pair1 twd pair2}

# Slot edges from the partition's west edge, for a partition of this width:
# a dict of slot name to {x0 x1}.
proc tier_slots {partition_width} {
  set x [expr {($partition_width - $::tier_width) / 2.0}]
  set slots {}
  foreach slot $::tier_order {
    set width [expr {$slot eq "twd" ? $::tier_twd_slot : $::tier_pair_width}]
    dict set slots $slot [list $x [expr {$x + $width}]]
    set x [expr {$x + $width + $::tier_gap}]
  }
  return $slots
}
