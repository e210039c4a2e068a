// ============================================================================
// bw_regs.sv
// Register port, register file, counters and channel register bus
// ============================================================================

module bw_regs
  import bw_pkg::*;
(
  input  logic                     cfg_clk,
  input  logic                     cfg_rst_n,
  input  logic                     core_clk,
  input  logic                     core_rst_n,

  // Register port, cfg_clk
  input  logic                     cfg_req,
  input  logic                     cfg_write,
  input  logic [11:0]              cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic                     cfg_ack,
  output logic [31:0]              cfg_rdata,

  // Configuration, core_clk
  output logic [3:0]               ch_enable,
  output logic [3:0][15:0]         eaxc,
  output logic [15:0]              gain,
  output logic [4:0]               shift,
  output logic [31:0]              mc_valid,
  output logic [31:0][1:0]         mc_channel,
  output logic [31:0][11:0]        mc_section,
  output logic [31:0]              mc_csf,
  output logic [31:0][14:0]        mc_scaler,

  // Counter events, core_clk
  input  logic                     count_msg_rx,
  input  logic                     count_msg_drop_format,
  input  logic                     count_msg_drop_eaxc,
  input  logic                     count_sec_drop_format,
  input  logic                     count_sec_drop_noscale,
  input  logic                     count_sec_trunc,

  // Register bus to the channels, core_clk
  output logic [3:0]               reg_req,
  output logic                     reg_write,
  output logic [9:0]               reg_addr,
  output logic [31:0]              reg_wdata,
  input  logic [3:0]               reg_ack,
  input  logic [3:0][31:0]         reg_rdata
);

endmodule
