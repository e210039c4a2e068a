# ============================================================================
# flat_timing.tcl
# Setup and hold of bw_top flat across partitions
# ============================================================================

if {[info exists ::env(LEVEL)] && $::env(LEVEL) ni {"" flat}} {
  puts "FLAT ERROR: flat_timing.tcl times the flat top only, not LEVEL $::env(LEVEL)"
  exit 1
}
source scripts/flat_setup.tcl

proc in_ps {value} {
  if {abs($value) > 1e20} {
    return "none"
  }
  return [format %.1f $value]
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

set path_options {-group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded
  -fields {slew capacitance fanout} -digits 1}

report_checks -path_delay max {*}$path_options > $out_dir/setup.rpt
report_checks -path_delay min {*}$path_options > $out_dir/hold.rpt

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

# ----------------------------------------------------------------------------
# Paths across the partition boundary
# ----------------------------------------------------------------------------

set boundary [get_pins -of_objects [get_cells $partitions]]
set inward   [get_pins -of_objects [get_cells $partitions] -filter "direction == input"]
set outward  [get_pins -of_objects [get_cells $partitions] -filter "direction == output"]
if {[llength $inward] == 0 || [llength $outward] == 0} {
  setup_error "no boundary pins found on $partitions"
}

# Each boundary pin's slack is that of the worst path through it. A
# report_checks -through all boundary pins had not ended after 20 minutes
# on the first routed top (run top_route), so the pins' slacks are read
# instead and the worst are listed.
proc boundary_slack {side pins report} {
  set property [expr {$side eq "max" ? "slack_max" : "slack_min"}]
  # A partition's pin is hierarchical and has no slack of its own: the
  # leaf pins of the partition's port net inside it stand for it (the
  # loads of an input, the driver of an output), and the worst of them
  # gives the pin's slack
  # The clock pins lead into each partition's tree. The slack read there
  # was -5.7 ns in scan shift at SS on the first routed top while no data
  # path missed setup, so it is not a data path's; the cause was not
  # traced. The trees are judged by the clock checks instead
  set rows {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[lindex [split $name /] end] in {core_clk smp_clk}} {
      continue
    }
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      setup_error "no net $name inside the partition behind its pin"
    }
    set worst_pin ""
    foreach leaf [get_pins -quiet -of_objects $net] {
      if {[get_full_name $leaf] eq $name} {
        continue
      }
      set slack [get_property $leaf $property]
      if {![string is double -strict $slack]} {
        setup_error "slack of [get_full_name $leaf] is '$slack'"
      }
      if {abs($slack) > 1e20} {
        continue
      }
      if {$worst_pin eq "" || $slack < $worst_slack} {
        set worst_slack $slack
        set worst_pin [get_full_name $leaf]
      }
    }
    if {$worst_pin ne ""} {
      lappend rows [list $worst_slack $name $worst_pin]
    }
  }
  if {[llength $rows] == 0} {
    setup_error "no boundary pin of $::partitions is timed ($side)"
  }
  set rows [lsort -real -index 0 $rows]
  set handle [open $report w]
  puts $handle "# $property of the partitions' boundary pins, worst first"
  foreach row [lrange $rows 0 99] {
    puts $handle [format "%10.1f  %s  (at %s)" {*}$row]
  }
  close $handle
  set worst 1e30
  set count 0
  foreach row $rows {
    set worst [expr {min($worst, [lindex $row 0])}]
    if {[lindex $row 0] < 0} {
      incr count
    }
  }
  return [list $worst $count [llength $rows]]
}

lassign [boundary_slack max $boundary $out_dir/boundary_setup.rpt] cross_setup_wns cross_setup_count cross_setup_timed
lassign [boundary_slack min $boundary $out_dir/boundary_hold.rpt] cross_hold_wns cross_hold_count cross_hold_timed

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set lines {}
lappend lines [format "flat %s %s setup WNS %s TNS %s hold WNS %s TNS %s" $mode $corner \
  [in_ps $setup_wns] [in_ps $setup_tns] [in_ps $hold_wns] [in_ps $hold_tns]]
lappend lines [format "flat %s %s boundary setup WNS %s (%d of %d timed pins negative) hold WNS %s (%d of %d)" \
  $mode $corner [in_ps $cross_setup_wns] $cross_setup_count $cross_setup_timed \
  [in_ps $cross_hold_wns] $cross_hold_count $cross_hold_timed]
if {$estimate} {
  lappend lines "flat $mode $corner ESTIMATE from placement, not signed off"
}
set failed [expr {$setup_wns < 0 || $hold_wns < 0}]
lappend lines "flat $mode $corner [expr {$failed ? "FAIL" : "PASS"}] (ps, reports in $out_dir)"

set handle [open $out_dir/summary.txt w]
foreach line $lines {
  puts $line
  puts $handle $line
}
close $handle

# Exit 1 is kept for inputs that can't be read or linked
if {$failed} {
  exit 2
}
