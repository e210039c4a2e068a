# ============================================================================
# report_place.tcl
# Placed timing, cell counts and Vt share of a level
# ============================================================================

# Run by ORFS's run target. REPORT_SOURCE names the odb stem, and REPORT_SDC
# the SDC where the stage writes none of its own.
source $::env(SCRIPTS_DIR)/load.tcl
set sdc [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : "$::env(REPORT_SOURCE).sdc"}]
load_design $::env(REPORT_SOURCE).odb $sdc
estimate_parasitics -placement

# Timing at SS (setup) and FF (hold)
foreach clock [all_clocks] {
  set name [get_name $clock]
  set path [find_timing_paths -group_path_count 1 -path_delay max -to $clock -corner slow]
  set slack [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "none"}]
  puts "report_place: clock $name setup_wns $slack"
}
puts "report_place: setup_wns [worst_slack -corner slow -max] setup_tns [total_negative_slack -corner slow -max]"
puts "report_place: hold_wns [worst_slack -corner fast -min] hold_tns [total_negative_slack -corner fast -min]"
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -format full_clock_expanded

# Cells by kind and threshold voltage
set counts [dict create LVT 0 RVT 0 SLVT 0]
set cells 0
set flops 0
set area  0.0
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
    incr flops
  }
  switch -glob [$master getName] {
    *_SL    { dict incr counts SLVT }
    *_L     { dict incr counts LVT }
    *_R     { dict incr counts RVT }
  }
}
puts [format "report_place: cells %d flops %d area_um2 %.1f" $cells $flops $area]
dict for {vt count} $counts {
  puts [format "report_place: vt %s %d %.1f%%" $vt $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
}
