# ============================================================================
# hold_bulk.tcl
# Hold delay chains at the endpoints, sized in bulk
# ============================================================================

# The macros hang on the top's tree and their write data comes from the
# partitions' registers, so at FF thousands of short partition-to-macro
# paths miss hold by about the same amount. The resizer's hold repair on the
# global route's parasitics adds one buffer a round and reroutes after each:
# placement F's took 1,300 rounds (about 1.5 hours) on 3,108 endpoints and
# was stopped at -41.2 ps (run top_strip). Here each endpoint short of the
# margin gets its whole chain at once, sized from its slack and the delay of
# one buffer at FF (BW_HOLD_BULK_STEP), as far as its setup slack at SS
# allows, a buffer's delay at SS being taken as twice that at FF. Sourced by
# hold_route.tcl, which times on a global route and routes again after.

namespace eval hold_bulk {
  variable count 0
  # Names of the buffers and nets; a later session sets its own prefix
  variable prefix hold_bulk
}

# Slack of an endpoint pin in ps, for the worst corner of a delay kind
proc hold_bulk::pin_slack {pin kind} {
  set path [lindex [find_timing_paths -path_delay $kind -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

# Endpoints short of the margin at hold: {pin slack} pairs, ports left out
proc hold_bulk::short {margin} {
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 50000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    lappend found [list $pin [get_property $path slack]]
  }
  return $found
}

# anchor, if given, is an {x y} location in um for the chain's buffers
proc hold_bulk::chain {pin count cell {anchor_xy {}}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "hold_bulk: no pin [get_full_name $pin] in the database"
  }
  # A macro pin's chain stands at its net's driver, which for the write
  # data is a partition pin on the partition's edge: placed at the macro
  # pins, the 8,369 buffers of placement G filled the narrow pin channels
  # between the macro pairs, and the detailed route stalled there near
  # 11,700 violations (run top_strip)
  set anchor $iterm
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && $driver ne ""} {
      set anchor $driver
    }
  }
  lassign [$anchor getAvgXY] ok x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {[llength $anchor_xy] == 2} {
    set location $anchor_xy
  }
  for {set i 0} {$i < $count} {incr i} {
    set index [incr hold_bulk::count]
    insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
      -buffer_name ${hold_bulk::prefix}_$index -net_name ${hold_bulk::prefix}_net_$index
  }
}

# One round: returns {pin count slack_before} for each chained endpoint
proc hold_bulk::round {margin cell step_fast step_slow setup_keep max_chain} {
  set done {}
  set skipped 0
  foreach entry [short $margin] {
    lassign $entry pin slack
    set count [expr {int(ceil(($margin - $slack) / $step_fast))}]
    set setup [pin_slack $pin max]
    if {$setup ne ""} {
      set room [expr {int(floor(($setup - $setup_keep) / $step_slow))}]
      set count [expr {min($count, $room)}]
    }
    set count [expr {min($count, $max_chain)}]
    if {$count <= 0} {
      incr skipped
      continue
    }
    lappend done [list $pin $count $slack]
  }
  # Inserted after every endpoint is sized, so that no chain changes
  # another endpoint's slack before it is read. The buffers go in on
  # placement parasitics: on the global route's, each insertion updated the
  # route's estimate, and a first round of about 3,000 endpoints had not
  # ended after 15 minutes (run top_strip). The caller routes the new nets
  # and estimates on the route again.
  estimate_parasitics -placement
  foreach entry $done {
    lassign $entry pin count
    chain $pin $count $cell
  }
  puts "hold_bulk: [llength $done] endpoints chained, $skipped left for want of setup slack"
  return $done
}
