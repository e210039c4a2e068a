// ============================================================================
// bw_four_state_tb.sv
// Unknown-value check of bw_top outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module bw_four_state_tb;

  import bw_pkg::*;

  // Periods and minimum reset lengths in ns
  localparam realtime CORE_PERIOD = 0.8889;
  localparam realtime FH_PERIOD   = 2.56;
  localparam realtime CFG_PERIOD  = 5.0;
  localparam realtime SMP_PERIOD  = 8.138;
  localparam realtime CORE_RESET  = 131.0;
  localparam realtime FH_RESET    = 41.0;
  localparam realtime CFG_RESET   = 80.0;
  localparam realtime SMP_RESET   = 131.0;
  localparam realtime START       = 5.0;
  localparam int      LEAVE       = 4;

  parameter realtime RUN = 2000.0;

  localparam int WATCHED = 6 + SCAN_CHAINS + 5;

  // ==========================================================================
  // Ports, unknown until driven
  // ==========================================================================

  logic         core_clk;
  logic         core_rst_n;
  logic         fh_clk;
  logic         fh_rst_n;
  logic [127:0] fh_tdata;
  logic [15:0]  fh_tkeep;
  logic         fh_tlast;
  logic         fh_tvalid;
  logic         fh_tready;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         cfg_req;
  logic         cfg_write;
  logic [11:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [3:0]   smp_clk;
  logic [3:0]   smp_rst_n;
  logic [3:0]   dfe_strobe;
  logic [3:0]   dfe_valid;
  logic [31:0]  dfe_iq [4];
  logic         scan_clk;
  logic         scan_en;
  logic         test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  bw_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .fh_clk      (fh_clk),
    .fh_rst_n    (fh_rst_n),
    .fh_tdata    (fh_tdata),
    .fh_tkeep    (fh_tkeep),
    .fh_tlast    (fh_tlast),
    .fh_tvalid   (fh_tvalid),
    .fh_tready   (fh_tready),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .smp_clk0    (smp_clk[0]),
    .smp_rst_n0  (smp_rst_n[0]),
    .dfe0_strobe (dfe_strobe[0]),
    .dfe0_valid  (dfe_valid[0]),
    .dfe0_iq     (dfe_iq[0]),
    .smp_clk1    (smp_clk[1]),
    .smp_rst_n1  (smp_rst_n[1]),
    .dfe1_strobe (dfe_strobe[1]),
    .dfe1_valid  (dfe_valid[1]),
    .dfe1_iq     (dfe_iq[1]),
    .smp_clk2    (smp_clk[2]),
    .smp_rst_n2  (smp_rst_n[2]),
    .dfe2_strobe (dfe_strobe[2]),
    .dfe2_valid  (dfe_valid[2]),
    .dfe2_iq     (dfe_iq[2]),
    .smp_clk3    (smp_clk[3]),
    .smp_rst_n3  (smp_rst_n[3]),
    .dfe3_strobe (dfe_strobe[3]),
    .dfe3_valid  (dfe_valid[3]),
    .dfe3_iq     (dfe_iq[3]),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // scan_clk and scan_in are never driven, so they stay unknown behind the
  // test multiplexers and the scan_out gates.
  initial begin
    #START core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #(START + 0.3) fh_clk = 1'b0;
    forever #(FH_PERIOD / 2) fh_clk = ~fh_clk;
  end

  initial begin
    #(START + 0.7) cfg_clk = 1'b0;
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  for (genvar n = 0; n < 4; n++) begin : g_lane_clock
    initial begin
      #(START + 1.1 * n) smp_clk[n] = 1'b0;
      forever #(SMP_PERIOD / 2) smp_clk[n] = ~smp_clk[n];
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  realtime check_start;
  logic    checking = 1'b0;

  initial begin
    realtime leave;

    #START;
    core_rst_n = 1'b0;
    fh_rst_n   = 1'b0;
    cfg_rst_n  = 1'b0;
    smp_rst_n  = '0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    fh_tvalid  = 1'b0;
    cfg_req    = 1'b0;
    dfe_strobe = '0;

    fork
      #FH_RESET   fh_rst_n   = 1'b1;
      #CFG_RESET  cfg_rst_n  = 1'b1;
      #CORE_RESET core_rst_n = 1'b1;
      #SMP_RESET  smp_rst_n  = '1;
    join

    // Each domain leaves reset within 4 of its own cycles, and a two-clock
    // structure within 4 more of its slowest clock
    leave = START + FH_RESET + LEAVE * FH_PERIOD;
    if (START + CFG_RESET + LEAVE * CFG_PERIOD > leave) leave = START + CFG_RESET + LEAVE * CFG_PERIOD;
    if (START + CORE_RESET + LEAVE * CORE_PERIOD > leave) leave = START + CORE_RESET + LEAVE * CORE_PERIOD;
    if (START + SMP_RESET + LEAVE * SMP_PERIOD > leave) leave = START + SMP_RESET + LEAVE * SMP_PERIOD;
    check_start = leave + LEAVE * SMP_PERIOD;
    #(check_start - $realtime);
    checking = 1'b1;
    $display("four_state: checking outputs from %0.3f ns", $realtime);
  end

  // ==========================================================================
  // Output check
  // ==========================================================================

  string   names [WATCHED];
  realtime first_unknown [WATCHED];
  int      failures = 0;
  int      reports = 0;

  initial begin
    names[0] = "fh_tready";
    names[1] = "cfg_ack";
    for (int n = 0; n < 4; n++) begin
      names[2 + n] = $sformatf("dfe%0d_valid", n);
      names[6 + SCAN_CHAINS + 1 + n] = $sformatf("dfe%0d_iq", n);
    end
    for (int k = 0; k < SCAN_CHAINS; k++) begin
      names[6 + k] = $sformatf("scan_out[%0d]", k);
    end
    names[6 + SCAN_CHAINS] = "cfg_rdata";
    for (int i = 0; i < WATCHED; i++) begin
      first_unknown[i] = -1.0;
    end
  end

  function automatic logic [WATCHED-1:0] unknown_outputs();
    logic [WATCHED-1:0] unknown;
    unknown[0] = $isunknown(fh_tready);
    unknown[1] = $isunknown(cfg_ack);
    for (int n = 0; n < 4; n++) begin
      unknown[2 + n] = $isunknown(dfe_valid[n]);
      unknown[6 + SCAN_CHAINS + 1 + n] = dfe_valid[n] !== 1'b0 && $isunknown(dfe_iq[n]);
    end
    for (int k = 0; k < SCAN_CHAINS; k++) begin
      unknown[6 + k] = $isunknown(scan_out[k]);
    end
    unknown[6 + SCAN_CHAINS] = cfg_ack !== 1'b0 && $isunknown(cfg_rdata);
    return unknown;
  endfunction

  task automatic check_outputs();
    logic [WATCHED-1:0] unknown;
    string              list;
    unknown = unknown_outputs();
    if (unknown == '0) return;
    list = "";
    for (int i = 0; i < WATCHED; i++) begin
      if (unknown[i]) begin
        list = {list, " ", names[i]};
        if (first_unknown[i] < 0.0) begin
          first_unknown[i] = $realtime;
          failures++;
        end
      end
    end
    reports++;
    if (reports <= 20) begin
      $display("four_state: unknown at %0.3f ns:%s", $realtime, list);
    end
  endtask

  // Values are taken 1 ps after a change, so that zero-delay glitches within
  // one time step are not reported
  always @(fh_tready, cfg_ack, cfg_rdata, dfe_valid, dfe_iq[0], dfe_iq[1], dfe_iq[2], dfe_iq[3],
           scan_out, checking) begin
    if (checking) begin
      #0.001;
      check_outputs();
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] data);
    int waited;
    @(posedge cfg_clk);
    cfg_write <= write;
    cfg_addr  <= addr;
    cfg_wdata <= write ? data : 'x;
    @(posedge cfg_clk);
    cfg_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 100);
    if (cfg_ack !== 1'b1) begin
      $display("four_state: FAIL cfg_ack did not rise for address 0x%03h by %0.3f ns", addr, $realtime);
      failures++;
    end else if (!write) begin
      $display("four_state: read 0x%03h = 0x%08h", addr, cfg_rdata);
    end

    // Every request field goes unknown once the acknowledge is seen
    cfg_req   <= 1'b0;
    cfg_write <= 'x;
    cfg_addr  <= 'x;
    cfg_wdata <= 'x;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 100);
  endtask

  // ==========================================================================
  // Fronthaul beats
  // ==========================================================================

  task automatic send_beat(input logic [127:0] data, input logic [15:0] keep, input logic last);
    @(posedge fh_clk);
    fh_tvalid <= 1'b1;
    fh_tdata  <= data;
    fh_tkeep  <= keep;
    fh_tlast  <= last;
    do @(posedge fh_clk); while (fh_tready !== 1'b1);
    fh_tvalid <= 1'b0;
    fh_tdata  <= 'x;
    fh_tkeep  <= 'x;
    fh_tlast  <= 'x;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    wait (checking);

    access(1'b0, 12'h000, 'x);
    access(1'b1, 12'h001, 32'h0000_000f);
    access(1'b0, 12'h001, 'x);
    access(1'b0, 12'h006, 'x);
    access(1'b1, 12'h100, 32'h0000_0000);
    access(1'b0, 12'h111, 'x);

    // A message for an unknown eAxC, dropped at its header
    send_beat(128'h0123_4567_89ab_cdef_0000_ffff_0000_0010, 16'hffff, 1'b0);
    send_beat(128'h0, 16'h000f, 1'b1);

    for (int n = 0; n < 4; n++) begin
      @(posedge smp_clk[n]);
      dfe_strobe[n] <= 1'b1;
      @(posedge smp_clk[n]);
      dfe_strobe[n] <= 1'b0;
    end

    access(1'b0, 12'h009, 'x);
    access(1'b0, 12'h106, 'x);
  end

  initial begin
    #RUN;
    check_outputs();
    if (failures == 0) begin
      $display("four_state: PASS, no unknown output from %0.3f to %0.3f ns", check_start, $realtime);
    end else begin
      for (int i = 0; i < WATCHED; i++) begin
        if (first_unknown[i] >= 0.0) begin
          $display("four_state: FAIL %s unknown from %0.3f ns", names[i], first_unknown[i]);
        end
      end
      $display("four_state: FAIL %0d problems", failures);
    end
    $finish;
  end

endmodule
