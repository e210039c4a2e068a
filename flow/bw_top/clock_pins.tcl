# ============================================================================
# clock_pins.tcl
# Clock ports moved off the supply straps' columns
# ============================================================================

# The clock ports stand one M7 track wide at the north edge (pins.tcl),
# placed before the grid exists. On the 876.3 um die of run relayout the
# scan_clk port's column (x 438.780 to 438.812 um) lay over an M5 VSS strap
# (x 438.720 to 438.840 um), and the detailed route stopped in its first pass
# with DRT-0255: it found no way from the port down to the logic. Sourced
# after the grid is built (POST_PDN_TCL): each clock port whose column comes
# within BW_CLOCK_PIN_CLEARANCE (1 um) of an M5 or M7 strap that reaches the
# top rows, or of another port's pin, is moved along the edge to the nearest
# M7 track that is clear, and the move is printed.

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

set m7 [[ord::get_db_tech] findLayer M7]
set pitch [$m7 getPitchX]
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
  set height [expr {[$box yMax] - [$box yMin]}]
  set others $taken
  foreach other {core_clk scan_clk} {
    if {$other ne $name} {
      set obox [lindex [[lindex [[$block findBTerm $other] getBPins] 0] getBoxes] 0]
      lappend others [list [$obox xMin] [$obox xMax]]
    }
  }
  if {[column_clear $lo $hi $others $margin]} {
    puts [format "clock_pins: %s at x %.3f um is clear of the straps and pins" $name [expr {($lo + $hi) / 2.0 / $dbu}]]
    continue
  }
  set found ""
  for {set step 1} {$step < 200} {incr step} {
    foreach sign {1 -1} {
      set shift [expr {$sign * $step * $pitch}]
      if {[column_clear [expr {$lo + $shift}] [expr {$hi + $shift}] $others $margin]} {
        set found $shift
        break
      }
    }
    if {$found ne ""} {
      break
    }
  }
  if {$found eq ""} {
    error "clock_pins: no clear M7 column within 200 tracks of $name"
  }
  set x [expr {($lo + $hi) / 2.0 + $found}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  place_pin -pin_name $name -layer M7 \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -pin_size [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
  set moved [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  puts [format "clock_pins: %s moved from x %.3f to %.3f um, clear of the straps and pins by %.1f um" \
    $name [expr {($lo + $hi) / 2.0 / $dbu}] [expr {([$moved xMin] + [$moved xMax]) / 2.0 / $dbu}] $clearance]
  if {![column_clear [$moved xMin] [$moved xMax] $others $margin]} {
    error "clock_pins: $name still lies within $clearance um of a strap after the move"
  }
}
