# ============================================================================
# bw_channel.toml
# Sign-off configuration of the channel partition
# ============================================================================

include = "signoff/bw_channel.limits.toml"
design  = "designs/bw_channel.json"

[files]
synth = "build/bw_channel/results/asap7/bw_channel/base/1_2_yosys.v"
odb   = "build/bw_channel/results/asap7/bw_channel/base/6_final.odb"
gds   = "build/bw_channel/results/asap7/bw_channel/base/6_final.gds"
