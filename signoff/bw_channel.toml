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

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/bw_channel/bw_channel.func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["flow/bw_channel/bw_channel.scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Registers that synthesis merged
# ----------------------------------------------------------------------------

[[retimed]]
registers = ["adm_accept", "count_prb_written", "engine_bank_we[1]",
             "engine_bank_we[2]", "engine_bank_we[3]", "output_bank_addr[0]",
             "output_bank_addr[10]", "output_bank_addr[11]",
             "output_bank_addr[12]", "output_bank_addr[13]",
             "output_bank_addr[14]", "output_bank_addr[15]",
             "output_bank_addr[16]", "output_bank_addr[17]",
             "output_bank_addr[18]", "output_bank_addr[19]",
             "output_bank_addr[1]", "output_bank_addr[20]",
             "output_bank_addr[21]", "output_bank_addr[22]",
             "output_bank_addr[23]", "output_bank_addr[2]",
             "output_bank_addr[3]", "output_bank_addr[4]",
             "output_bank_addr[5]", "output_bank_addr[6]",
             "output_bank_addr[7]", "output_bank_addr[8]",
             "output_bank_addr[9]", "prb_buf[0]", "prb_buf[1]", "prb_valid",
             "u_buffer_ctrl.load_frame_part[3]",
             "u_buffer_ctrl.load_slot_part[0]",
             "u_fft_engine.entry_odd_history[1]",
             "u_fft_engine.entry_odd_history[3]",
             "u_fft_engine.fold_odd_history[14]",
             "u_fft_engine.fold_odd_history[2]",
             "u_fft_engine.read_history[10]", "u_fill_port.bank0[0]",
             "u_fill_port.bank3[0]", "u_fill_port.defer_stage[0]",
             "u_fill_port.defer_stage[1]", "u_fill_port.edge_next[19]",
             "u_fill_port.edge_next[30]", "u_fill_port.edge_next[31]",
             "u_fill_port.edge_next[37]", "u_fill_port.edge_next[48]",
             "u_fill_port.edge_next[49]", "u_fill_port.edge_pipe[37]",
             "u_fill_port.edge_pipe[48]", "u_fill_port.edge_pipe[49]",
             "u_fill_port.have0", "u_fill_port.whole_write",
             "u_output.prod_hl[0][15]", "u_sample_fifo.read_ptr[4]"]
reason = "the sixth pass's synthesis merged each of these registers with one of equal value (the output's bank address copies, the engine's write enables, the fill port's PRB flags and edge stages), so none has a partner of its own in the netlist; the testbench passes on the final netlist (gatesim)"

# ----------------------------------------------------------------------------
# Port budgets, from the top's budgets and clock windows
# ----------------------------------------------------------------------------

[timing]
max_delay_ns = 0.8889

[[timing.port]]
name      = ["fill_*", "reg_*", "core_rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name     = ["buf*_rd*", "twd*_rd*"]
modes    = ["func"]
input_ns = [0.0, 0.28]

[[timing.port]]
name      = ["buf*_addr*", "buf*_ce", "buf*_we", "buf*_wd*", "twd*_addr*", "twd*_ce", "twd*_we", "twd*_wd*"]
modes     = ["func"]
output_ns = [-0.038, 0.175]

[[timing.port]]
name      = ["dfe_*"]
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name     = ["smp_rst_n"]
modes    = ["func"]
input_ns = [0.0, 4.74]

[[timing.port]]
name       = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name      = ["*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Clock-domain crossings between core_clk and smp_clk (u_sample_fifo)
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_output.flush_req", "u_output.next_long", "u_sample_fifo.enable_core", "u_sample_fifo.flush_done", "u_sample_fifo.missed_toggle", "u_sample_fifo.strobe_toggle"]
reason = "single-bit levels and toggles, each registered in its own domain and taken through a bw_sync two-stage synchronizer; a toggle is read as an event by comparing the synchronizer's output with its last value"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_fifo.read_gray", "u_sample_fifo.write_gray", "u_sample_fifo.skip_gray"]
reason = "Gray-coded FIFO pointers and the two-bit skip count, registered in their own domain and taken through bw_sync; one bit changes per step"

[[crossing]]
scheme = "reset"
from   = ["u_sample_fifo.core_reset_flag", "u_sample_fifo.lane_reset_flag"]
reason = "each domain's reset, registered as a flag in its own domain, reaches the other domain only through a bw_sync chain"

[[crossing]]
scheme = "qualified"
from   = ["u_sample_fifo.entries"]
reason = "FIFO words written on core_clk and read on smp_clk at read_ptr only while the synchronized write pointer (u_write_gray_sync) shows them written"
