# ============================================================================
# scan_stitch.tcl
# Stitch the scan chains by location after global placement
# ============================================================================

# Every SDFH scan flop joins the chain of its clock domain. SCAN_CHAIN_CLOCKS
# names the clock port of each chain in index order, so chain k runs from
# scan_in[k] to the AND gate that drives scan_out[k] with test_mode. A
# domain's flops are split into its chains by x, with equal counts, and each
# chain runs through its part in bands of SCAN_BAND_UM, alternately west to
# east and east to west, so that consecutive flops sit near each other and
# are likely to share a clock-tree leaf.
#
# A synchronizer's first stage is always followed in its chain by its own
# second stage, so that the first stage drives only the second stage and no
# chain ends on a first stage. The chains are written to
# $RESULTS_DIR/scan_chains.json, which the scan shift simulation reads.

namespace eval scan_stitch {
  variable max_flops 2500
}

# The output ITerm that drives a net, or "" for a port or an undriven net
proc scan_stitch::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The input ports that reach a net through combinational cells, clock gates
# and clock multiplexers
proc scan_stitch::source_ports {net depth} {
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ports [$bterm getName]
    }
  }
  if {[llength $ports] > 0 || $depth > 8} {
    return $ports
  }
  set iterm [driver $net]
  if {$iterm eq ""} {
    return $ports
  }
  set inst [$iterm getInst]
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    # A clock gate passes only its clock
    if {[string match ICG* [[$inst getMaster] getName]] && [[$input getMTerm] getName] ne "CLK"} {
      continue
    }
    lappend ports {*}[source_ports [$input getNet] [expr {$depth + 1}]]
  }
  return [lsort -unique $ports]
}

# A net and the nets that buffers drive from it
proc scan_stitch::buffered_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend nets {*}[buffered_nets $out]
      }
    }
  }
  return $nets
}

