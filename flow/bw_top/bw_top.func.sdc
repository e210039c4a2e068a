# ============================================================================
# bw_top.func.sdc
# Top-level constraints, functional mode
# ============================================================================

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 888.9
set fh_period   2560.0
set cfg_period  5000.0
set smp_period  8138.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fh_clk   -period $fh_period   [get_ports fh_clk]
create_clock -name cfg_clk  -period $cfg_period  [get_ports cfg_clk]
foreach lane {0 1 2 3} {
  create_clock -name smp_clk$lane -period $smp_period [get_ports smp_clk$lane]
}

set smp_clocks [get_clocks {smp_clk0 smp_clk1 smp_clk2 smp_clk3}]

set_clock_uncertainty -setup 25.0  [get_clocks core_clk]
set_clock_uncertainty -setup 76.8  [get_clocks fh_clk]
set_clock_uncertainty -setup 150.0 [get_clocks cfg_clk]
set_clock_uncertainty -setup 244.1 $smp_clocks
set_clock_uncertainty -hold  8.0   [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: every test multiplexer passes its functional clock, the
# reset synchronizers act, and the scan flops take functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
set core_edge [at_mean_arrival core_clk]
set fh_edge   [at_mean_arrival fh_clk]
set cfg_edge  [at_mean_arrival cfg_clk]

# ----------------------------------------------------------------------------
# fh_clk: fronthaul stream
# ----------------------------------------------------------------------------

set fh_budget 1150.0

set_input_delay  {*}$fh_edge -max $fh_budget [get_ports {fh_tdata* fh_tkeep* fh_tlast fh_tvalid}]
set_input_delay  {*}$fh_edge -min 0.0        [get_ports {fh_tdata* fh_tkeep* fh_tlast fh_tvalid}]
set_output_delay {*}$fh_edge -max $fh_budget [get_ports fh_tready]
set_output_delay {*}$fh_edge -min 0.0        [get_ports fh_tready]

# ----------------------------------------------------------------------------
# cfg_clk: register port
# ----------------------------------------------------------------------------

set cfg_budget 2500.0

set_input_delay  {*}$cfg_edge -max $cfg_budget [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay  {*}$cfg_edge -min 0.0         [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$cfg_edge -max $cfg_budget [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$cfg_edge -min 0.0         [get_ports {cfg_ack cfg_rdata*}]

# ----------------------------------------------------------------------------
# smp_clk<n>: DFE lanes
# ----------------------------------------------------------------------------

set lane_budget 3250.0

foreach lane {0 1 2 3} {
  set lane_edge [at_mean_arrival smp_clk$lane]
  set_input_delay  {*}$lane_edge -max $lane_budget [get_ports dfe${lane}_strobe]
  set_input_delay  {*}$lane_edge -min 0.0          [get_ports dfe${lane}_strobe]
  set_output_delay {*}$lane_edge -max $lane_budget [get_ports "dfe${lane}_valid dfe${lane}_iq*"]
  set_output_delay {*}$lane_edge -min 0.0          [get_ports "dfe${lane}_valid dfe${lane}_iq*"]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset port has 30% of its domain's period as budget. It is asserted
# asynchronously into its own reset synchronizer, so its paths are bounded
# to one period of the domain after the registers' mean clock arrival, and
# the raw reset has no hold check because the synchronizer retimes the
# release. The bound adds the mean arrival because the port's input delay
# counts from it while -ignore_clock_latency drops it at the capture side;
# a bound of one period alone left about 30 ps for the port's wire.
set reset_ports [dict create \
  core_rst_n core_clk fh_rst_n fh_clk cfg_rst_n cfg_clk \
  smp_rst_n0 smp_clk0 smp_rst_n1 smp_clk1 smp_rst_n2 smp_clk2 smp_rst_n3 smp_clk3]

# The latest corner's mean where a session holds several corners
proc latest_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set latest 0.0
  dict for {corner mean} $means {
    set latest [expr {max($latest, [sta::time_sta_ui $mean])}]
  }
  return $latest
}

# Reset synchronizer inputs, bounded with no hold check
dict for {port clock} $reset_ports {
  set period [get_property [get_clocks $clock] period]
  set_input_delay {*}[at_mean_arrival $clock] -max [expr {0.3 * $period}] [get_ports $port]
  set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports $port]
  set_max_delay [expr {[latest_mean_arrival $clock] + $period}] -ignore_clock_latency -from [get_ports $port]
  set_false_path -hold -from [get_ports $port]
}

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# Scan chains by clock: 0 and 1 core_clk, 2 fh_clk, 3 cfg_clk, 4 to 7 the
# lanes' reset pipelines on smp_clk<n>, then per channel four core_clk chains
# and one smp_clk chain
proc chain_clock {chain} {
  if {$chain < 2} {
    return core_clk
  }
  if {$chain == 2} {
    return fh_clk
  }
  if {$chain == 3} {
    return cfg_clk
  }
  if {$chain < 8} {
    return "smp_clk[expr {$chain - 4}]"
  }
  set lane [expr {($chain - 8) / 5}]
  return [expr {($chain - 8) % 5 == 4 ? "smp_clk$lane" : "core_clk"}]
}

for {set chain 0} {$chain < 28} {incr chain} {
  set clock  [chain_clock $chain]
  set edge   [at_mean_arrival $clock]
  set budget [expr {0.3 * [get_property [get_clocks $clock] period]}]
  set_input_delay  {*}$edge -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$edge -min 0.0     [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$edge -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$edge -min 0.0     [get_ports "scan_out\[$chain\]"]
}

# scan_in reaches only the SI pins of scan flops and the scan_out gates,
# neither of which is selected with scan_en and test_mode at 0. The SI setup
# arc has no condition, so without this the timer would time the partition
# chains' inputs across the die in this mode. The testbench drives scan_in at
# random through every functional run.
set_false_path -from [get_ports {scan_in[*]}]

set core_test [expr {0.3 * $core_period}]
set_input_delay {*}$core_edge -max $core_test [get_ports {test_mode scan_en}]
set_input_delay {*}$core_edge -min 0.0        [get_ports {test_mode scan_en}]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Ingress FIFO, fh_clk to core_clk: the Gray write pointer and the fh reset
# flag, each into a two-flop synchronizer. The words cross inside the
# two-clock fakeregfile. Bounded to one core_clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fh_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fh_clk] -to [get_clocks core_clk]

# Ingress FIFO, core_clk to fh_clk: the Gray read pointer and the core reset
# flag, each into a two-flop synchronizer. Bounded to one core_clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fh_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fh_clk]

# Register handshake, cfg_clk to core_clk: the request level into a
# synchronizer, and the address and write data, held by the request until
# the acknowledge. Bounded to one core_clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Register handshake, core_clk to cfg_clk: the acknowledge level into a
# synchronizer, and the read data, held until the request falls. Bounded
# to one core_clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
