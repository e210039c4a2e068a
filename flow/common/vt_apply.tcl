# ============================================================================
# vt_apply.tcl
# Threshold-voltage swaps made on the routed database
# ============================================================================

# Run by ORFS's run target after vt_eco.tcl, in a session of its own that
# neither extracts nor times, so that the routed wires are written back as
# they were read. Each line of vt_eco_swaps.txt names a cell, its master
# and its SLVT master. The routed database is kept as 5_route_pre_vt.odb and
# replaced; with no swap listed it is left as it is.
source $::env(SCRIPTS_DIR)/load.tcl

set list_file $::env(RESULTS_DIR)/vt_eco_swaps.txt
if {![file exists $list_file]} {
  error "vt_apply: no $list_file (run vt_eco.tcl first)"
}
set stream [open $list_file]
set swaps {}
while {[gets $stream line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 3} {
    error "vt_apply: unreadable line in $list_file: $line"
  }
  lappend swaps $line
}
close $stream
if {![llength $swaps]} {
  puts "vt_apply: no swap listed, 5_route.odb left as it is"
  exit
}

load_design 5_route.odb 5_route.sdc
set db    [ord::get_db]
set block [ord::get_db_block]
foreach swap $swaps {
  lassign $swap name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "vt_apply: no cell $name"
  }
  if {[[$inst getMaster] getName] ne $from} {
    error "vt_apply: $name is a [[$inst getMaster] getName], not a $from"
  }
  set master [$db findMaster $to]
  if {$master eq "NULL"} {
    error "vt_apply: no master $to"
  }
  $inst swapMaster $master
}
puts "vt_apply: [llength $swaps] cells swapped to SLVT"
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_pre_vt.odb
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
