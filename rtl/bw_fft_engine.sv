// ============================================================================
// bw_fft_engine.sv
// In-place radix-2 DIF IFFT over four banks
// ============================================================================

module bw_fft_engine
  import bw_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Transform control
  input  logic                    start,
  input  logic [15:0]             peak_in,
  input  logic [PRBS-1:0]         written_map,
  output logic                    done,
  output logic [4:0]              exponent,

  // Bank requests; read data of banks read_bank_a and read_bank_b arrives
  // three cycles after the request
  output logic [BANKS-1:0][7:0]   bank_addr,
  output logic [BANKS-1:0]        bank_ce,
  output logic [BANKS-1:0]        bank_we,
  output logic [BANKS-1:0][127:0] bank_wd,
  output logic [1:0]              read_bank_a,
  output logic [1:0]              read_bank_b,
  input  logic [127:0]            read_data_a,
  input  logic [127:0]            read_data_b,

  // Twiddle macros
  output logic [7:0]              twd0_addr,
  output logic                    twd0_ce,
  output logic                    twd0_we,
  output logic [31:0]             twd0_wd,
  input  logic [31:0]             twd0_rd,
  output logic [7:0]              twd1_addr,
  output logic                    twd1_ce,
  output logic                    twd1_we,
  output logic [31:0]             twd1_wd,
  input  logic [31:0]             twd1_rd,

  // Register access to the twiddle table
  input  logic                    twd_req,
  input  logic                    twd_write,
  input  logic [8:0]              twd_index,
  input  logic [31:0]             twd_wdata,
  output logic                    twd_ack,
  output logic [31:0]             twd_rdata
);

endmodule
