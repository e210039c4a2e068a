// ============================================================================
// bw_fifo_ram_64x64.sv
// Ingress FIFO macro wrapper, two clocks, 64 words of 64 bits
// ============================================================================

module bw_fifo_ram_64x64 (
  input  logic        wclk,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wd,
  input  logic        rclk,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rd
);

  fakeregfile_64x64 u_macro (
    .wclk      (wclk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wd),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rd)
  );

endmodule
