# ============================================================================
# route_eco_apply.tcl
# Top ECO on the routed database: hold chains, hold buffers removed, slew
# buffers, and the detailed route's marker nets routed again
# ============================================================================

# Run by ORFS's run target after route_hold.tcl (both modes) and
# flow/common/slew_split.tcl, in a session that does not extract. It reads
#
# - route_hold_plan.txt: 'chain PIN COUNT CELL PORT' lines, a delay chain
#   of COUNT buffers at an endpoint (at the input buffer of PORT where a
#   port launches the path, as shift_hold.tcl places them), and
#   'remove NAME SLACK' lines, hold buffers to take out;
# - slew_split_plan.txt: a new buffer on each net over the slew target;
# - the detailed route's report (5_route_drc.rpt): the nets of its markers
#   lose their wires and are routed again.
#
# New cells are legalized with every other cell held in place. The nets of
# every changed cell lose their wires and the incremental global route
# guides them; then the nets of the markers, of BW_ECO_EXTRA_NETS and of
# the cells within BW_ECO_NEIGHBOUR_UM um (default 0, none) of a new cell,
# clock nets aside, lose their wires too and keep their guides; the
# detailed router routes them all with every other wire in place. (On the
# partition, run relayout4, a 3 um reach took 1,977 nets and counted 14,590
# violations at 80% of the router's first pass, against 585 without it.) The routed database is kept as
# 5_route_pre_eco.odb and replaced.
source $::env(SCRIPTS_DIR)/load.tcl

proc read_plan {file fields} {
  set lines {}
  if {![file exists $file]} {
    error "route_eco_apply: no $file"
  }
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    if {$fields ne "" && [llength $line] ni $fields} {
      error "route_eco_apply: unreadable line in $file: $line"
    }
    lappend lines $line
  }
  close $stream
  return $lines
}
# With BW_ECO_MARKERS_ONLY = 1 no plan is read: the session only routes the
# nets of the detailed route's markers again, and keeps the database as it
# is when the route left none
set markers_only [expr {[info exists ::env(BW_ECO_MARKERS_ONLY)] && $::env(BW_ECO_MARKERS_ONLY)}]
if {$markers_only} {
  set hold_plan  {}
  set split_plan {}
} else {
  set hold_plan  [read_plan $::env(RESULTS_DIR)/route_hold_plan.txt {3 5}]
  set split_plan [read_plan $::env(RESULTS_DIR)/slew_split_plan.txt 5]
}

load_design 5_route.odb 5_route.sdc
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_pre_eco.odb

remove_fillers
array set placed {}
foreach inst [$block getInsts] {
  set placed([$inst getName]) [$inst getLocation]
}

global_route -start_incremental

set touched {}
set new_cells {}
proc touch_net {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}
proc touch_inst {inst} {
  foreach iterm [$inst getITerms] {
    touch_net [$iterm getNet]
  }
}

# ----------------------------------------------------------------------------
# Hold buffers taken out
# ----------------------------------------------------------------------------

# Each buffer's output net is joined to its input net by hand. The
# resizer's remove_buffers, given a list of its cells, took it as one
# unmatched name, went on to strip every buffer and stopped with GRT-0703
# (a scratch copy of run relayout4's top).
set removed 0
foreach line $hold_plan {
  if {[lindex $line 0] ne "remove"} {
    continue
  }
  set name [lindex $line 1]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "route_eco_apply: no hold buffer $name"
  }
  set in_net "NULL"
  set out_net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set in_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set out_net [$iterm getNet]
    }
  }
  if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]]} {
    puts "route_eco_apply: hold buffer $name left in place (a pin on no net, or a port on its output)"
    continue
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    $iterm disconnect
    $iterm connect $in_net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  touch_net $in_net
  incr removed
}
puts "route_eco_apply: $removed hold buffers taken out"

# ----------------------------------------------------------------------------
# Hold chains
# ----------------------------------------------------------------------------

proc port_anchor {name} {
  global block dbu
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "route_eco_apply: no port $name"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
  }
  error "route_eco_apply: port $name drives no placed cell"
}

set chained 0
set index 0
foreach line $hold_plan {
  if {[lindex $line 0] ne "chain"} {
    continue
  }
  lassign $line kind pin_name count cell port
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    error "route_eco_apply: the timer has no pin $pin_name"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "route_eco_apply: no pin $pin_name in the database"
  }
  touch_net [$iterm getNet]
  if {$port ne ""} {
    set location [port_anchor $port]
  } else {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      error "route_eco_apply: pin $pin_name has no location"
    }
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  for {set i 0} {$i < $count} {incr i} {
    incr index
    set inserted [insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index]
    set buffer [$block findInst [get_full_name $inserted]]
    if {$buffer eq "NULL"} {
      error "route_eco_apply: a hold buffer for $pin_name was not inserted"
    }
    lappend new_cells $buffer
    touch_inst $buffer
    incr chained
  }
}
puts "route_eco_apply: $chained hold buffers in chains"

