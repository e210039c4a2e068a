# ============================================================================
# bw_top.scan_shift.sdc
# Top-level constraints, scan shift mode
# ============================================================================

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set scan_period 10000.0

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0   [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: test_mode selects scan_clk in every test multiplexer and holds
# the reset synchronizers released, and scan_en shifts every chain. The top
# level's own netlist has no clock gate, so scan_en is held at its port. In
# a netlist with the partitions' clock gates (ICGx1, which passes no clock
# edge in OpenSTA with SE at a constant 1) it is held at the scan flops' SE
# pins instead and left free at the gates.
set_case_analysis 1 [get_ports test_mode]

set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
  # scan_en at every scan flop's SE pin, none at the clock gates
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "direction == input && name == SE"]
} else {
  # scan_en at its port, with no clock gate behind it
  set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Derates and port electricals
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram and fakeregfile views are typical only, so they get 10%
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set shift_budget 3000.0

set_input_delay  {*}$scan_edge -max $shift_budget [all_inputs -no_clocks]
set_input_delay  {*}$scan_edge -min 0.0           [all_inputs -no_clocks]
set_output_delay {*}$scan_edge -max $shift_budget [all_outputs]
set_output_delay {*}$scan_edge -min 0.0           [all_outputs]

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

# The data synchronizers' first stages (bw_sync in the ingress FIFO and the
# register block) take D from another domain, whose tree reaches scan_clk
# at another time: at FF the fh_clk registers see it about 150 ps before
# the core_clk registers beside the FIFO, and the gray-code inputs missed
# hold by up to 30.8 ps at global route after their chains (placement I5,
# run top_strip). These stages are scan flops (SDFHx1). In this mode
# scan_en holds every scan flop on SI, and the cell's next state
# (SE SI + !SE D) does not depend on D, so D's hold check is dropped here,
# as in the partition's scan-shift constraints. Setup is kept. The reset
# synchronizers of the top's ports are not scan flops and keep theirs.
# Before the scan flops replace the registers (the synthesized netlist) the
# stages are plain flops and keep their check.
set sync_stages [get_cells {u_ingress_fifo.u_*_sync.stage1* u_regs.u_*_sync.stage1*}]
if {![llength $sync_stages]} {
  error "bw_top.scan_shift.sdc: no synchronizer first stages"
}
set scan_stages [get_cells -filter "ref_name =~ SDFH*" $sync_stages]
if {[llength $scan_stages] && [llength $scan_stages] != [llength $sync_stages]} {
  error "bw_top.scan_shift.sdc: [llength $scan_stages] of [llength $sync_stages] synchronizer first stages are scan flops"
}
if {[llength $scan_stages]} {
  set_false_path -hold -to [get_pins -of_objects $scan_stages -filter "direction == input && name == D"]
}
