# ============================================================================
# slew_split_apply.tcl
# Slew ECO on the routed database: the buffers and their routes
# ============================================================================

# Run by ORFS's run target after slew_split.tcl, in a session that does not
# extract. Each line of slew_split_plan.txt names a net, a buffer master, a
# location in database units and the loads that the new buffer takes. The
# buffers are inserted and legalized with every other cell held in place;
# the split nets lose their wires, the incremental global route guides them
# and the new nets, and the detailed router routes them with the other wires
# in place. The routed database is kept as 5_route_pre_split.odb and
# replaced; with no net in the plan it is left as it is.
source $::env(SCRIPTS_DIR)/load.tcl

set plan_file $::env(RESULTS_DIR)/slew_split_plan.txt
if {![file exists $plan_file]} {
  error "slew_split_apply: no $plan_file (run slew_split.tcl first)"
}
set stream [open $plan_file]
set plan {}
while {[gets $stream line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 5} {
    error "slew_split_apply: unreadable line in $plan_file: $line"
  }
  lappend plan $line
}
close $stream
if {![llength $plan]} {
  puts "slew_split_apply: no net in the plan, 5_route.odb left as it is"
  exit
}

load_design 5_route.odb 5_route.sdc
set db    [ord::get_db]
set block [ord::get_db_block]
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_pre_split.odb

remove_fillers

# Cells as routed
array set placed {}
foreach inst [$block getInsts] {
  set placed([$inst getName]) [$inst getLocation]
}

global_route -start_incremental

set touched {}
set new_buffers {}
set index 0
foreach line $plan {
  lassign $line net_name master x y loads
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "slew_split_apply: no net $net_name"
  }
  if {[$db findMaster $master] eq "NULL"} {
    error "slew_split_apply: no master $master"
  }
  set pins {}
  foreach load $loads {
    lassign $load inst_name mterm
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "slew_split_apply: no cell $inst_name"
    }
    set iterm [$inst findITerm $mterm]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      error "slew_split_apply: $inst_name/$mterm is not on $net_name"
    }
    set pin [get_pins -quiet "$inst_name/$mterm"]
    if {[llength $pin] != 1} {
      error "slew_split_apply: the timer has no pin $inst_name/$mterm"
    }
    lappend pins $pin
  }
  incr index
  # insert_buffer appends a number to the names that it is given
  set inserted [insert_buffer -buffer_cell $master -load_pins $pins -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name slew_split_$index -net_name slew_split_net_$index]
  set buffer [$block findInst [get_full_name $inserted]]
  if {$buffer eq "NULL"} {
    error "slew_split_apply: the buffer for $net_name was not inserted"
  }
  set buffer_name [$buffer getName]
  lappend new_buffers $buffer
  foreach iterm [$buffer getITerms] {
    set n [$iterm getNet]
    if {$n ne "NULL" && ![$n isSpecial]} {
      dict set touched [$n getName] $n
    }
  }
  dict set touched [$net getName] $net
  puts "slew_split_apply: $buffer_name ($master) on $net_name takes [llength $pins] loads"
}

# Only the new cells move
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
    error "slew_split_apply: $name moved in legalization"
  }
}
check_placement -verbose

# BW_SPLIT_NEIGHBOUR_UM (default 0, none) routes again the nets of the
# cells within that distance of a new buffer, clock nets aside. On run
# relayout4 a 3 um reach took 1,977 nets and counted 14,590 violations at
# 80% of the router's first pass, against 585 with the split nets alone;
# the DRT-1231 stop that it was meant for came from a scan-enable net far
# from any new buffer (see BW_SPLIT_EXTRA_NETS below).
set near [expr {[info exists ::env(BW_SPLIT_NEIGHBOUR_UM)] ? $::env(BW_SPLIT_NEIGHBOUR_UM) : 0.0}]
set near_dbu [expr {round($near * [$block getDbUnitsPerMicron])}]
set neighbours 0
set nearby {}
foreach buffer [expr {$near > 0 ? $new_buffers : {}}] {
  set box [$buffer getBBox]
  set x0 [expr {[$box xMin] - $near_dbu}]
  set x1 [expr {[$box xMax] + $near_dbu}]
  set y0 [expr {[$box yMin] - $near_dbu}]
  set y1 [expr {[$box yMax] + $near_dbu}]
  foreach inst [$block getInsts] {
    set b [$inst getBBox]
    if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && ![dict exists $touched [$net getName]]} {
        dict set nearby [$net getName] $net
        incr neighbours
      }
    }
  }
}
puts "slew_split_apply: $neighbours nets of cells within $near um of the new buffers"

# BW_SPLIT_EXTRA_NETS names untouched nets that are routed again as well:
# the detailed router can stop on a pin of an untouched net that has no
# access point (DRT-1231). On run relayout4's partition it stopped so twice
# on the scan-enable pin of xform_cycles[13], whose net (net10045) no change
# had touched, 60 um from the nearest new buffer
if {[info exists ::env(BW_SPLIT_EXTRA_NETS)]} {
  foreach name $::env(BW_SPLIT_EXTRA_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "slew_split_apply: extra net $name not found"
    }
    dict set touched $name $net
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
# The neighbours' nets lose their wires only after the global route and
# keep their guides: with their wires destroyed ahead of it, the
# incremental global route had not ended after 34 minutes (run relayout4)
dict for {name net} $nearby {
  if {[dict exists $touched $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "slew_split_apply: [expr {[dict size $touched] + [dict size $nearby]}] nets to route, wires of $destroyed destroyed"

# BW_SPLIT_WHOLE_REROUTE = 1 destroys every signal wire, and the level is
# routed again from its guides. On run relayout4's partition the partial
# reroute stopped three times with DRT-1231, each time on a pin of a net
# that no change had touched and far from any new buffer (a scan-enable
# pin, then an XNOR's input in the router's second pass), while the
# level's own detailed route had found access to every pin. The whole
# reroute came clean in 22 passes (78 min on 14 threads) and mended the 8
# planned nets, but other nets took new routes: 17 pins over 0.32 ns in the
# flow's extraction (worst 0.444 ns, u_fft_engine/place8237/A), and a
# partial second round on that database stopped with DRT-1231 again
# (fill_read_data[48] SI, u_fft_engine/held_table[3][10] SE). The stage is
# left out of the flow by default (flow/flow.mk).
if {[info exists ::env(BW_SPLIT_WHOLE_REROUTE)] && $::env(BW_SPLIT_WHOLE_REROUTE)} {
  set all 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr all
    }
  }
  puts "slew_split_apply: whole reroute, wires of $all more nets destroyed"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_split_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
