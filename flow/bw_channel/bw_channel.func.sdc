# ============================================================================
# bw_channel.func.sdc
# Channel partition constraints, functional mode
# ============================================================================

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period  888.9
set smp_period   8138.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name smp_clk  -period $smp_period  [get_ports smp_clk]

set_clock_uncertainty -setup 25.0  [get_clocks core_clk]
set_clock_uncertainty -setup 244.1 [get_clocks smp_clk]
set_clock_uncertainty -hold  8.0   [get_clocks {core_clk smp_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the test controls low, so the clock gates and scan
# flops pass functional data only.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates and port electricals
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The partition's timing views are written without port drivers, because
# write_timing_model would count the driver into every arc.
if {![info exists ::bw_view_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set smp_edge  [at_mean_arrival smp_clk]

# ----------------------------------------------------------------------------
# core_clk: fill port, register bus and reset
# ----------------------------------------------------------------------------

# Registered at the top and inside the partition within one period
set top_share 520.0

set_input_delay  {*}$core_edge -max $top_share [get_ports {fill_* reg_req reg_write reg_addr* reg_wdata* reg_gain* reg_shift* core_rst_n}]
set_input_delay  {*}$core_edge -min 0.0        [get_ports {fill_* reg_req reg_write reg_addr* reg_wdata* reg_gain* reg_shift* core_rst_n}]
set_output_delay {*}$core_edge -max $top_share [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$core_edge -min 0.0        [get_ports {reg_ack reg_rdata*}]

# ----------------------------------------------------------------------------
# core_clk: buffer banks and twiddle macros
# ----------------------------------------------------------------------------

# Read data leaves the macro 240 ps after its clock, which leads the partition
# registers by 40 ps, and then crosses up to 80 ps of top wire.
set macro_read  280.0

# The macro captures 40 ps early and needs 55 ps of setup, after 80 ps of top
# wire. Hold at FF needs 38 ps after the partition edge, with the lead at 17 ps.
set macro_write 175.0
set macro_hold  -38.0

set_input_delay  {*}$core_edge -max $macro_read  [get_ports {buf*_rd* twd*_rd*}]
set_input_delay  {*}$core_edge -min 0.0          [get_ports {buf*_rd* twd*_rd*}]
set_output_delay {*}$core_edge -max $macro_write [get_ports {buf*_addr* buf*_ce buf*_we buf*_wd* twd*_addr* twd*_ce twd*_we twd*_wd*}]
set_output_delay {*}$core_edge -min $macro_hold  [get_ports {buf*_addr* buf*_ce buf*_we buf*_wd* twd*_addr* twd*_ce twd*_we twd*_wd*}]

# ----------------------------------------------------------------------------
# smp_clk: DFE lane and lane reset
# ----------------------------------------------------------------------------

# The lane ports of the top are at 3,250 ps, with 50 ps of top wire
set lane_budget 3300.0
set lane_reset  4740.0

set_input_delay  {*}$smp_edge -max $lane_budget [get_ports dfe_strobe]
set_input_delay  {*}$smp_edge -min 0.0          [get_ports dfe_strobe]
set_output_delay {*}$smp_edge -max $lane_budget [get_ports {dfe_valid dfe_iq*}]
set_output_delay {*}$smp_edge -min 0.0          [get_ports {dfe_valid dfe_iq*}]

set_input_delay  {*}$smp_edge -max $lane_reset  [get_ports smp_rst_n]
set_input_delay  {*}$smp_edge -min 0.0          [get_ports smp_rst_n]

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

set core_test [expr {0.3 * $core_period}]
set smp_test  [expr {0.3 * $smp_period}]

set_input_delay  {*}$core_edge -max $core_test [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay  {*}$core_edge -min 0.0        [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_edge -max $core_test [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_edge -min 0.0        [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

set_input_delay  {*}$smp_edge  -max $smp_test  [get_ports {scan_in[4]}]
set_input_delay  {*}$smp_edge  -min 0.0        [get_ports {scan_in[4]}]
set_output_delay {*}$smp_edge  -max $smp_test  [get_ports {scan_out[4]}]
set_output_delay {*}$smp_edge  -min 0.0        [get_ports {scan_out[4]}]

# ----------------------------------------------------------------------------
# Crossings between core_clk and smp_clk
# ----------------------------------------------------------------------------

# Core side to lane side: the Gray write pointer, the quasi-static levels
# (lane enable, next_long), the flush request and the core reset flag, each
# into a two-flop synchronizer, and the FIFO entries, which are read only
# once the synchronized write pointer covers them. Bounded to one core_clk
# period so the entries settle before the pointer that qualifies them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]

# Lane side to core side: the Gray read pointer, the Gray skip count, the
# strobe toggle, the flush acknowledge and the lane reset flag, each into a
# two-flop synchronizer. Bounded to one core_clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]
