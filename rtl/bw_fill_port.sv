// ============================================================================
// bw_fill_port.sv
// PRB writes with read-modify-write of shared edge words
// ============================================================================

module bw_fill_port
  import bw_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Beats, registered at the channel input
  input  logic                    beat_valid,
  input  logic [8:0]              beat_prb,
  input  logic [1:0]              beat_index,
  input  logic [9:0]              beat_word,
  input  logic [127:0]            beat_data,
  input  logic                    beat_eop,

  // Admission of the section in progress
  input  logic                    adm_valid,
  input  logic                    adm_accept,
  input  logic [1:0]              adm_buf,

  // Buffer events
  input  logic                    clear_valid,
  input  logic [1:0]              clear_buf,
  input  logic                    cut_valid,
  input  logic [1:0]              cut_buf,

  // Bank requests; read data arrives three cycles after the request
  output logic [1:0]              bank_buf,
  output logic [BANKS-1:0][7:0]   bank_addr,
  output logic [BANKS-1:0]        bank_ce,
  output logic [BANKS-1:0]        bank_we,
  output logic [BANKS-1:0][127:0] bank_wd,
  output logic [1:0]              read_bank,
  input  logic [127:0]            read_data,

  // Results
  output logic                    prb_valid,
  output logic [1:0]              prb_buf,
  output logic [8:0]              prb_index,
  output logic [BUFFERS-1:0][15:0] peak,
  output logic                    count_prb_written,
  output logic                    count_sec_cut
);

endmodule
