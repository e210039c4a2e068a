# ============================================================================
# scan_legs.tcl
# Scan clock legs balanced at the registers
# ============================================================================

# In shift mode scan_clk reaches every register through the test multiplexer
# of its domain and then that domain's tree. Each multiplexer's scan input is
# delayed so that every domain's registers see scan_clk at the same mean
# time, that of the latest domain, at the slow corner. The means are measured
# in shift mode itself: test_mode is held at 1 for the measure, so a probe
# clock on scan_clk passes every multiplexer. An earlier form took the
# functional tree depth below a multiplexer from the scan leg's own arrival,
# which counted the leg's wire twice; the cfg_clk registers then saw scan_clk
# 1.5 ns after the mean, and scan-shift hold failed by as much (run
# top_route). Sourced after the tree is built and repaired, with the
# functional SDC read.

set scan_legs {
  u_core_clk_mux core_clk
  u_fh_clk_mux   fh_clk
  u_cfg_clk_mux  cfg_clk
  u_smp_clk_mux0 smp_clk0
  u_smp_clk_mux1 smp_clk1
  u_smp_clk_mux2 smp_clk2
  u_smp_clk_mux3 smp_clk3
}
set ::scan_leg_cell BUFx2_ASAP7_75t_R
set leg_probe 4

# Register clock pins of each domain, from its own clock in functional mode
proc domain_pins {clock} {
  lassign [clock_arrival::measure $clock] name pins means
  if {![dict size $pins]} {
    error "scan_legs: $clock reaches no register"
  }
  return [dict keys $pins]
}

# Mean arrival of scan_clk at a domain's registers at the slow corner, in ps,
# with the shift-mode multiplexers selected
proc shift_mean {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set edge [clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    set found [clock_arrival::at_vertex $vertex $edge]
    if {[dict exists $found scan_leg_probe slow]} {
      set sum [expr {$sum + [dict get $found scan_leg_probe slow]}]
      incr count
    }
  }
  if {$count == 0} {
    error "scan_legs: scan_clk reaches none of [llength $pins] registers in shift mode"
  }
  return [expr {$sum / $count * 1e12}]
}

# The tree builder copies a test clock multiplexer where its sinks lie apart
# (clone_1_u_smp_clk_mux3.u_mux carried three of lane 3's four reset flops,
# run relayout), and the copy took scan_clk ahead of the scan leg, so those
# flops saw scan_clk 322.7 ps early in shift mode. A copy is a cell of the
# same master whose A1 input is on the multiplexer's functional clock net.
# Each copy's B1 is put on the multiplexer's own scan input net, and the leg
# buffers then drive both, so the copy's sinks see scan_clk as late as the
# multiplexer's.
proc mux_copies {mux} {
  set block [ord::get_db_block]
  set orig [$block findInst $mux.u_mux]
  if {$orig eq "NULL"} {
    error "scan_legs: no multiplexer $mux.u_mux"
  }
  set a1 [[$orig findITerm A1] getNet]
  set b1 [[$orig findITerm B1] getNet]
  set copies {}
  foreach iterm [$a1 getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $orig || [[$iterm getMTerm] getName] ne "A1"} {
      continue
    }
    if {[[$inst getMaster] getName] ne [[$orig getMaster] getName]} {
      continue
    }
    set pin [$inst findITerm B1]
    if {[$pin getNet] ne $b1} {
      $pin disconnect
      $pin connect $b1
    }
    lappend copies [$inst getName]
  }
  return $copies
}

# A chain of buffers ahead of a multiplexer's scan input and its copies',
# placed at the multiplexer's pin
proc add_leg_buffers {pins count} {
  set block [ord::get_db_block]
  set iterm [$block findITerm [lindex $pins 0]]
  lassign [$iterm getAvgXY] ok x y
  set dbu [$block getDbUnitsPerMicron]
  for {set i 0} {$i < $count} {incr i} {
    set index [incr ::scan_leg_count]
    insert_buffer -buffer_cell $::scan_leg_cell -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name scan_leg_$index -net_name scan_leg_net_$index
  }
}

set ::scan_leg_count 0
set domains [dict create]
set leg_pins [dict create]
foreach {mux clock} $scan_legs {
  set pins [list $mux.u_mux/B1]
  foreach copy [mux_copies $mux] {
    puts "scan_legs: $copy is a copy of $mux.u_mux, and shares its scan leg"
    lappend pins $copy/B1
  }
  dict set leg_pins $clock $pins
  dict set domains $clock [list $mux [domain_pins $clock]]
}

create_clock -name scan_leg_probe -period 10000 -add [get_ports scan_clk]
set_propagated_clock [get_clocks scan_leg_probe]
set_case_analysis 1 [get_ports test_mode]

set means [dict create]
dict for {clock entry} $domains {
  dict set means $clock [shift_mean [lindex $entry 1]]
}
set target [tcl::mathfunc::max {*}[dict values $means]]
dict for {clock mean} $means {
  puts [format "scan_legs: %-8s registers at %.1f ps in shift mode, target %.1f" $clock $mean $target]
}

dict for {clock entry} $domains {
  lassign $entry mux pins
  set pin    [dict get $leg_pins $clock]
  set before [dict get $means $clock]
  set need   [expr {$target - $before}]
  if {$need < 10.0} {
    puts [format "scan_legs: %-8s no delay needed" $clock]
    continue
  }

  # The first buffers measure the delay of one, the rest make up the need
  set first [expr {min($leg_probe, max(1, int($need / 20.0)))}]
  add_leg_buffers $pin $first
  set after [shift_mean $pins]
  set step  [expr {($after - $before) / $first}]
  if {$step <= 0.0} {
    error "scan_legs: $first buffers ahead of $pin did not delay $clock ($before -> $after ps)"
  }
  set rest  [expr {max(0, int(round(($need - ($after - $before)) / $step)))}]
  add_leg_buffers $pin $rest
  set final [shift_mean $pins]
  puts [format "scan_legs: %-8s %.1f -> %.1f ps with %d buffers (%.1f ps each), need %.1f" \
    $clock $before $final [expr {$first + $rest}] $step $need]
}

set_case_analysis 0 [get_ports test_mode]
delete_clock [get_clocks scan_leg_probe]
puts "scan_legs: $::scan_leg_count buffers on the scan legs"
