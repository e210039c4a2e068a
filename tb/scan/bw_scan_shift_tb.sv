// ============================================================================
// bw_scan_shift_tb.sv
// Scan shift bench for a stitched netlist
// ============================================================================

`timescale 1ns / 1ps

module bw_scan_shift_tb;

  parameter int CHAINS    = 5;
  parameter int CYCLES    = 1000;
  parameter int SEED      = 1;
  parameter int SNAPSHOTS = 16;

  localparam real SCAN_PERIOD = 10.0;

  logic              scan_clk  = 1'b0;
  logic              other_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  int trace;
  int snapshot;
  int seed = SEED;

  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // Functional clocks toggle too, to show that the test multiplexers block them
  always #1.3 other_clk = ~other_clk;

  // ==========================================================================
  // Netlist in shift mode
  // ==========================================================================

`ifdef BW_LEVEL_TOP
  bw_top dut (
    .core_clk   (other_clk),
    .fh_clk     (other_clk),
    .cfg_clk    (other_clk),
    .smp_clk0   (other_clk),
    .smp_clk1   (other_clk),
    .smp_clk2   (other_clk),
    .smp_clk3   (other_clk),
    .core_rst_n (1'b0),
    .fh_rst_n   (1'b0),
    .cfg_rst_n  (1'b0),
    .smp_rst_n0 (1'b0),
    .smp_rst_n1 (1'b0),
    .smp_rst_n2 (1'b0),
    .smp_rst_n3 (1'b0),
    .scan_clk   (scan_clk),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  bw_channel dut (
    .core_clk   (scan_clk),
    .smp_clk    (scan_clk),
    .core_rst_n (1'b0),
    .smp_rst_n  (1'b0),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // ==========================================================================
  // Random shift data and trace
  // ==========================================================================

  // New data is applied at the falling edge and scan_out is sampled 3 ns
  // later, so a chain of L flops gives out[j] = in[j - L], inverted L times.
  // Every flop is also recorded in the last cycles, to check the chain order.
  initial begin
    trace = $fopen("trace.txt", "w");
    snapshot = $fopen("snapshot.txt", "w");
    scan_in = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = $random(seed);
      end
      #3;
      $fwrite(trace, "%b %b\n", scan_in, scan_out);
      if (cycle >= CYCLES - SNAPSHOTS) begin
        `include "snapshot.svh"
      end
    end
    $fclose(trace);
    $fclose(snapshot);
    $finish;
  end

endmodule
