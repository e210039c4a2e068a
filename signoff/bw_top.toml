# ============================================================================
# bw_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = ["signoff/bw_top.limits.toml", "signoff/bw_top.bumps.toml"]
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
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress_fifo.read_gray", "u_ingress_fifo.read_ptr[6]", "u_ingress_fifo.write_gray"]
reason = "Gray-coded ingress FIFO pointers between fh_clk and core_clk, taken through bw_sync; synthesis merges the read pointer's top bit with the equal top bit of its Gray code"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.cfg_request", "u_regs.core_ack"]
reason = "four-phase request and acknowledge of the register bus between cfg_clk and core_clk, each taken through bw_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.hold_write", "u_regs.hold_addr", "u_regs.hold_wdata", "u_regs.read_data"]
reason = "register request fields held while cfg_request is up and read on core_clk only once the synchronized request is seen; read data held while core_ack is up and taken on cfg_clk after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_ingress_fifo.status_array"]
reason = "status words of the ingress FIFO written on fh_clk and read on core_clk only at entries that the synchronized write pointer shows written"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["cfg_rst_n", "core_rst_n", "fh_rst_n", "smp_rst_n*"]
reason = "each asynchronous reset input is asserted asynchronously and released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_cfg_rst_pipe.rst_n_out", "u_core_rst_pipe.rst_n_out", "u_fh_rst_pipe.rst_n_out"]
reason = "a domain's released reset reaches another domain only through that domain's reset synchronizer, for the resets across the register bus and the ingress FIFO"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["scan_in*"]
reason = "scan inputs pass straight to the partitions' scan_in pins and are not selected while scan_en is low; the functional-mode false path from scan_in rests on the testbench, which drives random scan_in in every functional run"

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

[timing]
max_delay_ns = 8.5
