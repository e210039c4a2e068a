# ============================================================================
# dump_boxes.tcl
# Instance outlines of a placed level, for its layout picture
# ============================================================================

# Writes one line per instance, "kind xmin ymin xmax ymax" in um, with kind
# die, partition (a hardened block), macro, hold (a buffer of the top's bulk
# hold chains, flow/bw_top/hold_bulk.tcl) or cell (any other standard cell
# but fill and taps), and marker for each detailed-route marker when
# BOXES_MARKERS names the router's report. Read by
# flow/common/layout_picture.py.
read_db $::env(BOXES_ODB)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set stream [open $::env(BOXES_OUT) w]
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
set die [$block getDieArea]
puts $stream "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {[$master isBlock]} {
    set kind [expr {[string match fake* [$master getName]] ? "macro" : "partition"}]
  } elseif {[string match CORE* $type] && ![$master isFiller] && $type ne "CORE_WELLTAP" && $type ne "CORE_SPACER"} {
    set kind [expr {[string match hold_bulk_* [$inst getName]] ? "hold" : "cell"}]
  } else {
    continue
  }
  set box [$inst getBBox]
  puts $stream "$kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  dict incr counts $kind
}
# Detailed-route markers from the router's report (BOXES_MARKERS, optional),
# each drawn at least 3 um wide so that it shows at the die's scale
if {[info exists ::env(BOXES_MARKERS)] && $::env(BOXES_MARKERS) ne ""} {
  set report [open $::env(BOXES_MARKERS)]
  set markers 0
  while {[gets $report line] >= 0} {
    if {![string match *bbox* $line]} {
      continue
    }
    if {![regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x0 y0 x1 y1]} {
      error "dump_boxes: unparsed marker line: $line"
    }
    set cx [expr {($x0 + $x1) / 2.0}]
    set cy [expr {($y0 + $y1) / 2.0}]
    set hx [expr {max(1.5, ($x1 - $x0) / 2.0)}]
    set hy [expr {max(1.5, ($y1 - $y0) / 2.0)}]
    puts $stream [format "marker %.3f %.3f %.3f %.3f" [expr {$cx - $hx}] [expr {$cy - $hy}] [expr {$cx + $hx}] [expr {$cy + $hy}]]
    incr markers
  }
  close $report
  dict set counts marker $markers
}
close $stream
puts "dump_boxes: $counts"
