// ============================================================================
// bw_sram_256x32.sv
// Twiddle macro wrapper, 256 words of 32 bits
// ============================================================================

module bw_sram_256x32 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wd,
  output logic [31:0] rd
);

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd),
    .rd_out  (rd)
  );

endmodule
