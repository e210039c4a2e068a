# ============================================================================
# macros.tcl
# Partitions and their macro tiers placed by script
# ============================================================================

source [file join [file dirname [info script]] slices.tcl]

set block [ord::get_db_block]
lassign [partition_size] width height
set slots [tier_slots $width]

# Macro instances by role, whatever the hierarchy separator
set banks    [dict create]
set twiddles [dict create]
set ingress  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_ch(\d)_buf(\d)_(\d)} $name -> channel buffer bank]} {
    dict set banks $channel,$buffer,$bank $name
  } elseif {[regexp {u_ch(\d)_twd(\d)} $name -> channel table]} {
    dict set twiddles $channel,$table $name
  } elseif {[regexp {u_ingress_ram(\d)} $name -> index]} {
    lappend ingress $name
  }
}

set channel 0
foreach origin [partition_origins] {
  lassign $origin x y

  # The partition's pins lie on its own routing tracks, so its origin goes on
  # a common multiple of the vertical (0.036, 0.048) and horizontal (0.048,
  # 0.064) pitches, or the top finds no access point on them
  set x [snap $x 0.144]
  set y [snap $y 0.192]
  place_macro -macro_name u_channel$channel -location [list $x $y] -orientation R0

  set north [snap [expr {$y + $height + $::tier_clearance_north}] 0.270]
  set south [snap [expr {$y - $::tier_clearance_south - $::tier_ram_height}] 0.270]

  # Face-to-face pairs: bank 0 or 2 mirrored on the west, bank 1 or 3 on the east
  foreach {slot buffer} {pair0 0 pair1 1 pair2 2} {
    lassign [dict get $slots $slot] x0 x1
    set west [snap [expr {$x + $x0}] 0.054]
    set east [snap [expr {$x + $x0 + $::tier_ram_width + $::tier_pair_channel}] 0.054]
    place_macro -macro_name [dict get $banks $channel,$buffer,0] -location [list $west $north] -orientation MY
    place_macro -macro_name [dict get $banks $channel,$buffer,1] -location [list $east $north] -orientation R0
    place_macro -macro_name [dict get $banks $channel,$buffer,2] -location [list $west $south] -orientation MY
    place_macro -macro_name [dict get $banks $channel,$buffer,3] -location [list $east $south] -orientation R0
  }

  # Twiddle column, pins west onto its own channel
  lassign [dict get $slots twd] x0 x1
  set column [snap [expr {$x + $x0 + $::tier_twd_channel}] 0.054]
  place_macro -macro_name [dict get $twiddles $channel,0] -location [list $column $north] -orientation R0
  # The upper macro stands one row above the lower one. Abutted, the upper
  # one's rd_out[0] pin lies 0.048 um above the lower one's M4 obstruction,
  # and its net kept one M4 spacing marker in each channel through ten
  # detailed-route passes (run top_strip, placement I2)
  place_macro -macro_name [dict get $twiddles $channel,1] -location [list $column [expr {$north + $::tier_twd_height + $::top_twd_gap}]] -orientation R0

  incr channel
}

# Ingress FIFO macros under the fronthaul pins at the north middle, back to
# back, so that each one's pins (all on one edge, M4) face open rows: the
# first unmirrored (pins west), the second mirrored (pins east). Side by side
# with both facing west, the second one's 210 pins opened into the 4 um gap
# between them, and 290 of the 343 gcells still congested there after global
# routing carried their write data and the fronthaul data (run top_fence,
# placement D).
# They stand half-way up the strip: at its north edge, right under the
# fronthaul pins, the 128 data nets had to run round them on M6 and crowded
# the rows beside the first one (365 of the 263 congested gcells' net
# entries after five extra iterations, run top_fence, placement E).
lassign [die_size] die_width die_height
set strip_bottom [expr {$die_height - $::core_margin - $::north_strip}]
set ram_y [snap [expr {($strip_bottom + $die_height - $::core_margin) / 2.0 - 14.0}] 0.270]
set ram_x [snap [expr {$die_width / 2.0 - 8.360 - 1.08}] 0.054]
foreach name [lsort $ingress] orientation {R0 MY} {
  place_macro -macro_name $name -location [list $ram_x $ram_y] -orientation $orientation
  set ram_x [snap [expr {$ram_x + 8.360 + 2.16}] 0.054]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}
