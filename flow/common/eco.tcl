# ============================================================================
# eco.tcl
# Timing ECO on the routed database
# ============================================================================

# Run by ORFS's run target after detailed routing. Repairs the hold and setup
# misses left after routing against extracted parasitics of both corners,
# legalizes only the new and resized cells, and reroutes their nets. The
# routed database is kept as 5_2_route_pre_eco.odb and replaced.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(BW_SDC_FILE)
set_propagated_clock [all_clocks]
# As after the tree: scan_en is freed so that shift paths get hold repair,
# and its own paths are not repaired, since both sign-off modes hold it
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)
orfs_write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
remove_fillers

# Extracted parasitics for every corner
proc read_extracted {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  # The corners are those that the flow's Liberty reader defined
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}
read_extracted eco_before

puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# Block pins of an illegal width are narrowed, and their nets rerouted
source $::env(BW_PROJECT_DIR)/flow/common/pin_width.tcl
set narrowed_nets {}
foreach name [pin_width::narrow] {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net ne "NULL"} {
    lappend narrowed_nets $net
  }
}

# Cells as routed
set block [ord::get_db_block]
array set placed {}
foreach inst [$block getInsts] {
  set placed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Level-specific additions to the constraints, for the flow's repairs only
if {[info exists ::env(BW_REPAIR_CONSTRAINTS)] && $::env(BW_REPAIR_CONSTRAINTS) ne ""} {
  source $::env(BW_REPAIR_CONSTRAINTS)
}

# Repairs
global_route -start_incremental

# Every output port gets a buffer of its own where logic drives it
# directly (the scan outputs' gates after stitching)
source $::env(BW_PROJECT_DIR)/flow/common/port_buffers.tcl
set port_buffer BUFx4_ASAP7_75t_R
if {[info exists ::env(BW_PORT_BUFFER)]} {
  set port_buffer $::env(BW_PORT_BUFFER)
}
# BW_ECO_REPAIRS names the repairs that run, of ports, design, hold and
# setup (all four unless given). The partition's slew misses after the
# threshold-voltage ECO (flow/common/vt_eco.tcl) take only 'design'.
set repairs {ports design hold setup}
if {[info exists ::env(BW_ECO_REPAIRS)]} {
  set repairs $::env(BW_ECO_REPAIRS)
}
puts "eco: repairs $repairs"
if {"ports" in $repairs} {
  set port_buffers [port_buffers::insert $port_buffer eco_port_buf_]
  puts "eco: $port_buffers output ports buffered"
}
if {"design" in $repairs} {
  repair_design -verbose
}
if {"hold" in $repairs} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
if {"setup" in $repairs} {
  repair_timing -setup -verbose
}

# Only new and resized cells move
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock]} {
    continue
  }
  if {![info exists placed($name)] || [lindex $placed($name) 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $changed] new or resized cells"

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [info exists placed([$inst getName])]} {
    $inst setPlacementStatus PLACED
  }
}

# Reroute the nets of every cell that changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists placed($name)] && [lindex $placed($name) 0] eq [[$inst getMaster] getName] && [lindex $placed($name) 1] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $narrowed_nets {
  dict set touched [$net getName] $net
}

# With BW_ECO_RIPUP_DRC set, the nets named in the detailed router's last
# report are routed again from scratch as well
set drc_nets 0
if {[info exists ::env(BW_ECO_RIPUP_DRC)] && $::env(BW_ECO_RIPUP_DRC)} {
  set report $::env(REPORTS_DIR)/5_route_drc.rpt
  if {![file exists $report]} {
    error "eco: no detailed-route report $report"
  }
  set unresolved {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      # The router prints names unescaped; the database escapes the
      # brackets of a bus bit in a flattened module, and the hierarchy
      # separator of a name made inside one
      set net "NULL"
      foreach map {{} {[ \\[ ] \\]} {[ \\[ ] \\] / \\/}} {
        set net [$block findNet [string map $map $name]]
        if {$net ne "NULL"} {
          break
        }
      }
      if {$net eq "NULL"} {
        lappend unresolved $name
        continue
      }
      if {[$net isSpecial]} {
        continue
      }
      if {![dict exists $touched [$net getName]]} {
        incr drc_nets
      }
      dict set touched [$net getName] $net
    }
  }
  close $stream
  if {[llength $unresolved]} {
    error "eco: [llength $unresolved] nets of the report not found, first [lindex $unresolved 0]"
  }
}
puts "eco: $drc_nets nets from the detailed-route report"

# BW_ECO_EXTRA_NETS names untouched nets that are routed again as well: the
# detailed router can stop on a pin of an untouched net that has no access
# point (DRT-1231) once new cells stand beside it
set extra_nets 0
if {[info exists ::env(BW_ECO_EXTRA_NETS)]} {
  foreach name $::env(BW_ECO_EXTRA_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: extra net $name not found"
    }
    dict set touched [$net getName] $net
    incr extra_nets
  }
}
puts "eco: $extra_nets extra nets named"
global_route -end_incremental

# Every signal wire is destroyed and the whole level is routed again from
# the guides, which the incremental global route has just brought up to
# date. Rerouting only the touched nets failed both ways it was tried: with
# the guides of all nets kept, the first pass of the partition's ECO reached
# over a million violations partway, and with only the touched nets guided
# the router stopped in its first pass with DRT-1231 (a scan-enable pin of a
# register that no edit had touched has no access point) on a copy of the
# routed partition where three two-pin nets alone had been destroyed (run
# channel_route). A third try on the fifth partition pass, after the
# threshold-voltage ECO, with repair_design alone (22 buffers, 43 nets
# touched) and the guides of the other routed nets cleared, counted
# 1,349,653 violations at 30% of the router's first pass, at 25.8 GB, and
# was stopped (run channel_route). Set BW_ECO_PARTIAL = 1 for the partial
# reroute.
set partial [expr {[info exists ::env(BW_ECO_PARTIAL)] && $::env(BW_ECO_PARTIAL)}]
set destroyed 0
if {$partial} {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  set unguided 0
  foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
      incr unguided
    }
  }
  puts "eco: partial reroute, [dict size $touched] nets touched, guides cleared on $unguided routed nets"
} else {
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: whole reroute, [dict size $touched] nets touched, wires of $destroyed nets destroyed"
}

# The routing layers are those that the floorplan set in the database
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

read_extracted eco_after
puts "eco: after"
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
