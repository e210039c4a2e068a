# ============================================================================
# shift_hold.tcl
# Top hold chains for scan shift mode, on the global route
# ============================================================================

# The flow times the functional mode, in which the top's clock domains are
# asynchronous and their crossings carry no hold check. In scan shift every
# domain runs on scan_clk, so the register paths between domains and the
# reset ports into the reset synchronizers are timed as one clock. On the
# routed placement I2, 191 paths from cfg_clk registers into core_clk
# registers missed hold by up to 70.9 ps at SS and fh_rst_n missed removal
# at the fh_clk reset synchronizer by 128.1 ps in shift mode (run
# top_strip). This session reads the scan-shift constraints, routes the
# level globally, gives each endpoint short of the hold margin its delay
# chain in bulk (hold_bulk.tcl), as far as the endpoint's functional setup
# slack allows, legalizes and routes again for the guides. The functional
# setup slack comes from the table that hold_route.tcl writes
# (5_1_grt_setup.txt); an endpoint absent from it has at least
# BW_SETUP_TABLE_PS. The database's SDC stays the functional one.
#
# A path between two domains is chained to a wider margin
# (BW_SHIFT_HOLD_MARGIN) than a path within one domain or from a port
# (HOLD_SLACK_MARGIN),
# since the domains' shift-mode means move apart from the global route's
# estimate to the route: on placement I2 they fell by 37 (fh_clk) to 103 ps
# (cfg_clk) from global route to the routed database at SS (run top_strip).
# A path within one domain runs through the same tree in both modes and was
# given its chain in the functional mode already; at the wider margin for
# every endpoint, placement I3's trial chained 6,942 endpoints with 10,113
# buffers (run top_strip). A path's domains are the test multiplexers that
# its launching and capturing clock pins trace back to. Port paths had the
# wider margin in placement I4: 466 of its 926 chain buffers then stood on
# 124 ingress FIFO registers fed by fh_tdata, round the FIFO macros, where
# its detailed route left all but two of 1,001 markers; with the narrower
# margin the same step gave 651 buffers, 239 of them there (run top_strip,
# global route only). A chain on a path from a port therefore stands at the
# port's input buffer on the die's edge, not at its register.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_tree_built 1
log_cmd read_sdc $::env(BW_SHIFT_SDC_FILE)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set clock_layers M4-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(BW_GRT_CLOCK_LAYERS)]} {
  set clock_layers $::env(BW_GRT_CLOCK_LAYERS)
}
set_routing_layers -clock $clock_layers
set route_args [list -congestion_iterations $::env(BW_GRT_ITERATIONS) -verbose]
if {$::env(BW_GRT_ALLOW_CONGESTION)} {
  lappend route_args -allow_congestion
}

global_route {*}$route_args -congestion_report_file $::env(REPORTS_DIR)/congestion_shift.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "shift_hold: before, scan shift mode"
report_worst_slack -max
report_worst_slack -min
report_tns -min

# Functional setup slack in ps by endpoint name
set table [open $::env(RESULTS_DIR)/5_1_grt_setup.txt]
set func_setup [dict create]
while {[gets $table line] >= 0} {
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
    error "shift_hold: unreadable line in 5_1_grt_setup.txt: $line"
  }
  dict set func_setup [lindex $line 0] [lindex $line 1]
}
close $table
puts "shift_hold: functional setup slack of [dict size $func_setup] endpoints read"

source $::env(BW_PROJECT_DIR)/flow/bw_top/hold_bulk.tcl
set hold_bulk::prefix shift_hold

# The test multiplexer that a clock pin's net traces back to through the
# tree's buffers and inverters, or "port" for a port
set block [ord::get_db_block]
array set mux_of_net {}
proc mux_of_pin {pin} {
  global block mux_of_net
  if {[get_property $pin is_port]} {
    return port
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "shift_hold: no pin [get_full_name $pin] in the database"
  }
  # A partition's or a macro's data pin counts from the clock pin that has
  # a timing arc to it (its timing model's clock-to-output arc)
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] && ![string match *clk* [[$iterm getMTerm] getName]]} {
    set clock_iterm ""
    foreach candidate [$inst getITerms] {
      if {![string match *clk* [[$candidate getMTerm] getName]] || [$candidate getNet] eq "NULL"} {
        continue
      }
      set from [get_pins [$inst getName]/[[$candidate getMTerm] getName]]
      if {[llength [get_timing_edges -from $from -to $pin]]} {
        set clock_iterm $candidate
        break
      }
    }
    if {$clock_iterm eq ""} {
      error "shift_hold: no clock pin of [$inst getName] has an arc to [get_full_name $pin]"
    }
    set iterm $clock_iterm
  }
  set net [$iterm getNet]
  set seen {}
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net eq "NULL"} {
      return none
    }
    set name [$net getName]
    if {[info exists mux_of_net($name)]} {
      set found $mux_of_net($name)
      break
    }
    lappend seen $name
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      set found port
      break
    }
    set inst [$driver getInst]
    if {[string match *_clk_mux* [$inst getName]]} {
      set found [$inst getName]
      break
    }
    set next "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  if {![info exists found]} {
    error "shift_hold: [get_full_name $pin] traces back through 200 nets"
  }
  foreach name $seen {
    set mux_of_net($name) $found
  }
  return $found
}

