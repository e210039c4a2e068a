# ============================================================================
# clock_pins.tcl
# Clock ports moved off the supply straps' columns
# ============================================================================

# The clock ports stand one M7 track wide at the north edge (pins.tcl),
# placed from the die's middle before the grid exists. On the 876.3 um die
# of run relayout the detailed route stopped in its first pass with DRT-0255
# on scan_clk, whose column lay over an M5 VSS strap; with both ports moved
# clear of the straps by whole track pitches, it stopped the same way on
# core_clk. Both columns were 4 nm off the M7 track grid (origin 16 nm,
# pitch 64 nm), and the kit's M7 rule LEF58_RIGHTWAYONGRIDONLY lets an
# upright M7 wire stand only on a track, so no wire could reach either port.
# Sourced after the grid is built (POST_PDN_TCL): each clock port is centred
# on the nearest M7 track whose column keeps BW_CLOCK_PIN_CLEARANCE (1 um)
# from the M5 and M7 straps that reach the top rows and from other ports'
# pins, and each move is printed.

set clearance [expr {[info exists ::env(BW_CLOCK_PIN_CLEARANCE)] ? $::env(BW_CLOCK_PIN_CLEARANCE) : 1.0}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_top [[$block getDieArea] yMax]
set reach [expr {$die_top - round(20.0 * $dbu)}]

# Columns taken by M5 and M7 straps within 20 um of the top edge, in dbu
set taken {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M5 M7} || [$box yMax] < $reach} {
        continue
      }
      if {[$box getDX] > [$box getDY]} {
        continue
      }
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
}
if {![llength $taken]} {
  error "clock_pins: no M5 or M7 strap reaches the top rows; the grid is not built"
}
# The other ports' pins on the upright layers keep their clearance too, so
# that the two clocks do not run side by side
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {core_clk scan_clk}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in {M5 M7}} {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
  }
}

proc column_clear {lo hi taken margin} {
  foreach span $taken {
    lassign $span a b
    if {$hi + $margin > $a && $lo - $margin < $b} {
      return 0
    }
  }
  return 1
}

# The M7 track grid, on which the ports are centred
set grid "NULL"
foreach tg [$block getTrackGrids] {
  if {[[$tg getTechLayer] getName] eq "M7"} {
    set grid $tg
  }
}
if {$grid eq "NULL"} {
  error "clock_pins: no M7 track grid"
}
lassign [$grid getGridPatternX 0] origin count pitch
if {$pitch <= 0} {
  error "clock_pins: the M7 track grid has no x pattern"
}
set margin [expr {round($clearance * $dbu)}]

foreach name {core_clk scan_clk} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "clock_pins: no port $name"
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "clock_pins: port $name has [llength $bpins] pins"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set lo [$box xMin]
  set hi [$box xMax]
  set width [expr {$hi - $lo}]
  set half [expr {$width / 2}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set centre [expr {($lo + $hi) / 2}]
  set others $taken
  foreach other {core_clk scan_clk} {
    if {$other ne $name} {
      set obox [lindex [[lindex [[$block findBTerm $other] getBPins] 0] getBoxes] 0]
      lappend others [list [$obox xMin] [$obox xMax]]
    }
  }
  # The nearest track, then the nearest clear one
  set track [expr {round(double($centre - $origin) / $pitch)}]
  set found ""
  for {set step 0} {$step < 200} {incr step} {
    foreach sign {1 -1} {
      set x [expr {$origin + ($track + $sign * $step) * $pitch}]
      if {[column_clear [expr {$x - $half}] [expr {$x + $half}] $others $margin]} {
        set found $x
        break
      }
    }
    if {$found ne ""} {
      break
    }
  }
  if {$found eq ""} {
    error "clock_pins: no clear M7 track within 200 tracks of $name"
  }
  if {$found == $centre} {
    puts [format "clock_pins: %s at x %.3f um is on its track and clear of the straps and pins" $name [expr {$centre / double($dbu)}]]
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  place_pin -pin_name $name -layer M7 \
    -location [list [expr {double($found) / $dbu}] [expr {$y / $dbu}]] \
    -pin_size [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
  set moved [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set placed [expr {([$moved xMin] + [$moved xMax]) / 2}]
  puts [format "clock_pins: %s moved from x %.3f to %.3f um, on an M7 track, clear of the straps and pins by %.1f um" \
    $name [expr {$centre / double($dbu)}] [expr {$placed / double($dbu)}] $clearance]
  if {$placed != $found} {
    error "clock_pins: $name was placed at $placed, not on the track at $found"
  }
  if {![column_clear [$moved xMin] [$moved xMax] $others $margin]} {
    error "clock_pins: $name still lies within $clearance um of a strap after the move"
  }
}
