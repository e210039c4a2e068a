# ============================================================================
# sta.tcl
# Placed timing estimate of the synthesized engine at SS
# ============================================================================

set root [file normalize ../../..]
set lib  $root/build/unit_fft/lib

foreach name {SEQ AO OA SIMPLE INVBUF} {
  read_liberty $lib/${name}_RVT_SS.lib
}
read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $env(SYNTH_OUT)/bw_fft_engine.v
link_design bw_fft_engine

# Core clock, in ps as the libraries are
create_clock -name core_clk -period 888.9 [get_ports clk]
set_clock_uncertainty 50 [get_clocks core_clk]

# Interfaces
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 100 -clock core_clk $inputs
set_input_delay 240 -clock core_clk [get_ports {twd0_rd* twd1_rd*}]
set_output_delay 100 -clock core_clk [all_outputs]
set_load 2 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs

# Rough placement so that high-fanout nets get buffered
initialize_floorplan -utilization 40 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
source $env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.6
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_max_fanout 16 [current_design]
repair_design
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 1 -fields {net fanout}
report_tns
report_wns
report_design_area

write_db $env(SYNTH_OUT)/placed.odb

# Worst endpoints by register
foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1] {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {$slack < 0} {
    set cell [get_cells -of_objects [get_pins $pin]]
    set q_pin [get_pins [get_full_name $cell]/Q]
    if {[catch {set net [get_full_name [get_nets -of_objects $q_pin]]}]} {
      set net [get_full_name $cell]
    }
    puts "violation $slack $net"
  }
}
