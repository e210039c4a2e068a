# ============================================================================
# scan_swap.tcl
# Replace every DFFHQN with its SDFH scan twin
# ============================================================================

# Each scan flop's SE goes to scan_en and its SI to its own QN until the
# chains are stitched after global placement.

proc connect_pin {inst pin net} {
  if {$net ne "NULL"} {
    [$inst findITerm $pin] connect $net
  }
}

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[123])_} $name {SDFH\1_} scan_name]} {
    continue
  }
  set scan_master [$db findMaster $scan_name]
  set inst_name   [$inst getName]
  set clock_net   [[$inst findITerm CLK] getNet]
  set data_net    [[$inst findITerm D] getNet]
  set output_net  [[$inst findITerm QN] getNet]

  $inst rename "${inst_name}_unscanned"
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  odb::dbInst_destroy $inst

  connect_pin $scan_inst CLK $clock_net
  connect_pin $scan_inst D   $data_net
  connect_pin $scan_inst QN  $output_net
  connect_pin $scan_inst SE  $scan_en
  connect_pin $scan_inst SI  $output_net
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFFHQ* [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "scan_swap: $swapped flops swapped to SDFH, $left plain DFFHQ flops left"
if {$left > 0} {
  error "scan_swap: plain flops remain after the swap"
}
