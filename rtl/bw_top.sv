// ============================================================================
// bw_top.sv
// Basswood-FHD top level: ingress, unpacking and four channels
// ============================================================================

module bw_top
  import bw_pkg::*;
(
  // Core
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Fronthaul ingress
  input  logic         fh_clk,
  input  logic         fh_rst_n,
  input  logic [127:0] fh_tdata,
  input  logic [15:0]  fh_tkeep,
  input  logic         fh_tlast,
  input  logic         fh_tvalid,
  output logic         fh_tready,

  // Register port
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // DFE lane 0
  input  logic         smp_clk0,
  input  logic         smp_rst_n0,
  input  logic         dfe0_strobe,
  output logic         dfe0_valid,
  output logic [31:0]  dfe0_iq,

  // DFE lane 1
  input  logic         smp_clk1,
  input  logic         smp_rst_n1,
  input  logic         dfe1_strobe,
  output logic         dfe1_valid,
  output logic [31:0]  dfe1_iq,

  // DFE lane 2
  input  logic         smp_clk2,
  input  logic         smp_rst_n2,
  input  logic         dfe2_strobe,
  output logic         dfe2_valid,
  output logic [31:0]  dfe2_iq,

  // DFE lane 3
  input  logic         smp_clk3,
  input  logic         smp_rst_n3,
  input  logic         dfe3_strobe,
  output logic         dfe3_valid,
  output logic [31:0]  dfe3_iq,

  // Test
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
