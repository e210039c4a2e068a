// ============================================================================
// bw_buffer_ctrl.sv
// Buffer rotation, air symbol, symbol timer and admission
// ============================================================================

module bw_buffer_ctrl
  import bw_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Section headers, registered at the channel input
  input  logic                    sop_valid,
  input  logic [TAG_BITS-1:0]     sop_tag,

  // Admission, two cycles after fill_sop at the channel pin
  output logic                    adm_valid,
  output logic                    adm_accept,
  output logic [1:0]              adm_buf,

  // Buffer entering FILL, and cut of a buffer in FILL
  output logic                    clear_valid,
  output logic [1:0]              clear_buf,
  output logic                    cut_valid,
  output logic [1:0]              cut_buf,

  // PRBs written by the fill port
  input  logic                    prb_valid,
  input  logic [1:0]              prb_buf,
  input  logic [8:0]              prb_index,

  // Transform
  output logic                    xform_start,
  output logic [1:0]              xform_buf,
  output logic [PRBS-1:0]         xform_map,
  input  logic                    xform_done,
  input  logic [4:0]              xform_exponent,

  // Buffer table, read by bw_output
  output logic [BUFFERS-1:0][2:0]          buf_state,
  output logic [BUFFERS-1:0][TAG_BITS-1:0] buf_tag,
  output logic [BUFFERS-1:0][4:0]          buf_exponent,
  input  logic                    out_start,
  input  logic                    out_free,
  input  logic [1:0]              out_buf,

  // Air symbol and its events
  output logic [TAG_BITS-1:0]     air_tag,
  output logic [3:0]              air_symbol,
  output logic                    air_loaded,
  output logic                    air_advance,
  output logic                    timer_replaced,
  output logic                    restart,

  // Lane
  input  logic                    strobe,
  input  logic                    lane_in_reset,

  // Register access
  input  logic                    air_load,
  input  logic [23:0]             air_fields_in,
  output logic [23:0]             air_fields,
  output logic                    timer_aligned,

  // Counter events
  output logic                    count_sec_admit,
  output logic                    count_sec_drop,
  output logic                    count_strobe_missing,
  output logic                    count_strobe_misplaced
);

endmodule
