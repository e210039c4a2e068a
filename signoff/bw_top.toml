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

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]