# The net on an ITerm, created if the pin is unconnected
proc scan_stitch::net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc scan_stitch::run {} {
  variable max_flops
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set clocks $::env(SCAN_CHAIN_CLOCKS)
  set band   [expr {round([expr {[info exists ::env(SCAN_BAND_UM)] ? $::env(SCAN_BAND_UM) : 2.16}] * $dbu)}]
  set domains [lsort -unique $clocks]

  # Scan flops by domain
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  array set domain_of {}
  foreach inst $flops {
    set ports [source_ports [[$inst findITerm CLK] getNet] 0]
    set found {}
    foreach port $ports {
      if {[lsearch -exact $domains $port] >= 0} {
        lappend found $port
      }
    }
    if {[llength $found] != 1} {
      error "scan_stitch: [$inst getName] is clocked from {$ports}, not from one of {$domains}"
    }
    set domain_of([$inst getName]) [lindex $found 0]
  }

  # Synchronizer first stages and their second stages
  array set follower {}
  array set is_second {}
  foreach inst $flops {
    set name [$inst getName]
    if {![regexp {sync/stage1(\\\[[0-9]+\\\])?\$} $name]} {
      continue
    }
    set qn [[$inst findITerm QN] getNet]
    set second ""
    if {$qn ne "NULL"} {
      foreach load [$qn getITerms] {
        set other [$load getInst]
        if {[string match SDFH* [[$other getMaster] getName]] && [[$load getMTerm] getName] eq "D" && $other ne $inst} {
          set second $other
        }
      }
      # One inverter may stand between the stages
      if {$second eq ""} {
        foreach load [$qn getITerms] {
          set other [$load getInst]
          if {![string match INV* [[$other getMaster] getName]]} {
            continue
          }
          set out [[$other findITerm Y] getNet]
          if {$out eq "NULL"} {
            continue
          }
          foreach load2 [$out getITerms] {
            set next [$load2 getInst]
            if {[string match SDFH* [[$next getMaster] getName]] && [[$load2 getMTerm] getName] eq "D"} {
              set second $next
            }
          }
        }
      }
    }
    if {$second eq ""} {
      error "scan_stitch: no second stage found for synchronizer flop $name"
    }
    if {$domain_of([$second getName]) ne $domain_of($name)} {
      error "scan_stitch: synchronizer stages $name and [$second getName] are on different clocks"
    }
    set follower($name) $second
    set is_second([$second getName]) 1
  }

  # Units: a flop, or a synchronizer's two stages in order
  set report_chains {}
  foreach domain $domains {
    set chain_ids {}
    for {set k 0} {$k < [llength $clocks]} {incr k} {
      if {[lindex $clocks $k] eq $domain} {
        lappend chain_ids $k
      }
    }
    set units {}
    set total 0
    foreach inst $flops {
      set name [$inst getName]
      if {$domain_of($name) ne $domain || [info exists is_second($name)]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set members [list $inst]
      if {[info exists follower($name)]} {
        lappend members $follower($name)
      }
      lappend units [list $x $y $members]
      incr total [llength $members]
    }
    if {$total == 0} {
      error "scan_stitch: no scan flop on $domain"
    }

    # Split by x into chains of equal counts
    set units [lsort -integer -index 0 $units]
    set parts [llength $chain_ids]
    set groups {}
    set group {}
    set count 0
    set part 0
    foreach unit $units {
      lappend group $unit
      incr count [llength [lindex $unit 2]]
      if {$part < $parts - 1 && $count >= ($part + 1) * $total / double($parts)} {
        lappend groups $group
        set group {}
        incr part
      }
    }
    lappend groups $group

    foreach k $chain_ids group $groups {
      # Serpentine through bands of y
      set keyed {}
      foreach unit $group {
        set row [expr {[lindex $unit 1] / $band}]
        set x   [lindex $unit 0]
        lappend keyed [list $row [expr {$row % 2 == 0 ? $x : -$x}] [lindex $unit 2]]
      }
      set keyed [lsort -integer -index 1 $keyed]
      set keyed [lsort -integer -index 0 $keyed]
      set chain {}
      foreach unit $keyed {
        lappend chain {*}[lindex $unit 2]
      }
      if {[llength $chain] > $max_flops} {
        error "scan_stitch: chain $k on $domain has [llength $chain] flops, over $max_flops"
      }
      if {[llength $chain] == 0} {
        error "scan_stitch: chain $k on $domain is empty"
      }

      # scan_in[k], through its port buffer, feeds the first flop, and the
      # last flop feeds the AND gate with test_mode ahead of scan_out[k]
      set in_nets [buffered_nets [[$block findBTerm "scan_in\[$k\]"] getNet]]
      set gate [driver [[$block findBTerm "scan_out\[$k\]"] getNet]]
      while {$gate ne "" && [string match BUF* [[[$gate getInst] getMaster] getName]]} {
        set gate [driver [[[$gate getInst] findITerm A] getNet]]
      }
      if {$gate eq ""} {
        error "scan_stitch: scan_out\[$k\] has no driving gate"
      }
      set gate_pin ""
      foreach input [[$gate getInst] getITerms] {
        if {[$input isInputSignal] && [lsearch -exact $in_nets [$input getNet]] >= 0} {
          set gate_pin $input
          set in_net [$input getNet]
        }
      }
      if {$gate_pin eq ""} {
        error "scan_stitch: the gate of scan_out\[$k\] does not read scan_in\[$k\]"
      }
      set previous $in_net
      set names {}
      foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [net_of $block [$inst findITerm QN] "scan_stitch_${k}_[llength $names]"]
        lappend names [$inst getName]
      }
      $gate_pin disconnect
      $gate_pin connect $previous
      set last [lindex $names end]
      if {[regexp {sync/stage1(\\\[[0-9]+\\\])?\$} $last]} {
        error "scan_stitch: chain $k ends on synchronizer first stage $last"
      }
      puts "scan_stitch: chain $k on $domain, [llength $names] flops"
      lappend report_chains [list $k $domain $names]
    }
  }

  # Every scan flop is in exactly one chain
  set stitched 0
  foreach chain $report_chains {
    incr stitched [llength [lindex $chain 2]]
  }
  if {$stitched != [llength $flops]} {
    error "scan_stitch: $stitched flops in chains, [llength $flops] scan flops in the design"
  }

  # Chain record for the scan shift simulation
  set file [open "$::env(RESULTS_DIR)/scan_chains.json" w]
  puts $file "\{\"design\": \"[$block getName]\", \"chains\": \["
  set first_chain 1
  foreach chain [lsort -integer -index 0 $report_chains] {
    lassign $chain k domain names
    if {!$first_chain} {
      puts $file ","
    }
    set first_chain 0
    set quoted {}
    foreach name $names {
      lappend quoted "\"[string map {\\ \\\\ \" \\\"} $name]\""
    }
    puts -nonewline $file "  \{\"index\": $k, \"clock\": \"$domain\", \"length\": [llength $names], \"flops\": \[[join $quoted {, }]\]\}"
  }
  puts $file "\n\]\}"
  close $file
  puts "scan_stitch: [llength $report_chains] chains, $stitched flops"
}

scan_stitch::run
