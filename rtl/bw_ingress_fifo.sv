// ============================================================================
// bw_ingress_fifo.sv
// Two-clock ingress FIFO, fh_clk to core_clk
// ============================================================================

module bw_ingress_fifo
  import bw_pkg::*;
(
  input  logic          fh_clk,
  input  logic          fh_rst_n,
  input  logic          core_clk,
  input  logic          core_rst_n,

  // AXI4-Stream slave, fh_clk
  input  logic [127:0]  fh_tdata,
  input  logic [15:0]   fh_tkeep,
  input  logic          fh_tlast,
  input  logic          fh_tvalid,
  output logic          fh_tready,

  // Macros, two 64-bit halves of each beat
  output logic          ram_we,
  output logic [5:0]    ram_waddr,
  output logic [127:0]  ram_wd,
  output logic          ram_re,
  output logic [5:0]    ram_raddr,
  input  logic [127:0]  ram_rd,

  // Beats to the parser, core_clk
  output logic          out_valid,
  input  logic          out_ready,
  output logic [127:0]  out_data,
  output logic [4:0]    out_bytes,
  output logic          out_last,
  output logic          out_error,
  output logic          out_resync
);

endmodule
