# ============================================================================
# synth.tcl
# Stand-alone yosys synthesis of the IFFT engine
# ============================================================================

set root [file normalize ../../..]
set lib  $root/build/unit_fft/lib
set out  $env(SYNTH_OUT)
set pkg  $env(SYNTH_PACKAGE)

# Read
yosys read_liberty -lib $lib/SEQ_RVT_SS.lib
yosys read_slang $pkg $root/rtl/bw_clock_gate.sv $root/rtl/bw_fft_adder.sv \
  $root/rtl/bw_fft_product.sv $root/rtl/bw_fft_butterfly.sv $root/rtl/bw_fft_engine.sv \
  --top bw_fft_engine
yosys hierarchy -top bw_fft_engine

# Generic synthesis, without the area-oriented ABC pass that turns the
# prefix adders back into carry chains
yosys synth -flatten -noabc -top bw_fft_engine
yosys opt_clean -purge

# Mapping
yosys dfflibmap -liberty $lib/SEQ_RVT_SS.lib -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* \
  -dont_use SDF* -dont_use ICG*
yosys abc -script $env(FLOW_HOME)/scripts/abc_speed.script -D 889 \
  -liberty $lib/AO_RVT_SS.lib -liberty $lib/OA_RVT_SS.lib \
  -liberty $lib/SIMPLE_RVT_SS.lib -liberty $lib/INVBUF_RVT_SS.lib \
  -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
yosys opt_clean -purge

# Reports
yosys tee -o $out/stat.txt stat -liberty $lib/SEQ_RVT_SS.lib -liberty $lib/AO_RVT_SS.lib \
  -liberty $lib/OA_RVT_SS.lib -liberty $lib/SIMPLE_RVT_SS.lib -liberty $lib/INVBUF_RVT_SS.lib
yosys write_verilog -noattr $out/bw_fft_engine.v
