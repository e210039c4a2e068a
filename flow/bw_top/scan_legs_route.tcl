# ============================================================================
# scan_legs_route.tcl
# Scan clock legs trimmed on the global route's parasitics
# ============================================================================

# The tree stage pads each test multiplexer's scan leg so that every
# domain's registers see scan_clk at the same mean time in shift mode
# (flow/bw_top/scan_legs.tcl), on placement parasitics. The leg from the
# scan_clk port to the cfg_clk multiplexer is a long net that repair buffers
# and the route then made faster: at the tree stage cfg_clk's registers were
# the latest domain (735.8 ps in shift mode at SS) and needed no pad, while
# the routed placement I2 clocked them about 210 ps before the core_clk
# registers in shift mode, and 191 register-port paths from cfg_clk to
# core_clk registers missed hold by up to 70.9 ps at SS in sign-off (run
# top_strip). Here the legs are measured again on the global route's
# parasitics and each domain later than the latest by BW_SCAN_LEG_STEP or
# more is padded to it. Legs only gain buffers. Sourced by hold_route.tcl
# after its global route, with the functional constraints read.

namespace eval scan_legs_route {
  variable legs {
    u_core_clk_mux core_clk
    u_fh_clk_mux   fh_clk
    u_cfg_clk_mux  cfg_clk
    u_smp_clk_mux0 smp_clk0
    u_smp_clk_mux1 smp_clk1
    u_smp_clk_mux2 smp_clk2
    u_smp_clk_mux3 smp_clk3
  }
  variable count 0
}

# The register clock pins of each domain, from its own clock in func
proc scan_legs_route::domain_pins {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $pins]} {
    error "scan_legs_route: $clock reaches no register"
  }
  return [dict keys $pins]
}

# Mean arrival in ps of the probe clock on scan_clk at a set of pins, at the
# slow corner, with the multiplexers in shift mode
proc scan_legs_route::shift_mean {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    set found [::clock_arrival::at_vertex $vertex $edge]
    if {[dict exists $found scan_leg_probe slow]} {
      set sum [expr {$sum + [dict get $found scan_leg_probe slow]}]
      incr count
    }
  }
  if {$count == 0} {
    error "scan_legs_route: scan_clk reaches none of [llength $pins] registers in shift mode"
  }
  return [expr {$sum / $count * 1e12}]
}

# Means of every domain in shift mode: a dict of clock to ps
proc scan_legs_route::means {domains} {
  create_clock -name scan_leg_probe -period 10000 -add [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_leg_probe]
  set_case_analysis 1 [get_ports test_mode]
  set means [dict create]
  dict for {clock entry} $domains {
    dict set means $clock [shift_mean [lindex $entry 1]]
  }
  set_case_analysis 0 [get_ports test_mode]
  delete_clock [get_clocks scan_leg_probe]
  return $means
}

# A multiplexer's scan input and those of its copies from the tree builder
# (a cell of the same master on the same functional clock net, which the
# tree stage put on the multiplexer's scan leg, flow/bw_top/scan_legs.tcl).
# Repair after the global route can leave a copy's scan input on a net of
# its own: in run relayout2 the copy of smp_clk3's multiplexer shared the
# leg at the tree stage and no longer at the global route.
proc scan_legs_route::leg_pins {mux} {
  set block [ord::get_db_block]
  set orig [$block findInst $mux.u_mux]
  if {$orig eq "NULL"} {
    error "scan_legs_route: no multiplexer $mux.u_mux"
  }
  set b1 [[$orig findITerm B1] getNet]
  set pins [list $mux.u_mux/B1]
  foreach iterm [[[$orig findITerm A1] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $orig || [[$iterm getMTerm] getName] ne "A1" ||
        [[$inst getMaster] getName] ne [[$orig getMaster] getName]} {
      continue
    }
    if {[[$inst findITerm B1] getNet] ne $b1} {
      puts "scan_legs_route: [$inst getName], a copy of $mux.u_mux, is on a scan input net of its own and is padded apart"
    }
    lappend pins [$inst getName]/B1
  }
  return $pins
}

# Pads the legs; returns the number of buffers added
proc scan_legs_route::trim {cell step} {
  variable legs
  variable count
  if {[namespace which ::clock_arrival::measure] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  set domains [dict create]
  foreach {mux clock} $legs {
    dict set domains $clock [list $mux [domain_pins $clock]]
  }
  set means [means $domains]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  # Inserted on placement parasitics: on the global route's, the resizer
  # legalizes each new buffer, and that crashed here (floating-point
  # exception in Opendp::pointOffMacro). The caller estimates on the route
  # again.
  estimate_parasitics -placement
  dict for {clock entry} $domains {
    set mean [dict get $means $clock]
    set n [expr {int(round(($target - $mean) / $step))}]
    puts [format "scan_legs_route: %-8s registers at %.1f ps in shift mode, target %.1f, %d buffers" \
      $clock $mean $target $n]
    if {$n <= 0} {
      continue
    }
    # The pins on one net are padded together, those on another apart,
    # each by the same count
    set groups [dict create]
    foreach pin [leg_pins [lindex $entry 0]] {
      dict lappend groups [[[$block findITerm $pin] getNet] getName] $pin
    }
    dict for {net pins} $groups {
      set iterm [$block findITerm [lindex $pins 0]]
      lassign [$iterm getAvgXY] ok x y
      for {set i 0} {$i < $n} {incr i} {
        set index [incr count]
        insert_buffer -buffer_cell $cell -load_pins $pins \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name scan_leg_route_$index -net_name scan_leg_route_net_$index
        incr added
      }
    }
  }
  return $added
}

# Prints the means again, after the caller has routed and estimated
proc scan_legs_route::report {label} {
  variable legs
  set domains [dict create]
  foreach {mux clock} $legs {
    dict set domains $clock [list $mux [domain_pins $clock]]
  }
  set means [means $domains]
  set values [dict values $means]
  dict for {clock mean} $means {
    puts [format "scan_legs_route: %s %-8s registers at %.1f ps in shift mode" $label $clock $mean]
  }
  puts [format "scan_legs_route: %s spread of the domain means %.1f ps" $label \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
