# ============================================================================
# row_crossing.tcl
# Repeaters in the channels for nets that cross the partition row
# ============================================================================

# The top routes nothing over a partition: global routing gave every gcell
# over the row no capacity on any layer up to M7, and nets with pins on both
# sides of the row were left routed straight across it with overflow (eight
# such nets, 968 of the 1,241 congested gcells after ten extra iterations,
# run top_fence, placement D). Each such net gets a repeater in the channel
# or margin beside the row nearest its pins, half-way up the row, so that
# its route runs through that channel.

source [file join [file dirname [info script]] slices.tcl]

namespace eval row_crossing {
  variable count 0
}

# Row span in dbu: {y_bottom y_top}, and the x centres of the channels and
# of the two margins at the row's ends
proc row_crossing::geometry {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign [partition_size] width height
  set origins [partition_origins]
  set y0 [lindex $origins 0 1]
  set core [$block getCoreArea]
  set centres [list [expr {([$core xMin] / double($dbu) + [lindex $origins 0 0]) / 2.0}]]
  for {set n 0} {$n < 3} {incr n} {
    set east [expr {[lindex $origins $n 0] + $width}]
    set west [lindex $origins [expr {$n + 1}] 0]
    lappend centres [expr {($east + $west) / 2.0}]
  }
  lappend centres [expr {([lindex $origins 3 0] + $width + [$core xMax] / double($dbu)) / 2.0}]
  return [list [expr {round($y0 * $dbu)}] [expr {round(($y0 + $height) * $dbu)}] $centres [expr {$y0 + $height / 2.0}]]
}

# Sides of the row on which a net has pins: a list of "north" and "south".
# A partition pin counts on the edge that it lies on.
proc row_crossing::sides {net bottom top} {
  set sides {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      continue
    }
    if {$y >= $top - 2000} {
      dict set sides north 1
    } elseif {$y <= $bottom + 2000} {
      dict set sides south 1
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box yMin] >= $top} {
        dict set sides north 1
      } elseif {[$box yMax] <= $bottom} {
        dict set sides south 1
      }
    }
  }
  return [dict keys $sides]
}

# Inserts a repeater in the channel nearest the net's driver and returns its
# instance name, or "" if the net does not cross the row
proc row_crossing::repeat {net cell prefix} {
  variable count
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign [geometry] bottom top centres mid_y
  if {[llength [sides $net $bottom $top]] < 2} {
    return ""
  }
  # The driver's place, and the loads on the other side of the row from it
  set driver_x ""
  set driver_y ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      set driver_x $x
      set driver_y $y
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lassign [$bterm getFirstPinLocation] ok x y
      set driver_x $x
      set driver_y $y
    }
  }
  if {$driver_x eq ""} {
    return ""
  }
  set driver_north [expr {$driver_y >= ($bottom + $top) / 2}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set load_north [expr {$y >= ($bottom + $top) / 2}]
    if {$load_north != $driver_north} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  if {![llength $loads]} {
    return ""
  }
  set driver_x [expr {double($driver_x) / $dbu}]
  set best [lindex $centres 0]
  foreach centre $centres {
    if {abs($centre - $driver_x) < abs($best - $driver_x)} {
      set best $centre
    }
  }
  set name ${prefix}[incr count]
  insert_buffer -buffer_cell $cell -load_pins $loads -location [list $best $mid_y] \
    -buffer_name $name -net_name ${name}_net
  return $name
}

# Every signal net that crosses the row, ahead of the flow's repair
proc row_crossing::repeat_signals {cell} {
  set block [ord::get_db_block]
  lassign [geometry] bottom top centres mid_y
  set crossing {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [sides $net $bottom $top]] != 2} {
      continue
    }
    # The clock multiplexers' outputs are the tree builder's roots, and the
    # core_clk trunk takes its sinks from its root's net: those nets are left
    # to the trunk (flow/bw_top/clock_trunk.tcl), which feeds the south tier
    # through a channel itself
    set root 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^u_\w+_clk_mux\d*\.u_mux$} [[$iterm getInst] getName]]} {
        set root 1
      }
    }
    if {!$root} {
      lappend crossing $net
    }
  }
  # Scan stitching edits the netlist through the database after the
  # placer's timing-driven rounds, and insert_buffer then stopped with
  # EST-0104 (inconsistent parasitics state): the estimate is made again
  estimate_parasitics -placement
  set names {}
  foreach net $crossing {
    set name [repeat $net $cell row_repeater_]
    if {$name ne ""} {
      lappend names $name
    }
  }
  puts "row_crossing: [llength $names] signal nets across the partition row, each given a repeater in a channel"
  return $names
}