# ----------------------------------------------------------------------------
# Slew buffers
# ----------------------------------------------------------------------------

set index 0
foreach line $split_plan {
  lassign $line net_name master x y loads
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "route_eco_apply: no net $net_name"
  }
  set pins {}
  foreach load $loads {
    lassign $load inst_name mterm
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "route_eco_apply: no cell $inst_name"
    }
    set iterm [$inst findITerm $mterm]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      error "route_eco_apply: $inst_name/$mterm is not on $net_name"
    }
    set pin [get_pins -quiet "$inst_name/$mterm"]
    if {[llength $pin] != 1} {
      error "route_eco_apply: the timer has no pin $inst_name/$mterm"
    }
    lappend pins $pin
  }
  incr index
  set inserted [insert_buffer -buffer_cell $master -load_pins $pins -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name slew_split_$index -net_name slew_split_net_$index]
  set buffer [$block findInst [get_full_name $inserted]]
  if {$buffer eq "NULL"} {
    error "route_eco_apply: the buffer for $net_name was not inserted"
  }
  lappend new_cells $buffer
  touch_inst $buffer
  touch_net $net
  puts "route_eco_apply: [$buffer getName] ($master) on $net_name takes [llength $pins] loads"
}

# ----------------------------------------------------------------------------
# Legalization of the new cells only
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[info exists placed([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [info exists placed([$inst getName])]} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists placed($name)] && $placed($name) ne [$inst getLocation]} {
    error "route_eco_apply: $name moved in legalization"
  }
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Nets routed again
# ----------------------------------------------------------------------------

# The detailed route's markers
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
  error "route_eco_apply: no detailed-route report $report"
}
set marker_nets 0
set later {}
set stream [open $report]
while {[gets $stream line] >= 0} {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  foreach source $sources {
    if {![regexp {^net:(.+)$} $source -> name]} {
      continue
    }
    # The report's list drops the backslashes that the database keeps
    # before a bus bit's brackets
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      error "route_eco_apply: net $name of the report not found"
    }
    if {![dict exists $touched [$net getName]] && ![dict exists $later [$net getName]]} {
      incr marker_nets
    }
    if {![$net isSpecial]} {
      dict set later [$net getName] $net
    }
  }
}
close $stream
puts "route_eco_apply: $marker_nets nets of the detailed route's markers"

# The neighbours of each new cell
set near [expr {[info exists ::env(BW_ECO_NEIGHBOUR_UM)] ? $::env(BW_ECO_NEIGHBOUR_UM) : 0.0}]
set near_dbu [expr {round($near * $dbu)}]
set before [dict size $later]
set boxes {}
foreach cell [expr {$near > 0 ? $new_cells : {}}] {
  set box [$cell getBBox]
  lappend boxes [list [expr {[$box xMin] - $near_dbu}] [expr {[$box yMin] - $near_dbu}] \
    [expr {[$box xMax] + $near_dbu}] [expr {[$box yMax] + $near_dbu}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set b [$inst getBBox]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[$b xMax] >= $x0 && [$b xMin] <= $x1 && [$b yMax] >= $y0 && [$b yMin] <= $y1} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
          dict set later [$net getName] $net
        }
      }
      break
    }
  }
}
puts "route_eco_apply: [expr {[dict size $later] - $before}] nets of cells within $near um of the new cells"

# BW_ECO_EXTRA_NETS names untouched nets that are routed again as well: the
# detailed router can stop on a pin of an untouched net that has no access
# point (DRT-1231)
if {[info exists ::env(BW_ECO_EXTRA_NETS)]} {
  foreach name $::env(BW_ECO_EXTRA_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route_eco_apply: extra net $name not found"
    }
    dict set later $name $net
  }
}

set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_route -end_incremental
# The markers' and the neighbours' nets lose their wires only after the
# global route, and keep their guides: on the partition, with the
# neighbours' wires destroyed ahead of it, the incremental global route had
# not ended after 34 minutes (run relayout4)
set routed [dict size $touched]
dict for {name net} $later {
  if {[dict exists $touched $name]} {
    continue
  }
  incr routed
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "route_eco_apply: $routed nets to route, wires of $destroyed destroyed"
if {$routed == 0} {
  if {!$markers_only} {
    error "route_eco_apply: a plan was read, yet no net is to be routed"
  }
  puts "route_eco_apply: the detailed route left no marker; the database is kept as it is"
  exit
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[info exists ::env(BW_ECO_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(BW_ECO_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
