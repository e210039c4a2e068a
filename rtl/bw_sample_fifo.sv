// ============================================================================
// bw_sample_fifo.sv
// Sample FIFO to the DFE lane and lane timing
// ============================================================================

module bw_sample_fifo
  import bw_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    smp_clk,
  input  logic                    smp_rst_n,

  // Core side
  input  logic                    push,
  input  logic [32:0]             push_data,
  output logic                    fifo_room,
  output logic                    skip,
  input  logic                    flush_req,
  output logic                    flush_ack,
  input  logic                    next_long,
  input  logic                    lane_enable,
  output logic                    strobe,
  output logic                    lane_in_reset,

  // Lane side
  input  logic                    dfe_strobe,
  output logic                    dfe_valid,
  output logic [31:0]             dfe_iq
);

endmodule
