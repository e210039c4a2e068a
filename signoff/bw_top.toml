# ============================================================================
# bw_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/bw_top.limits.toml"
design  = "designs/bw_top.json"

[files]
synth = "build/bw_top/results/asap7/bw_top/base/1_2_yosys.v"
odb   = "build/bw_top/results/asap7/bw_top/base/6_final.odb"
gds   = "build/bw_top/results/asap7/bw_top/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/bw_top/bw_top.func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["flow/bw_top/bw_top.scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# The routed channel partition: abstract, GDS and one timing view per corner
[[macro]]
name = "bw_channel"
lef  = "build/bw_channel/results/asap7/bw_channel/base/bw_channel.lef"
gds  = "build/bw_channel/results/asap7/bw_channel/base/6_final.gds"

[macro.lib]
slow    = "build/bw_channel/results/asap7/bw_channel/base/bw_channel_slow.lib"
typical = "build/bw_channel/results/asap7/bw_channel/base/bw_channel_typical.lib"
fast    = "build/bw_channel/results/asap7/bw_channel/base/bw_channel_fast.lib"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

[timing]
max_delay_ns = 8.138
