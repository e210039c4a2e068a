# ============================================================================
# bw_channel.scan_shift.sdc
# Channel partition constraints, scan shift mode
# ============================================================================

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set scan_period 10000.0

# The top's test multiplexers pass scan_clk to both clock pins in this mode,
# so one clock is created on both.
create_clock -name scan_clk -period $scan_period [get_ports {core_clk smp_clk}]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0   [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds test_mode and scan_en high, so every scan flop takes SI
# and every clock gate is open. scan_en is held at the scan flops' SE pins
# rather than at its port, because a clock gate (ICGx1) whose SE is a
# constant 1 passes no clock edge in OpenSTA, and the registers behind the
# engine's gate would go untimed. At the gate scan_en stays free, and the
# gate passes the clock as it does with SE at 1. The synthesized netlist has
# no scan flops yet, and leaves scan_en free.
set_case_analysis 1 [get_ports test_mode]

set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops]} {
  # scan_en at every scan flop's SE pin, none at the clock gate
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "direction == input && name == SE"]
}

# ----------------------------------------------------------------------------
# Derates and port electricals
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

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

# The synchronizers' first stages take D from the other domain, whose tree
# reaches scan_clk at another time (hold missed by 101 ps at SS). In this
# mode scan_en holds every scan flop on SI, and the cell's next state
# (SE SI + !SE D) does not depend on D, so D's hold check is dropped here.
# Setup is kept.
set_false_path -hold -to [get_pins {u_sample_fifo/u_*_sync/stage1*/D}]
