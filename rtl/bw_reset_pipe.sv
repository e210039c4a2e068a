// ============================================================================
// bw_reset_pipe.sv
// Retiming flops between a reset synchronizer and its domain
// ============================================================================

// The synchronizer asserts asynchronously, so both edges of the domain's
// synchronous reset are taken from these flops and are timed.
module bw_reset_pipe (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1;

  always_ff @(posedge clk) begin
    stage1    <= rst_n_in;
    rst_n_out <= stage1;
  end

endmodule
