// ============================================================================
// bw_channel.sv
// Channel partition: buffers, IFFT engine and DFE lane
// ============================================================================

module bw_channel
  import bw_pkg::*;
(
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         smp_clk,
  input  logic         smp_rst_n,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // Sections and PRB beats from bw_reorder
  input  logic         fill_sop,
  input  logic [16:0]  fill_tag,
  input  logic         fill_valid,
  input  logic [8:0]   fill_prb,
  input  logic [1:0]   fill_beat,
  input  logic [9:0]   fill_word,
  input  logic [127:0] fill_data,
  input  logic         fill_eop,

  // Register bus from bw_regs
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic [15:0]  reg_gain,
  input  logic [4:0]   reg_shift,

  // DFE lane
  input  logic         dfe_strobe,
  output logic         dfe_valid,
  output logic [31:0]  dfe_iq,

  // Buffer 0, bank 0
  output logic [7:0]   buf0_0_addr,
  output logic         buf0_0_ce,
  output logic         buf0_0_we,
  output logic [127:0] buf0_0_wd,
  input  logic [127:0] buf0_0_rd,

  // Buffer 0, bank 1
  output logic [7:0]   buf0_1_addr,
  output logic         buf0_1_ce,
  output logic         buf0_1_we,
  output logic [127:0] buf0_1_wd,
  input  logic [127:0] buf0_1_rd,

  // Buffer 0, bank 2
  output logic [7:0]   buf0_2_addr,
  output logic         buf0_2_ce,
  output logic         buf0_2_we,
  output logic [127:0] buf0_2_wd,
  input  logic [127:0] buf0_2_rd,

  // Buffer 0, bank 3
  output logic [7:0]   buf0_3_addr,
  output logic         buf0_3_ce,
  output logic         buf0_3_we,
  output logic [127:0] buf0_3_wd,
  input  logic [127:0] buf0_3_rd,

  // Buffer 1, bank 0
  output logic [7:0]   buf1_0_addr,
  output logic         buf1_0_ce,
  output logic         buf1_0_we,
  output logic [127:0] buf1_0_wd,
  input  logic [127:0] buf1_0_rd,

  // Buffer 1, bank 1
  output logic [7:0]   buf1_1_addr,
  output logic         buf1_1_ce,
  output logic         buf1_1_we,
  output logic [127:0] buf1_1_wd,
  input  logic [127:0] buf1_1_rd,

  // Buffer 1, bank 2
  output logic [7:0]   buf1_2_addr,
  output logic         buf1_2_ce,
  output logic         buf1_2_we,
  output logic [127:0] buf1_2_wd,
  input  logic [127:0] buf1_2_rd,

  // Buffer 1, bank 3
  output logic [7:0]   buf1_3_addr,
  output logic         buf1_3_ce,
  output logic         buf1_3_we,
  output logic [127:0] buf1_3_wd,
  input  logic [127:0] buf1_3_rd,

  // Buffer 2, bank 0
  output logic [7:0]   buf2_0_addr,
  output logic         buf2_0_ce,
  output logic         buf2_0_we,
  output logic [127:0] buf2_0_wd,
  input  logic [127:0] buf2_0_rd,

  // Buffer 2, bank 1
  output logic [7:0]   buf2_1_addr,
  output logic         buf2_1_ce,
  output logic         buf2_1_we,
  output logic [127:0] buf2_1_wd,
  input  logic [127:0] buf2_1_rd,

  // Buffer 2, bank 2
  output logic [7:0]   buf2_2_addr,
  output logic         buf2_2_ce,
  output logic         buf2_2_we,
  output logic [127:0] buf2_2_wd,
  input  logic [127:0] buf2_2_rd,

  // Buffer 2, bank 3
  output logic [7:0]   buf2_3_addr,
  output logic         buf2_3_ce,
  output logic         buf2_3_we,
  output logic [127:0] buf2_3_wd,
  input  logic [127:0] buf2_3_rd,

  // Twiddle table, even exponents
  output logic [7:0]   twd0_addr,
  output logic         twd0_ce,
  output logic         twd0_we,
  output logic [31:0]  twd0_wd,
  input  logic [31:0]  twd0_rd,

  // Twiddle table, odd exponents
  output logic [7:0]   twd1_addr,
  output logic         twd1_ce,
  output logic         twd1_we,
  output logic [31:0]  twd1_wd,
  input  logic [31:0]  twd1_rd
);

endmodule