# The location in um of the first cell that a port drives (its input
# buffer), or an error where the port drives none
proc port_anchor {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "shift_hold: no port $name in the database"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "shift_hold: port $name has no net"
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
  }
  error "shift_hold: port $name drives no placed cell"
}

set margin_within $::env(HOLD_SLACK_MARGIN)
set margin        $::env(BW_SHIFT_HOLD_MARGIN)
# Paths from ports have a margin of their own (BW_SHIFT_PORT_HOLD_MARGIN,
# HOLD_SLACK_MARGIN unless given): fh_tdata into the ingress FIFO's write
# data, chained to 10 ps here, missed shift-mode hold by 31.8 ps at SS on
# the routed top (run relayout2)
set margin_port $margin_within
if {[info exists ::env(BW_SHIFT_PORT_HOLD_MARGIN)] && $::env(BW_SHIFT_PORT_HOLD_MARGIN) ne ""} {
  set margin_port $::env(BW_SHIFT_PORT_HOLD_MARGIN)
}
set margin_most [expr {max($margin, $margin_within, $margin_port)}]
set step_fast  $::env(BW_HOLD_BULK_STEP)
set step_slow  [expr {2.0 * $step_fast}]
set keep       $::env(BW_HOLD_BULK_SETUP_KEEP)
set max_chain  $::env(BW_HOLD_BULK_MAX_CHAIN)
set cell       $::env(BW_HOLD_BULK_CELL)
set done {}
set skipped 0
set worst_skipped 1e9
set within 0
set across 0
foreach path [find_timing_paths -path_delay min -group_path_count 50000 -endpoint_path_count 1 -slack_max $margin_most] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  set slack [get_property $path slack]
  set launch [mux_of_pin [get_property $path startpoint]]
  set capture_pin [get_property $path endpoint_clock_pin]
  set capture [expr {$capture_pin eq "" ? "none" : [mux_of_pin $capture_pin]}]
  if {$launch eq "port"} {
    set path_margin $margin_port
    incr within
  } elseif {$launch eq $capture && $launch ne "none"} {
    set path_margin $margin_within
    incr within
  } else {
    set path_margin $margin
    incr across
  }
  if {$slack >= $path_margin} {
    continue
  }
  set count [expr {int(ceil(($path_margin - $slack) / $step_fast))}]
  set name [get_full_name $pin]
  set setup $::env(BW_SETUP_TABLE_PS)
  if {[dict exists $func_setup $name]} {
    set setup [dict get $func_setup $name]
  }
  set room [expr {int(floor(($setup - $keep) / $step_slow))}]
  set count [expr {min($count, $room, $max_chain)}]
  if {$count <= 0} {
    incr skipped
    set worst_skipped [expr {min($worst_skipped, $slack)}]
    continue
  }
  # A chain on a path from a port stands at the port's input buffer, on
  # the die's edge, since chains at their registers crowded the ingress
  # FIFO macros (see above)
  set anchor_xy {}
  if {$launch eq "port"} {
    set anchor_xy [port_anchor [get_full_name [get_property $path startpoint]]]
  }
  lappend done [list $pin $count $slack $anchor_xy]
}
estimate_parasitics -placement
set buffers 0
set anchored 0
foreach entry $done {
  lassign $entry pin count slack anchor_xy
  hold_bulk::chain $pin $count $cell $anchor_xy
  incr buffers $count
  if {[llength $anchor_xy]} {
    incr anchored $count
  }
}
puts "shift_hold: $across endpoints short of $margin ps across domains, $within within one domain (margin $margin_within ps) or from ports (margin $margin_port ps)"
puts "shift_hold: [llength $done] endpoints chained with $buffers buffers, $skipped left for want of functional setup slack (worst $worst_skipped ps)"
puts "shift_hold: $anchored of those buffers at the input buffers of ports"

detailed_placement
check_placement -verbose
pin_access
global_route {*}$route_args -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
estimate_parasitics -global_routing
puts "shift_hold: after, scan shift mode"
report_worst_slack -max
report_worst_slack -min
report_tns -min
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
