# ============================================================================
# dump_boxes.tcl
# Instance outlines of a placed level, for its layout picture
# ============================================================================

# Writes one line per instance, "kind xmin ymin xmax ymax" in um, with kind
# die, partition (a hardened block), macro, hold (a buffer of the top's bulk
# hold chains, flow/bw_top/hold_bulk.tcl) or cell (any other standard cell
# but fill and taps). Read by flow/common/layout_picture.py.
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
close $stream
puts "dump_boxes: $counts"
