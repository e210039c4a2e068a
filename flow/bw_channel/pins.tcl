# ============================================================================
# pins.tcl
# Channel partition pins placed from the data flow
# ============================================================================

source [file join [file dirname [info script]] .. common tier.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set slots [tier_slots $width]

proc pin_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

proc slot_region {slots slot} {
  lassign [dict get $slots $slot] x0 x1
  return [format "%.3f-%.3f" $x0 $x1]
}

# Clock pins at the middle of the north edge, centred on M5 tracks. place_pin
# keeps the location it is given, and an off-track clock pin had no access
# point at the top (run top_trunk). They are one track wide, like the pins
# that the pin placer puts on M5, because M5's width table allows 0.024,
# 0.120 and wider steps only, not the 0.048 that they once had (run
# top_route).
proc on_track {layer x} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set best  ""
  foreach track [$grid getGridX] {
    if {$best eq "" || abs($track - $x * $dbu) < abs($best - $x * $dbu)} {
      set best $track
    }
  }
  return [expr {double($best) / $dbu}]
}

set middle [expr {$width / 2.0}]
set top    [expr {double([$die yMax]) / $dbu}]
place_pin -pin_name core_clk -layer M5 -location [list [on_track M5 [expr {$middle - 0.480}]] [expr {$top - 0.096}]] -pin_size {0.024 0.192}
place_pin -pin_name smp_clk  -layer M5 -location [list [on_track M5 [expr {$middle + 0.480}]] [expr {$top - 0.096}]] -pin_size {0.024 0.192}

# Bank pins under their macro pairs, spread over the pair's whole width. On
# the north edge the twiddle column's 428 pins don't fit its own 14.4 um at
# two tracks apart, so its region takes 7 um from each neighbouring pair's.
set twd_share $::tier_twd_pin_share
foreach {slot buffer} {pair0 0 pair1 1 pair2 2} {
  lassign [dict get $slots $slot] x0 x1
  set north_x0 [expr {$slot eq "pair2" ? $x0 + $twd_share : $x0}]
  set north_x1 [expr {$slot eq "pair1" ? $x1 - $twd_share : $x1}]
  set_io_pin_constraint -region [format "top:%.3f-%.3f" $north_x0 $north_x1] \
    -pin_names [pin_names [list "buf${buffer}_0_*" "buf${buffer}_1_*"]]
  set_io_pin_constraint -region bottom:[slot_region $slots $slot] \
    -pin_names [pin_names [list "buf${buffer}_2_*" "buf${buffer}_3_*"]]
}

# Twiddle macros, fill port, register bus and test ports beneath the twiddle
# column, with the gaps and the shares of its neighbours
set north_x0 [expr {[lindex [dict get $slots pair1] 1] - $twd_share}]
set north_x1 [expr {[lindex [dict get $slots pair2] 0] + $twd_share}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" $north_x0 $north_x1] \
  -pin_names [pin_names {twd* fill_* reg_* core_rst_n test_mode scan_*}]

# Lane pins on the south edge, under the gap beside the twiddle column
set_io_pin_constraint -region bottom:[slot_region $slots twd] -pin_names [pin_names {dfe_* smp_rst_n}]

# Other pins keep 1 um clear of the clock pins. A bank pin placed 45 nm from
# smp_clk had no access point at the top (run top_cts).
set clock_clear [format "top:%.3f-%.3f" [expr {$middle - 1.5}] [expr {$middle + 1.5}]]
# Pins stand two tracks apart: at one track they filled nearly every M3 and
# M5 track where they stood, and half of the detailed router's markers lay
# within 5 um of those edges (run channel_route)
place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks \
  -exclude $clock_clear

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend unplaced [$bterm getName]
    }
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] pins left unplaced"
}
