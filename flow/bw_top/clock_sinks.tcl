# ============================================================================
# clock_sinks.tcl
# A buffer at each far register clock pin of the top
# ============================================================================

# The tree builder clusters a register that stands far from the rest of its
# leaf into that leaf: u_regs.u_core_rst_sync.stage1 read 96.7 ps of clock
# slew at TT on the routed placement I2, against 60 ps (run top_strip), and
# 98.2 ps at SS on placement I3's global route. Each register clock pin of
# the top whose slew at the slow corner is over the given limit gets a
# clock buffer of its own at the pin. Partition and macro clock pins are
# left alone: their branches are balanced by clock_trunk.tcl and
# macro_clocks.tcl. Sourced by hold_route.tcl on the global route's
# parasitics, before the hold chains, since the buffer delays the register.

namespace eval clock_sinks {
  variable count 0
}

proc clock_sinks::buffer {limit cell} {
  variable count
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::worst_slack_cmd max
  set far {}
  set blocks {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend blocks [$master getName]
      }
    }
  }
  set unmapped 0
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $blocks} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      incr unmapped
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend far [list $pin $slew]
    }
  }
  # Inserted on placement parasitics, as scan_legs_route.tcl explains; the
  # caller estimates on the route again
  estimate_parasitics -placement
  foreach entry $far {
    lassign $entry pin slew
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] ok x y
    set index [incr count]
    insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_sink_$index -net_name clock_sink_net_$index
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock_sinks: [get_full_name $pin] has no net after its buffer"
    }
    $net setSigType CLOCK
    puts [format "clock_sinks: %s at %.1f ps, buffered" [get_full_name $pin] $slew]
  }
  if {$unmapped} {
    error "clock_sinks: $unmapped register clock pins not found in the database"
  }
  return [llength $far]
}
