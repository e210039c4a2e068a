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

report_checks -path_delay max -through $inward  {*}$path_options > $out_dir/setup_into_partitions.rpt
report_checks -path_delay max -through $outward {*}$path_options > $out_dir/setup_out_of_partitions.rpt
report_checks -path_delay min -through $inward  {*}$path_options > $out_dir/hold_into_partitions.rpt
report_checks -path_delay min -through $outward {*}$path_options > $out_dir/hold_out_of_partitions.rpt

# Worst crossing path at every failing endpoint
proc crossing_slack {side pins} {
  set worst 1e30
  set total 0.0
  set count 0
  foreach path_end [find_timing_paths -path_delay $side -through $pins \
                      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
    set slack [sta::time_sta_ui [$path_end slack]]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr count
  }
  return [list $worst $total $count]
}

lassign [crossing_slack max $boundary] cross_setup_wns cross_setup_tns cross_setup_count
lassign [crossing_slack min $boundary] cross_hold_wns cross_hold_tns cross_hold_count

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set lines {}
lappend lines [format "flat %s %s setup WNS %s TNS %s hold WNS %s TNS %s" $mode $corner \
  [in_ps $setup_wns] [in_ps $setup_tns] [in_ps $hold_wns] [in_ps $hold_tns]]
lappend lines [format "flat %s %s crossing setup WNS %s TNS %s (%d endpoints) hold WNS %s TNS %s (%d endpoints)" \
  $mode $corner [in_ps $cross_setup_wns] [in_ps $cross_setup_tns] $cross_setup_count \
  [in_ps $cross_hold_wns] [in_ps $cross_hold_tns] $cross_hold_count]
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
