# ============================================================================
# route_hold.tcl
# Top hold ECO on the routed database: timing tables and the plan
# ============================================================================

# Run by ORFS's run target after the threshold-voltage ECO, twice: first
# with BW_ECO_MODE = func, then with BW_ECO_MODE = scan_shift, each against
# extracted parasitics of the slow and fast corners. Each session writes
# route_hold_<mode>.txt: the worst hold slack through the output of each
# hold buffer (the names that scripts/report_targets.tcl counts), the setup
# slack of each endpoint under BW_SETUP_TABLE_PS, and the endpoints short of
# the hold margin. The scan-shift session then reads both tables and writes
# route_hold_plan.txt for route_eco_apply.tcl:
#
# - chain: a delay chain at each endpoint short of BW_ROUTE_HOLD_MARGIN ps
#   (default 10; BW_ROUTE_PORT_HOLD_MARGIN, default 25, where a port
#   launches the path) in either mode, of BW_HOLD_BULK_STEP ps a buffer at FF, as
#   far as the endpoint's setup slack in both modes allows, a buffer's delay
#   at SS taken as twice that at FF (as hold_bulk.tcl sizes them). Run
#   relayout3's routed top missed scan-shift hold by 15.8 ps at FF on 36
#   cfg_clk registers into core_clk registers and by 3.1 ps at SS on a port
#   path, where the global route had estimated them met.
# - remove: hold buffers whose worst hold slack in both modes is at least
#   BW_HOLD_REMOVE_SLACK ps (default 45, against about 26 ps for one buffer
#   at SS), one in each chain of hold buffers, largest slack first, until
#   the hold buffers' share of the standard-cell area is
#   BW_HOLD_SHARE_TARGET percent (default 9.7) or no candidate is left. The
#   hold margin of 20 ps left run relayout3's top at 10.06% against at most
#   10%, and the chains were sized on the global route's parasitics.
#
# No session writes the database: the extraction rewrites its wires (see
# flow/common/vt_eco.tcl).

# The database is read without the flow's SDC, which is the functional
# one: a session that read the scan-shift SDC over it crashed in the
# timer's input delays (run relayout4)
set mode $::env(BW_ECO_MODE)
if {$mode eq "func"} {
  set sdc_file $::env(BW_SDC_FILE)
} elseif {$mode eq "scan_shift"} {
  set sdc_file $::env(BW_SHIFT_SDC_FILE)
} else {
  error "route_hold: unknown mode $mode"
}
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
log_cmd read_sdc $sdc_file
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/route_hold.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/route_hold.spef
}

set margin       [expr {[info exists ::env(BW_ROUTE_HOLD_MARGIN)] ? $::env(BW_ROUTE_HOLD_MARGIN) : 10.0}]
# Paths from ports have a wider margin: on run relayout3's routed top,
# sign-off read fh_tkeep[5] into the ingress FIFO's stage register at
# -3.1 ps in scan shift at SS, where this session read more than 10 ps
set port_margin  [expr {[info exists ::env(BW_ROUTE_PORT_HOLD_MARGIN)] ? $::env(BW_ROUTE_PORT_HOLD_MARGIN) : 25.0}]
set remove_slack [expr {[info exists ::env(BW_HOLD_REMOVE_SLACK)] ? $::env(BW_HOLD_REMOVE_SLACK) : 45.0}]
set share_target [expr {[info exists ::env(BW_HOLD_SHARE_TARGET)] ? $::env(BW_HOLD_SHARE_TARGET) : 9.7}]
set setup_table  $::env(BW_SETUP_TABLE_PS)
set hold_pattern {^(.*[/.])?(hold[0-9]+|eco_hold[^/.]*|hold_bulk_[0-9]+|shift_hold_[0-9]+)$}

puts "route_hold: $mode, before"
report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]
set table [open $::env(RESULTS_DIR)/route_hold_$mode.txt w]

# Worst hold slack through each hold buffer's output
set buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp $hold_pattern $name] || [[$inst getMaster] isBlock]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [[$iterm getMTerm] getName]
    }
  }
  if {$output eq ""} {
    error "route_hold: hold buffer $name has no output"
  }
  set pin [get_pins -quiet "$name/$output"]
  if {[llength $pin] != 1} {
    error "route_hold: the timer has no pin $name/$output"
  }
  set slack [get_property $pin slack_min]
  if {$slack eq "" || ![string is double -strict $slack]} {
    error "route_hold: no hold slack at $name/$output"
  }
  puts $table [list buffer $name $slack]
  incr buffers
}

# Setup slack of the endpoints under the table's bound
set setups 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_table] {
  puts $table [list setup [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  incr setups
}

# Endpoints short of the hold margin, with the port that launches them
set shorts 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {max($margin, $port_margin)}]] {
  set endpoint [get_property $path endpoint]
  set start [get_property $path startpoint]
  set from_port [get_property $start is_port]
  if {[get_property $path slack] >= ($from_port ? $port_margin : $margin)} {
    continue
  }
  if {[get_property $endpoint is_port]} {
    puts "route_hold: output port [get_full_name $endpoint] short of the margin ([get_property $path slack] ps), left to the port budget"
    continue
  }
  set port [expr {$from_port ? [get_full_name $start] : ""}]
  puts $table [list short [get_full_name $endpoint] [get_property $path slack] $port]
  incr shorts
}
close $table
puts "route_hold: $mode: $buffers hold buffers, $setups endpoints under $setup_table ps of setup slack, $shorts endpoints short of $margin ps of hold ($port_margin ps from ports)"

