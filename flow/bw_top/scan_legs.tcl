# ============================================================================
# scan_legs.tcl
# Scan clock legs balanced at the registers
# ============================================================================

# In shift mode scan_clk reaches every register through the test multiplexer
# of its domain and then that domain's tree. The core_clk tree is the longest,
# so its multiplexer is fed directly and every other multiplexer's scan input
# is delayed by the difference between the core_clk registers' mean arrival
# and its own domain's, at the slow corner. Sourced after the tree is built
# and repaired, with the functional SDC read.

set scan_legs {
  u_fh_clk_mux   fh_clk
  u_cfg_clk_mux  cfg_clk
  u_smp_clk_mux0 smp_clk0
  u_smp_clk_mux1 smp_clk1
  u_smp_clk_mux2 smp_clk2
  u_smp_clk_mux3 smp_clk3
}
set ::scan_leg_cell BUFx2_ASAP7_75t_R
set leg_probe 4

# Mean register arrival of a clock at the slow corner, in ps
proc slow_mean {clock} {
  lassign [clock_arrival::measure $clock] name pins means
  if {![dict exists $means slow]} {
    error "scan_legs: no slow-corner arrival for $clock"
  }
  return [expr {[dict get $means slow] * 1e12}]
}

# Late arrival of scan_clk at a pin at the slow corner, in ps
proc leg_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found [clock_arrival::edges $vertex rise max]
  foreach key [dict keys $found] {
    if {[lindex $key 0] eq "scan_leg_probe" && [lindex $key 1] eq "slow"} {
      return [expr {[dict get $found $key] * 1e12}]
    }
  }
  error "scan_legs: scan_clk does not reach $pin"
}

# A chain of buffers ahead of a pin, placed at the pin
proc add_leg_buffers {pin count tag} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin]
  lassign [$iterm getAvgXY] ok x y
  set dbu [$block getDbUnitsPerMicron]
  for {set i 0} {$i < $count} {incr i} {
    set index [incr ::scan_leg_count]
    insert_buffer -buffer_cell $::scan_leg_cell -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name scan_leg_$index -net_name scan_leg_net_$index
  }
}

set ::scan_leg_count 0
create_clock -name scan_leg_probe -period 10000 -add [get_ports scan_clk]
set_propagated_clock [get_clocks scan_leg_probe]

set core_mean [slow_mean core_clk]
set core_leg  [leg_arrival u_core_clk_mux.u_mux/B1]
puts [format "scan_legs: core_clk registers at %.1f ps, core scan leg %.1f ps" $core_mean $core_leg]

foreach {mux clock} $scan_legs {
  set pin    $mux.u_mux/B1
  set mean   [slow_mean $clock]
  set before [leg_arrival $pin]
  set need   [expr {($core_mean - $core_leg) - ($mean - $before)}]
  if {$need < 10.0} {
    puts [format "scan_legs: %-8s registers at %.1f ps, no delay needed" $clock $mean]
    continue
  }

  # The first buffers measure the delay of one, the rest make up the need
  set first [expr {min($leg_probe, max(1, int($need / 20.0)))}]
  add_leg_buffers $pin $first $clock
  set after [leg_arrival $pin]
  set step  [expr {($after - $before) / $first}]
  set rest  [expr {max(0, int(round(($need - ($after - $before)) / $step)))}]
  add_leg_buffers $pin $rest $clock
  set final [leg_arrival $pin]
  puts [format "scan_legs: %-8s registers at %.1f ps, leg %.1f -> %.1f ps with %d buffers (%.1f ps each), need %.1f" \
    $clock $mean $before $final [expr {$first + $rest}] $step $need]
}

delete_clock [get_clocks scan_leg_probe]
puts "scan_legs: $::scan_leg_count buffers on the scan legs"
