# ============================================================================
# pin_width.tcl
# Block pins narrowed to a width that their layer's width table allows
# ============================================================================

# The partition's clock pins were once placed 0.048 um wide on M5, whose
# width table allows 0.024, 0.120 and wider steps only (run top_route).
# pin_width::narrow makes every block pin on a vertical routing layer whose
# width the table does not allow one wire wide (the layer's width) about its
# own centre, keeps its length, and returns the names of the pins it
# narrowed. The ECO stage sources it, so a routed database placed with the
# wide pins is mended before its views are written.

namespace eval pin_width {}

proc pin_width::legal_widths {layer} {
  set widths [list [$layer getWidth]]
  set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
  set prop [odb::dbStringProperty_find $layer LEF58_WIDTHTABLE]
  if {$prop ne "NULL" && $prop ne ""} {
    foreach value [regexp -all -inline {[0-9]*\.?[0-9]+} [$prop getValue]] {
      lappend widths [expr {int(round($value * $dbu))}]
    }
  }
  return [lsort -unique -integer $widths]
}

proc pin_width::narrow {} {
  set block   [ord::get_db_block]
  set changed {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes {}
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      set fix 0
      foreach entry $boxes {
        lassign $entry layer x0 y0 x1 y1
        if {[$layer getDirection] eq "VERTICAL" && [lsearch -exact [legal_widths $layer] [expr {$x1 - $x0}]] < 0} {
          set fix 1
        }
      }
      if {!$fix} {
        continue
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach entry $boxes {
        lassign $entry layer x0 y0 x1 y1
        if {[$layer getDirection] eq "VERTICAL" && [lsearch -exact [legal_widths $layer] [expr {$x1 - $x0}]] < 0} {
          set centre [expr {($x0 + $x1) / 2}]
          set half   [expr {[$layer getWidth] / 2}]
          set x0 [expr {$centre - $half}]
          set x1 [expr {$centre + $half}]
        }
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
      }
      $bpin setPlacementStatus $status
      lappend changed [$bterm getName]
      puts "pin_width: [$bterm getName] narrowed to [expr {double($x1 - $x0) / [$block getDbUnitsPerMicron]}] um"
    }
  }
  puts "pin_width: [llength $changed] pins narrowed"
  return $changed
}