if {$mode ne "scan_shift"} {
  exit
}

# ----------------------------------------------------------------------------
# The plan, from both tables
# ----------------------------------------------------------------------------

proc read_table {file} {
  set result [dict create buffer {} setup {} short {}]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set kind [lindex $line 0]
    switch -- $kind {
      buffer -
      setup {
        if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
          error "route_hold: unreadable line in $file: $line"
        }
        dict set result $kind [lindex $line 1] [lindex $line 2]
      }
      short {
        if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]]} {
          error "route_hold: unreadable line in $file: $line"
        }
        dict set result short [lindex $line 1] [lrange $line 2 3]
      }
      default {
        error "route_hold: unreadable line in $file: $line"
      }
    }
  }
  close $stream
  return $result
}
set tables [dict create]
foreach m {func scan_shift} {
  set file $::env(RESULTS_DIR)/route_hold_$m.txt
  if {![file exists $file]} {
    error "route_hold: no $file (run the func session first)"
  }
  dict set tables $m [read_table $file]
}

# Chains: one entry per endpoint short in either mode
set step_fast $::env(BW_HOLD_BULK_STEP)
set step_slow [expr {2.0 * $step_fast}]
set keep      $::env(BW_HOLD_BULK_SETUP_KEEP)
set max_chain $::env(BW_HOLD_BULK_MAX_CHAIN)
set cell      $::env(BW_HOLD_BULK_CELL)
set shorts [dict create]
foreach m {func scan_shift} {
  dict for {pin entry} [dict get $tables $m short] {
    lassign $entry slack port
    if {![dict exists $shorts $pin] || [lindex [dict get $shorts $pin] 0] > $slack} {
      dict set shorts $pin [list $slack $port]
    }
  }
}
set chains {}
set chain_buffers 0
set left 0
dict for {pin entry} $shorts {
  lassign $entry slack port
  set count [expr {int(ceil((($port eq "" ? $margin : $port_margin) - $slack) / $step_fast))}]
  set setup $setup_table
  foreach m {func scan_shift} {
    if {[dict exists $tables $m setup $pin]} {
      set setup [expr {min($setup, [dict get $tables $m setup $pin])}]
    }
  }
  set room [expr {int(floor(($setup - $keep) / $step_slow))}]
  set count [expr {min($count, $room, $max_chain)}]
  if {$count <= 0} {
    puts "route_hold: left [lindex $pin 0] (hold $slack ps) for want of setup slack ($setup ps)"
    incr left
    continue
  }
  lappend chains [list chain $pin $count $cell $port]
  incr chain_buffers $count
}
puts "route_hold: [llength $chains] endpoints chained with $chain_buffers buffers, $left left"

# Areas as scripts/report_targets.tcl counts them
proc is_standard {master} {
  if {[$master isBlock]} {
    return 0
  }
  set type [$master getType]
  return [expr {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}}]
}
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_standard $master]} {
    continue
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $hold_pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
set chain_area [expr {$chain_buffers * [master_area [[ord::get_db] findMaster $cell]]}]
set cell_area [expr {$cell_area + $chain_area}]
set hold_area [expr {$hold_area + $chain_area}]
puts [format "route_hold: hold buffers %.2f of %.2f um2 (%.2f %%) with the chains" $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]

# The hold buffers that drive or are driven by a hold buffer form a chain
proc hold_neighbours {inst} {
  global hold_pattern
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set o [$other getInst]
      if {$o ne $inst && [regexp $hold_pattern [$o getName]]} {
        lappend found $o
      }
    }
  }
  return $found
}

# Removal candidates, largest slack first
set candidates {}
dict for {name slack} [dict get $tables scan_shift buffer] {
  if {![dict exists $tables func buffer $name]} {
    error "route_hold: hold buffer $name is in one table only"
  }
  set worst [expr {min($slack, [dict get $tables func buffer $name])}]
  if {$worst >= $remove_slack} {
    lappend candidates [list $name $worst]
  }
}
set candidates [lsort -real -decreasing -index 1 $candidates]
puts "route_hold: [llength $candidates] hold buffers with at least $remove_slack ps of hold slack in both modes"

set removals {}
array set blocked {}
foreach entry $candidates {
  if {100.0 * $hold_area / $cell_area <= $share_target} {
    break
  }
  lassign $entry name worst
  if {[info exists blocked($name)]} {
    continue
  }
  set inst [$block findInst $name]
  # Single input, single output, both on nets
  set ok 1
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      set ok 0
    }
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  if {!$ok || $inputs != 1} {
    continue
  }
  # The whole chain is blocked once one of its buffers goes
  set queue [list $inst]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[info exists blocked([$current getName])]} {
      continue
    }
    set blocked([$current getName]) 1
    lappend queue {*}[hold_neighbours $current]
  }
  lappend removals [list remove $name $worst]
  set area [master_area [$inst getMaster]]
  set cell_area [expr {$cell_area - $area}]
  set hold_area [expr {$hold_area - $area}]
}
puts [format "route_hold: %d hold buffers to remove; hold buffers then %.2f of %.2f um2 (%.2f %%), target %.2f %%" \
  [llength $removals] $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}] $share_target]

set stream [open $::env(RESULTS_DIR)/route_hold_plan.txt w]
foreach line [concat $chains $removals] {
  puts $stream $line
}
close $stream
file copy -force $::env(RESULTS_DIR)/route_hold_plan.txt $::env(REPORTS_DIR)/route_hold_plan.txt
