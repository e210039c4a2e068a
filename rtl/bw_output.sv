// ============================================================================
// bw_output.sv
// Cyclic prefix, bit-reversed read-out and output scaling
// ============================================================================

module bw_output
  import bw_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Configuration
  input  logic [15:0]             gain,
  input  logic [4:0]              shift,

  // Buffer table and air symbol from bw_buffer_ctrl
  input  logic [BUFFERS-1:0][2:0]          buf_state,
  input  logic [BUFFERS-1:0][TAG_BITS-1:0] buf_tag,
  input  logic [BUFFERS-1:0][4:0]          buf_exponent,
  input  logic [TAG_BITS-1:0]     air_tag,
  input  logic [3:0]              air_symbol,
  input  logic                    air_loaded,
  input  logic                    air_advance,
  input  logic                    timer_replaced,
  input  logic                    restart,
  output logic                    out_start,
  output logic                    out_free,
  output logic [1:0]              out_buf,

  // Bank reads; the sample arrives three cycles after the request
  output logic [1:0]              bank_buf,
  output logic [BANKS-1:0][7:0]   bank_addr,
  output logic [BANKS-1:0]        bank_ce,
  output logic [1:0]              read_bank,
  output logic [1:0]              read_sample,
  input  logic [31:0]             read_data,

  // Core side of the sample FIFO
  output logic                    push,
  output logic [32:0]             push_data,
  input  logic                    fifo_room,
  input  logic                    skip,
  output logic                    flush_req,
  input  logic                    flush_ack,
  output logic                    next_long,
  input  logic                    lane_in_reset,

  // Counter events
  output logic                    count_sym_abandoned
);

endmodule
