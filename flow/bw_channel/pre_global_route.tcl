# ============================================================================
# pre_global_route.tcl
# Global routing capacity per layer of the partition
# ============================================================================

# The pins of the macro pairs and of the twiddle column crowd the vertical
# layers along the north and south edges. The derating is lowered there
# for global routing only, so that placement kept its own spread.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.15

# The routed sixth pass read up to 0.383 ns of slew at SS where the repair
# after global routing had aimed at 0.29 (nets of 70 to 121 pins on placement
# buffers, such as the 121 AO32 select pins of net8407, run relayout). This
# repair aims at 0.24 ns.
set_max_transition 240 [current_design]

# The scan_en port: the func constraints hold it by case analysis, so the
# placement's port buffering passed it by and it met logic with no buffer of
# its own (sign-off's port_buffers item, run relayout). It gets one here,
# placed by the port and legalized before the global route.
set scan_en_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set scan_en_drives_buffer 0
foreach iterm [$scan_en_net getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [llength [$scan_en_net getITerms]] == 1} {
    set scan_en_drives_buffer 1
  }
}
if {!$scan_en_drives_buffer} {
  set scan_en_box [[[ord::get_db_block] findBTerm scan_en] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 2000, ([$scan_en_box xMin] + [$scan_en_box xMax]) / 2)) / double($dbu)}]
  set y [expr {max([$core yMin], min([$core yMax] - 2000, ([$scan_en_box yMin] + [$scan_en_box yMax]) / 2)) / double($dbu)}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$scan_en_net getName] \
    -location [list $x $y] -buffer_name scan_en_port_buf -net_name scan_en_port_net
  detailed_placement
  puts "pre_global_route: scan_en port buffer at $x $y"
}
