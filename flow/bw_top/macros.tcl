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
  place_macro -macro_name [dict get $twiddles $channel,1] -location [list $column [expr {$north + $::tier_twd_height}]] -orientation R0

  incr channel
}

# Ingress FIFO macros under the fronthaul pins at the north middle
lassign [die_size] die_width die_height
set ram_y [snap [expr {$die_height - $::core_margin - 2.0 - 28.0}] 0.270]
set ram_x [snap [expr {$die_width / 2.0 - 8.360 - 2.0}] 0.054]
foreach name [lsort $ingress] {
  place_macro -macro_name $name -location [list $ram_x $ram_y] -orientation R0
  set ram_x [snap [expr {$ram_x + 8.360 + 4.0}] 0.054]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}
