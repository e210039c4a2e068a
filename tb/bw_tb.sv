// ============================================================================
// bw_tb.sv
// Self-checking top-level testbench of bw_top
// ============================================================================

`timescale 1ns/1ps

module bw_tb;

  // ==========================================================================
  // Constants of the interface
  // ==========================================================================

  localparam real FH_NS            = 2.56;
  localparam real SMP_NS           = 8.138;
  localparam real CFG_NS           = 5.0;

  localparam int  PERIOD_LONG      = 40723;
  localparam int  PERIOD_SHORT     = 40137;
  localparam int  CUT_LEAD         = 13000;
  localparam int  LEN_LONG         = 4448;
  localparam int  LEN_SHORT        = 4384;
  localparam int  DFE_DELAY        = 8;
  localparam int  TAG_MODULUS      = 71680;
  localparam int  PRBS             = 273;

  localparam real CORE_RESET_NS    = 131.0;
  localparam real FH_RESET_NS      = 41.0;
  localparam real CFG_RESET_NS     = 80.0;
  localparam real SMP_RESET_NS     = 131.0;

  localparam int  ACCESS_LIMIT     = 40;
  localparam int  TWIDDLE_WAIT     = 2200;

  // Registers
  localparam logic [11:0] REG_ID               = 12'h000;
  localparam logic [11:0] REG_CTRL             = 12'h001;
  localparam logic [11:0] REG_GAIN             = 12'h002;
  localparam logic [11:0] REG_EAXC             = 12'h004;
  localparam logic [11:0] REG_MSG_RX           = 12'h008;
  localparam logic [11:0] REG_MSG_DROP_FORMAT  = 12'h009;
  localparam logic [11:0] REG_MSG_DROP_EAXC    = 12'h00A;
  localparam logic [11:0] REG_SEC_DROP_FORMAT  = 12'h00B;
  localparam logic [11:0] REG_SEC_DROP_NOSCALE = 12'h00C;
  localparam logic [11:0] REG_SEC_TRUNC        = 12'h00D;
  localparam logic [11:0] REG_CHANNEL          = 12'h100;
  localparam logic [11:0] REG_MC               = 12'h200;
  localparam logic [11:0] REG_TWIDDLE          = 12'h400;

  localparam int CH_AIR              = 'h0;
  localparam int CH_STATUS           = 'h1;
  localparam int CH_SEC_ADMIT        = 'h2;
  localparam int CH_SEC_DROP         = 'h3;
  localparam int CH_SEC_CUT          = 'h4;
  localparam int CH_PRB_WRITTEN      = 'h5;
  localparam int CH_SYM_DONE         = 'h6;
  localparam int CH_STROBE_MISSING   = 'h7;
  localparam int CH_STROBE_MISPLACED = 'h8;
  localparam int CH_UNDERFLOW        = 'h9;
  localparam int CH_SYM_ABANDONED    = 'hA;
  localparam int CH_XFORM_MAX        = 'hB;

  localparam logic [31:0] ID_VALUE   = 32'h4257_0100;
  localparam logic [31:0] GAIN_RESET = 32'h000C_8000;

  localparam int          MC_ENTRIES    = 32;
  localparam logic [31:0] MC_KEY_MASK   = 32'h8000_3FFF;
  localparam logic [31:0] MC_SCALE_MASK = 32'h0000_FFFF;

  // Storage sizes
  localparam int META_LINES  = 8;
  localparam int CONFIG_MAX  = 4096;
  localparam int MSG_MAX     = 8192;
  localparam int BEAT_MAX    = 98304;
  localparam int EXP_MAX     = 65536;
  localparam int COUNTER_MAX = 256;
  localparam int SYM_MAX     = 64;
  localparam int REF_LEN     = LEN_LONG;

  // Window checking classes
  localparam int CHECK_NONE  = 0;
  localparam int CHECK_FILE  = 1;
  localparam int CHECK_ZERO  = 2;
  localparam int CHECK_REF   = 3;
  localparam int CHECK_GAIN  = 4;

  // ==========================================================================
  // Ports of the design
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
  logic         smp_clk     [4];
  logic         smp_rst_n   [4];
  logic         dfe_strobe  [4];
  logic         dfe_valid   [4];
  logic [31:0]  dfe_iq      [4];
  logic         scan_clk;
  logic         scan_en;
  logic         test_mode;
  logic [27:0]  scan_in;
  logic [27:0]  scan_out;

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
  // Run state
  // ==========================================================================

  string test_name;
  string case_root;
  real   core_ns;
  real   watchdog_ns;
  int    errors;
  int    error_prints;
  bit    finished;

  // Case data. The top bit of every entry marks a line that no file wrote.
  logic [32:0]  meta_mem    [META_LINES];
  logic [60:0]  config_mem  [CONFIG_MAX];
  logic [64:0]  message_mem [MSG_MAX];
  logic [151:0] beat_mem    [BEAT_MAX];
  logic [32:0]  expect_mem  [4 * EXP_MAX];
  logic [28:0]  counter_mem [COUNTER_MAX];
  int           beat_top;

  // Symbols
  int    air_start;
  int    strobes_run;
  int    first_checked;
  int    checked_count;
  real   air_done_ns;
  real   air_ack_ns [4];

  // Message schedule
  real   msg_start_ns [MSG_MAX];
  int    msg_first    [MSG_MAX];
  int    msg_count    [MSG_MAX];
  int    msg_total;
  int    sender_msg;
  int    sender_beat;
  bit    sender_idle;
  bit    sender_abort;
  real   sender_done_ns [MSG_MAX];
  real   sender_begin_ns [MSG_MAX];

  // Lane schedule and expectations
  real   lane_phase_ns  [4];
  real   lane_origin_ns [4];
  int    lane_cycle     [4];
  bit    lane_go        [4];
  int    lane_index     [4];
  int    strobe_cycle   [4][SYM_MAX];
  int    strobe_shift   [4][SYM_MAX];
  bit    strobe_skip    [4][SYM_MAX];
  bit    strobe_live    [4][SYM_MAX];
  int    win_class      [4][SYM_MAX];
  int    win_ref        [4][SYM_MAX];
  int    win_expect_len [4][SYM_MAX];
  int    win_seen       [4][SYM_MAX];
  int    win_errors     [4][SYM_MAX];
  int    win_nonzero    [4][SYM_MAX];
  int    win_free_from  [4][SYM_MAX];
  int    win_zero_from  [4][SYM_MAX];
  int    expect_offset  [SYM_MAX];
  int    last_strobe    [4];
  bit    valid_check    [4];
  real   lane_quiet_ns  [4];
  bit    lane_kill      [4];
  int    lane_issued    [4];
  int    slot_len       [4][SYM_MAX];
  int    extra_cycle    [4][8];
  int    extra_slot     [4][8];
  int    extra_count    [4];
  int    extra_next     [4];

  logic [31:0] ref_buf  [4][2][REF_LEN];
  int          ref_len  [4][2];
  bit          ref_full [4][2];
  int          ref_nonzero [4][2];

  // Reset bookkeeping for the port monitors
  real   fh_low_from_ns   [2];
  real   fh_low_until_ns  [2];
  real   fh_rise_by_ns;
  real   cfg_low_from_ns  [2];
  real   cfg_low_until_ns [2];
  real   stall_ignore_until_ns;
  real   reset_seen_ns;
  real   core_reset_ns;
  real   ack_rise_ns;
  int    ack_rises;

  // Back-pressure figures
  int    stall_run;
  int    stall_longest;
  longint stall_total;
  real   stall_longest_ns;

  // Loop limits kept in variables, so that the compiler does not unroll
  int    lanes;
  int    symbol_slots;
  int    beat_bytes;
  int    prb_elements;

  // Register port
  bit    cfg_busy;
  bit    cfg_abort;
  int    last_access_cycles;
  real   last_access_ns;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic error(input string text);
    errors++;
    if (error_prints < 40) begin
      $display("ERROR   %0.3f ns: %s", $realtime, text);
      error_prints++;
    end
  endtask

  task automatic note(input string text);
    $display("NOTE    %0.3f ns: %s", $realtime, text);
  endtask

  task automatic stop_run(input string text);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL: %s (%0d errors)", text, errors);
      $finish;
    end
  endtask

  task automatic end_run();
    if (!finished) begin
      finished = 1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      end
      $finish;
    end
  endtask

  // ==========================================================================
  // Symbol arithmetic
  // ==========================================================================

  function automatic int air_to_tag(input int air);
    int frame;
    int subframe;
    int slot;
    int symbol;
    frame    = (air >> 16) & 'hFF;
    subframe = (air >> 12) & 'hF;
    slot     = (air >> 6) & 'h3F;
    symbol   = air & 'h3F;
    return (frame * 280 + subframe * 28 + slot * 14 + symbol) % TAG_MODULUS;
  endfunction

  function automatic int tag_to_air(input int tag);
    int t;
    t = ((tag % TAG_MODULUS) + TAG_MODULUS) % TAG_MODULUS;
    return ((t / 280) << 16) | (((t % 280) / 28) << 12) | (((t % 28) / 14) << 6) | (t % 14);
  endfunction

  function automatic int tag_of(input int index);
    return ((air_to_tag(air_start) + index) % TAG_MODULUS + TAG_MODULUS) % TAG_MODULUS;
  endfunction

  function automatic int symbol_len(input int index);
    return (tag_of(index) % 14 == 0) ? LEN_LONG : LEN_SHORT;
  endfunction

  function automatic int symbol_period(input int index);
    return (tag_of(index) % 14 == 0) ? PERIOD_LONG : PERIOD_SHORT;
  endfunction

  function automatic int window_len(input int n, input int index);
    return (slot_len[n][index] > 0) ? slot_len[n][index] : symbol_len(index);
  endfunction

  function automatic logic [11:0] channel_reg(input int n, input int offset);
    return REG_CHANNEL + 12'(16 * n + offset);
  endfunction

  function automatic real strobe_ns(input int n, input int index);
    return lane_origin_ns[n] + strobe_cycle[n][index] * SMP_NS + SMP_NS / 2.0;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_high_ns;
  real core_low_ns;

  initial begin
    core_clk = 0;
    wait (core_ns > 0.0);
    core_high_ns = $rtoi(core_ns * 500.0) / 1000.0;
    core_low_ns  = core_ns - core_high_ns;
    #0.3;
    forever begin
      #(core_low_ns) core_clk = 1;
      #(core_high_ns) core_clk = 0;
    end
  end

  initial begin
    fh_clk = 0;
    #1.1;
    forever #(FH_NS / 2.0) fh_clk = ~fh_clk;
  end

  initial begin
    cfg_clk = 0;
    #0.7;
    forever #(CFG_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // Last edges, for planning crossings into core_clk. The core_clk period is
  // measured, because its half periods are rounded to the time precision.
  real core_rise_ns;
  real core_period_ns;
  real fh_rise_ns;
  real cfg_fall_ns;

  always @(posedge core_clk) begin
    core_period_ns = $realtime - core_rise_ns;
    core_rise_ns   = $realtime;
  end

  always @(posedge fh_clk) begin
    fh_rise_ns = $realtime;
  end

  always @(negedge cfg_clk) begin
    cfg_fall_ns = $realtime;
  end

  // First edge after a time, of a clock with a known edge and period
  function automatic real edge_after(input real edge_ns, input real period_ns, input real when_ns);
    return edge_ns + ($floor((when_ns - edge_ns) / period_ns) + 1.0) * period_ns;
  endfunction

  function automatic real core_rise_after(input real when_ns);
    return edge_after(core_rise_ns, core_period_ns, when_ns);
  endfunction

  // Keep scan_clk running with test_mode at 0, as it may on a board, so that
  // a clock multiplexer that lets it through disturbs the functional clocks.
  initial begin
    scan_clk = 0;
    #2.3;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // Lane clocks start at unrelated phases
  initial begin
    lane_phase_ns[0] = 0.512;
    lane_phase_ns[1] = 3.297;
    lane_phase_ns[2] = 6.041;
    lane_phase_ns[3] = 1.883;
  end

  for (genvar n = 0; n < 4; n++) begin : lane_clock
    initial begin
      smp_clk[n] = 0;
      #(0.01 + 0.001 * n);
      #(lane_phase_ns[n]);
      forever #(SMP_NS / 2.0) smp_clk[n] = ~smp_clk[n];
    end
  end

  // ==========================================================================
  // Port defaults and watchdog
  // ==========================================================================

  initial begin
    core_rst_n = 0;
    fh_rst_n   = 0;
    cfg_rst_n  = 0;
    for (int n = 0; n < lanes; n++) begin
      smp_rst_n[n]  = 0;
      dfe_strobe[n] = 0;
    end
    fh_tdata  = '0;
    fh_tkeep  = '0;
    fh_tlast  = 0;
    fh_tvalid = 0;
    cfg_req   = 0;
    cfg_write = 0;
    cfg_addr  = '0;
    cfg_wdata = '0;
    scan_en   = 0;
    test_mode = 0;
    scan_in   = '0;
  end

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    stop_run($sformatf("watchdog after %0.0f ns", watchdog_ns));
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acked);
    int cycles;
    int limit;
    real started;
    limit = ACCESS_LIMIT;
    if (addr >= REG_TWIDDLE && addr < REG_TWIDDLE + 512) begin
      limit = ACCESS_LIMIT + $rtoi(TWIDDLE_WAIT * core_ns / CFG_NS) + 1;
    end
    wait (!cfg_busy);
    cfg_busy = 1;
    rdata  = '0;
    acked  = 0;
    cycles = 0;
    @(negedge cfg_clk);
    started   = $realtime;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    cfg_req   = 1;

    while (!acked && !cfg_abort) begin
      @(negedge cfg_clk);
      cycles++;
      if (cfg_ack) begin
        acked = 1;
        rdata = cfg_rdata;
      end else if (cycles > 4 * limit && !cfg_abort) begin
        cfg_req  = 0;
        cfg_busy = 0;
        stop_run($sformatf("no cfg_ack within %0d cfg_clk cycles for %s of 0x%03h",
                           4 * limit, write ? "a write" : "a read", addr));
      end
    end
    cfg_req = 0;

    while (cfg_ack && !cfg_abort) begin
      @(negedge cfg_clk);
      cycles++;
      if (cycles > 4 * limit) begin
        cfg_busy = 0;
        stop_run($sformatf("cfg_ack stuck at 1 after the access to 0x%03h", addr));
      end
    end
    last_access_cycles = cycles;
    last_access_ns     = started;
    if (acked && cycles >= limit && reset_seen_ns < started) begin
      error($sformatf("access to 0x%03h took %0d cfg_clk cycles, limit %0d", addr, cycles, limit));
    end
    cfg_busy = 0;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    reg_access(1, addr, data, unused, acked);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit acked;
    reg_access(0, addr, '0, data, acked);
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] mask,
                           input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) !== (expected & mask)) begin
      error($sformatf("%s (0x%03h) reads 0x%0h, expected 0x%0h", what, addr, value & mask,
                      expected & mask));
    end
  endtask

  task automatic counter_check(input int n, input int offset, input int expected,
                               input string name);
    reg_check(channel_reg(n, offset), 32'hFFFF, expected, $sformatf("%s%0d", name, n));
  endtask

  task automatic counter_read(input int n, input int offset, output int value);
    logic [31:0] data;
    reg_read(channel_reg(n, offset), data);
    value = data[15:0];
  endtask

  // Entries round(32,768 cos) and round(32,768 sin), limited to 32,767
  function automatic int round_limit(input real value);
    int result;
    result = (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(0.5 - value);
    return (result > 32767) ? 32767 : result;
  endfunction

  // Twiddle writes still to be made
  logic [11:0] twiddle_addr [512];
  logic [31:0] twiddle_data [512];
  int          twiddle_total;
  int          twiddle_next;

  task automatic compute_twiddles();
    real angle;
    int cosine;
    int sine;
    for (int k = 0; k < 512; k++) begin
      angle  = 2.0 * 3.14159265358979323846 * k / 4096.0;
      cosine = round_limit(32768.0 * $cos(angle));
      sine   = round_limit(32768.0 * $sin(angle));
      twiddle_addr[k] = REG_TWIDDLE + 12'(k);
      twiddle_data[k] = {16'(cosine), 16'(sine)};
    end
    twiddle_total = 512;
    twiddle_next  = 0;
  endtask

  // Part of the table is written before the AIR load, so that the rest, at the
  // write time seen here, ends 1.5 us before the first cut. How much depends
  // on the register port's latency.
  task automatic load_twiddles_ahead();
    real started;
    real budget;
    real per_write;
    int  first;
    started = $realtime;
    first   = twiddle_next;
    budget  = (symbol_period(0) - CUT_LEAD) * core_ns - 1500.0;
    while (twiddle_next < twiddle_total) begin
      reg_write(twiddle_addr[twiddle_next], twiddle_data[twiddle_next]);
      twiddle_next++;
      per_write = ($realtime - started) / (twiddle_next - first);
      if ((twiddle_total - twiddle_next) * per_write < budget) begin
        break;
      end
    end
    if (twiddle_next > first) begin
      note($sformatf("%0d twiddle entries written before the AIR load, %0.1f ns a write",
                     twiddle_next - first, per_write));
    end
  endtask

  function automatic bit is_twiddle(input logic [11:0] addr);
    return addr >= REG_TWIDDLE && addr < REG_TWIDDLE + 512;
  endfunction

  // The table is written while the first symbol fills, so it must be complete
  // before the first cut, when the first transform starts.
  task automatic twiddles_loaded();
    real first_cut_ns;
    first_cut_ns = air_ack_ns[0] + (symbol_period(0) - CUT_LEAD) * core_ns;
    if ($realtime >= first_cut_ns - 100.0) begin
      error($sformatf("twiddle table complete %0.1f ns after the AIR load, too close to the first cut",
                      $realtime - air_ack_ns[0]));
    end
  endtask

  task automatic load_twiddles_behind();
    fork
      begin
        while (twiddle_next < twiddle_total) begin
          reg_write(twiddle_addr[twiddle_next], twiddle_data[twiddle_next]);
          twiddle_next++;
        end
        twiddles_loaded();
      end
    join_none
  endtask

  // ==========================================================================
  // Fronthaul sender
  // ==========================================================================

  // Beats are driven at the falling edge, and fh_tready seen there holds for
  // the next rising edge, because it is a registered output. The packet in
  // flight is abandoned at fh_rst_n, as the MAC side is reset with it.
  initial begin
    sender_msg  = 0;
    sender_beat = 0;
    sender_idle = 1;
    wait (msg_total > 0);
    forever begin
      wait (sender_msg < msg_total);
      if ($realtime < msg_start_ns[sender_msg]) begin
        #(msg_start_ns[sender_msg] - $realtime);
      end
      @(negedge fh_clk);
      sender_idle  = 0;
      sender_abort = 0;
      sender_begin_ns[sender_msg] = $realtime;
      for (sender_beat = 0; sender_beat < msg_count[sender_msg] && !sender_abort; ) begin
        logic [151:0] beat;
        beat      = beat_mem[msg_first[sender_msg] + sender_beat];
        fh_tdata  = beat[127:0];
        fh_tkeep  = beat[143:128];
        fh_tlast  = beat[144];
        fh_tvalid = 1;
        if (fh_tready) begin
          sender_beat++;
        end
        @(negedge fh_clk);
      end
      fh_tvalid = 0;
      fh_tlast  = 0;
      sender_done_ns[sender_msg] = $realtime;
      sender_idle = 1;
      sender_msg++;
    end
  end

  task automatic wait_sender_done(input real limit_ns);
    real start;
    start = $realtime;
    while (sender_msg < msg_total) begin
      #(FH_NS);
      if ($realtime - start > limit_ns) begin
        stop_run($sformatf("message %0d of %0d not sent after %0.0f ns (fh_tready low)",
                           sender_msg, msg_total, limit_ns));
      end
    end
  endtask

  // ==========================================================================
  // Fronthaul and register port monitors
  // ==========================================================================

  always @(negedge fh_clk) begin
    for (int k = 0; k < 2; k++) begin
      if (fh_low_from_ns[k] > 0.0 && $realtime >= fh_low_from_ns[k]
          && $realtime <= fh_low_until_ns[k] && fh_tready !== 1'b0) begin
        error($sformatf("fh_tready is 1 while %s is low, %0.2f ns after its assertion",
                        k == 0 ? "fh_rst_n" : "core_rst_n", $realtime - fh_low_from_ns[k] + 3.0 * FH_NS + 0.1));
      end
    end
    if (fh_rise_by_ns > 0.0 && $realtime >= fh_rise_by_ns) begin
      if (fh_tready !== 1'b1) begin
        error("fh_tready did not return after the reset ended");
      end
      fh_rise_by_ns = 0.0;
    end

    // Back-pressure outside resets
    if (fh_tvalid && !fh_tready && $realtime > stall_ignore_until_ns) begin
      stall_run++;
      stall_total++;
      if (stall_run > stall_longest) begin
        stall_longest = stall_run;
      end
    end else begin
      stall_run = 0;
    end
  end

  always @(posedge cfg_ack) begin
    ack_rise_ns = $realtime;
    ack_rises++;
  end

  bit scan_watch;

  // The scan inputs toggle at random whenever test_mode is 0. The functional
  // SDC declares the paths from scan_in false, and every functional check of
  // every run then shows that they carry nothing.
  logic [31:0] scan_random;

  always @(negedge scan_clk) begin
    if (!test_mode) begin
      scan_random = $urandom;
      scan_in <= scan_random[27:0];
    end
  end

  always @(negedge cfg_clk) begin
    if (scan_watch && !test_mode && scan_out !== '0) begin
      error($sformatf("scan_out is 0x%07h while test_mode is 0", scan_out));
    end
  end

  always @(negedge cfg_clk) begin
    for (int k = 0; k < 2; k++) begin
      if (cfg_low_from_ns[k] > 0.0 && $realtime >= cfg_low_from_ns[k]
          && $realtime <= cfg_low_until_ns[k] && cfg_ack !== 1'b0) begin
        error($sformatf("cfg_ack is 1 while %s is low", k == 0 ? "cfg_rst_n" : "core_rst_n"));
      end
    end
  end

  // ==========================================================================
  // DFE lanes: strobes, window timing and samples
  // ==========================================================================

  for (genvar n = 0; n < 4; n++) begin : lane
    bit  win_on;
    int  win_start;
    int  win_sym;
    int  win_pos;
    bit  win_capture;
    bit  pend_on;
    int  pend_cycle;
    int  pend_sym;
    bit  expected;

    initial begin
      lane_cycle[n] = -1;
      win_on  = 0;
      pend_on = 0;
      @(negedge smp_clk[n]);
      lane_origin_ns[n] = $realtime;
      lane_cycle[n] = 0;
      forever begin
        @(negedge smp_clk[n]);
        lane_cycle[n]++;
      end
    end

    always @(negedge smp_clk[n]) begin
      if (lane_kill[n]) begin
        win_on  = 0;
        pend_on = 0;
        lane_kill[n] = 0;
      end

      // Window start, 8 edges after the strobe edge. A reference window that
      // an early strobe cuts short is kept as far as it went.
      if (pend_on && lane_cycle[n] == pend_cycle) begin
        if (win_on && win_capture) begin
          ref_len[n][win_ref[n][win_sym]]  = win_pos;
          ref_full[n][win_ref[n][win_sym]] = 1;
        end
        pend_on     = 0;
        win_on      = 1;
        win_start   = lane_cycle[n];
        win_sym     = pend_sym;
        win_pos     = 0;
        win_capture = 0;
        if (win_class[n][win_sym] == CHECK_REF && !ref_full[n][win_ref[n][win_sym]]) begin
          win_capture = 1;
          ref_len[n][win_ref[n][win_sym]] = window_len(n, win_sym);
        end
      end
      expected = win_on && (win_pos < window_len(n, win_sym));

      if (valid_check[n] && $realtime >= lane_quiet_ns[n] && lane_cycle[n] >= 0) begin
        if (dfe_valid[n] !== expected) begin
          error($sformatf("lane %0d: dfe%0d_valid is %b, expected %b (symbol index %0d, sample %0d)",
                          n, n, dfe_valid[n], expected, win_on ? win_sym : -1, win_pos));
        end
      end

      if (expected) begin
        logic [31:0] want;
        bit compare;
        compare = 1;
        want = '0;
        case (win_class[n][win_sym])
          CHECK_FILE: begin
            logic [32:0] line;
            line = expect_mem[n * EXP_MAX + expect_offset[win_sym] + win_pos];
            want = line[31:0];
          end
          CHECK_ZERO: want = '0;
          CHECK_REF: begin
            if (win_capture) begin
              ref_buf[n][win_ref[n][win_sym]][win_pos] = dfe_iq[n];
              compare = 0;
              if (dfe_iq[n] != 0) begin
                ref_nonzero[n][win_ref[n][win_sym]]++;
              end
            end else if (win_pos < ref_len[n][win_ref[n][win_sym]]) begin
              want = ref_buf[n][win_ref[n][win_sym]][win_pos];
            end else begin
              compare = 0;
            end
          end
          CHECK_GAIN: begin
            compare = 0;
            check_gain_sample(n, win_sym, win_pos, dfe_iq[n]);
          end
          default: compare = 0;
        endcase

        // Rest of a window whose symbol a load abandoned
        if (win_pos >= win_free_from[n][win_sym]) begin
          compare = win_pos >= win_zero_from[n][win_sym];
          want    = '0;
        end
        if (dfe_iq[n] != 0) begin
          win_nonzero[n][win_sym]++;
        end
        if (compare && win_class[n][win_sym] != CHECK_NONE) begin
          if (dfe_iq[n] !== want) begin
            win_errors[n][win_sym]++;
            if (win_errors[n][win_sym] <= 3) begin
              error($sformatf("lane %0d symbol index %0d sample %0d: dfe%0d_iq 0x%08h, expected 0x%08h%s",
                              n, win_sym, win_pos, n, dfe_iq[n], want,
                              win_class[n][win_sym] == CHECK_ZERO ? " (zero symbol)" :
                              win_pos >= win_zero_from[n][win_sym] ? " (after the load of AIR)" :
                              win_class[n][win_sym] == CHECK_REF ? " (same sections as a reference symbol)" :
                              ""));
            end
          end
        end
        win_seen[n][win_sym]++;
        win_pos++;
        if (win_pos == window_len(n, win_sym)) begin
          win_on = 0;
          if (win_capture) begin
            ref_full[n][win_ref[n][win_sym]] = 1;
          end
        end
      end

      // Strobe for the next edge
      dfe_strobe[n] = 0;
      if (lane_go[n] && lane_index[n] < SYM_MAX && lane_index[n] <= last_strobe[n]
          && lane_cycle[n] == strobe_cycle[n][lane_index[n]]) begin
        if (!strobe_skip[n][lane_index[n]]) begin
          dfe_strobe[n] = 1;
          lane_issued[n]++;
          if (strobe_live[n][lane_index[n]]) begin
            pend_on    = 1;
            pend_cycle = lane_cycle[n] + DFE_DELAY + 1;
            pend_sym   = lane_index[n];
          end
        end
        lane_index[n]++;
      end

      // Unplanned strobe, with a window slot of its own
      if (extra_next[n] < extra_count[n] && lane_cycle[n] == extra_cycle[n][extra_next[n]]) begin
        dfe_strobe[n] = 1;
        lane_issued[n]++;
        pend_on    = 1;
        pend_cycle = lane_cycle[n] + DFE_DELAY + 1;
        pend_sym   = extra_slot[n][extra_next[n]];
        extra_next[n]++;
      end
    end
  end

  // Strobe j follows strobe j-1 by the length of symbol j-1
  task automatic plan_lane(input int n, input real first_ns, input int from, input int count);
    int cycle;
    cycle = $rtoi((first_ns - lane_origin_ns[n]) / SMP_NS) + 1;
    if (cycle <= lane_cycle[n] + 1) begin
      cycle = lane_cycle[n] + 2;
    end
    for (int j = from; j <= count && j < symbol_slots; j++) begin
      cycle += strobe_shift[n][j];
      strobe_cycle[n][j] = cycle;
      cycle += symbol_len(j);
    end
    last_strobe[n] = count;
    lane_index[n]  = from;
    lane_go[n]     = 1;
  endtask

  // First strobe about one timer period after the load of AIR<n>
  task automatic plan_lanes_after_load(input int count);
    for (int n = 0; n < lanes; n++) begin
      plan_lane(n, air_ack_ns[n] + (symbol_period(0) - 16) * core_ns, 1, count);
    end
  endtask

  task automatic wait_until(input real when_ns);
    if ($realtime < when_ns) begin
      #(when_ns - $realtime);
    end
  endtask

  task automatic wait_windows_done(input int index);
    real last;
    last = 0.0;
    for (int n = 0; n < lanes; n++) begin
      if (strobe_ns(n, index) > last) begin
        last = strobe_ns(n, index);
      end
    end
    wait_until(last + (symbol_len(index) + DFE_DELAY + 4) * SMP_NS);
  endtask

  task automatic check_windows(input int from, input int to);
    for (int n = 0; n < lanes; n++) begin
      for (int j = from; j <= to; j++) begin
        if (win_class[n][j] != CHECK_NONE) begin
          if (win_seen[n][j] != win_expect_len[n][j]) begin
            error($sformatf("lane %0d symbol index %0d: %0d samples checked, expected %0d",
                            n, j, win_seen[n][j], win_expect_len[n][j]));
          end
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (ref_full[n][r] && ref_nonzero[n][r] == 0) begin
          error($sformatf("lane %0d: reference window %0d is all zeros although sections were admitted",
                          n, r));
        end
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic start_resets();
    #(200.0);
    fh_rst_n = 1;
    #(13.7);
    cfg_rst_n = 1;
    #(21.1);
    core_rst_n = 1;
    for (int n = 0; n < lanes; n++) begin
      #(7.3 * (n + 1));
      smp_rst_n[n] = 1;
    end
    #(200.0);
  endtask

  function automatic void ignore_stalls(input real until_ns);
    if (until_ns > stall_ignore_until_ns) begin
      stall_ignore_until_ns = until_ns;
    end
  endfunction

  // fh_tready must be back once both sides of the ingress FIFO are released
  task automatic pulse_fh_reset(input real length_ns);
    fh_rst_n = 0;
    sender_abort = 1;
    reset_seen_ns = $realtime;
    fh_low_from_ns[0]  = $realtime + 3.0 * FH_NS + 0.1;
    fh_low_until_ns[0] = $realtime + length_ns;
    fh_rise_by_ns = 0.0;
    ignore_stalls($realtime + length_ns + 40.0 * FH_NS);
    #(length_ns);
    fh_rst_n = 1;
    if (core_rst_n) begin
      fh_rise_by_ns = $realtime + 12.0 * FH_NS;
    end
  endtask

  task automatic pulse_core_reset(input real length_ns);
    core_rst_n = 0;
    reset_seen_ns = $realtime;
    core_reset_ns = $realtime;
    fh_low_from_ns[1]   = $realtime + 3.0 * FH_NS + 0.1;
    fh_low_until_ns[1]  = $realtime + length_ns;
    cfg_low_from_ns[1]  = $realtime + 3.0 * CFG_NS + 0.1;
    cfg_low_until_ns[1] = $realtime + length_ns;
    fh_rise_by_ns = 0.0;
    ignore_stalls($realtime + length_ns + 60.0 * FH_NS);
    for (int n = 0; n < lanes; n++) begin
      lane_kill[n]     = 1;
      lane_quiet_ns[n] = $realtime + 8.0 * SMP_NS;
    end
    #(length_ns);
    core_rst_n = 1;
    if (fh_rst_n) begin
      fh_rise_by_ns = $realtime + 16.0 * FH_NS;
    end
  endtask

  task automatic pulse_cfg_reset(input real length_ns);
    cfg_rst_n = 0;
    cfg_abort = 1;
    reset_seen_ns = $realtime;
    cfg_low_from_ns[0]  = $realtime + 2.0 * CFG_NS + 0.1;
    cfg_low_until_ns[0] = $realtime + length_ns;
    #(length_ns);
    cfg_rst_n = 1;
    cfg_abort = 0;
  endtask

  task automatic pulse_lane_reset(input int n, input real length_ns);
    smp_rst_n[n]     = 0;
    lane_kill[n]     = 1;
    lane_quiet_ns[n] = $realtime + 3.0 * SMP_NS;
    #(length_ns);
    smp_rst_n[n] = 1;
  endtask

  // ==========================================================================
  // Message building
  // ==========================================================================

  byte unsigned packet [$];
  longint       bit_buffer;
  int           bit_count;

  function automatic void push_code(input int code, input int width);
    bit_buffer = (bit_buffer << width) | longint'(code & ((1 << width) - 1));
    bit_count += width;
    while (bit_count >= 8) begin
      packet.push_back(8'(bit_buffer >> (bit_count - 8)));
      bit_count -= 8;
    end
  endfunction

  // A code pattern that differs between seeds; seed -1 sends zeros. With a
  // wide_slot of 0 to 3 (for widths of 9 bits and more), only the I codes of
  // resource elements 4j + wide_slot are large, 192 to 255, and every other
  // code lies in 0 to 127.
  function automatic int pattern_code(input int seed, input int prb, input int element,
                                      input int width, input int wide_slot = -1);
    int value;
    if (seed < 0) begin
      return 0;
    end
    value = prb * 37 + element * 11 + seed * 101 + (prb * element) % 7;
    if (wide_slot >= 0) begin
      return (element % 2 == 0 && (element / 2) % 4 == wide_slot) ? 192 + (value & 63) : value & 127;
    end
    return value & ((1 << width) - 1);
  endfunction

  function automatic int prb_bytes(input int width, input int method);
    return (method == 1) ? 1 + 3 * width : 3 * width;
  endfunction

  // Header and one section; keep_prbs below num cuts the packet after that many
  // whole PRBs and extra bytes, leaving ecpriPayload at the full length.
  function automatic void build_packet(input int eaxc, input int tag, input int section_id,
                                       input int start, input int num, input int width,
                                       input int method, input int exponent, input int seed,
                                       input int keep_prbs, input int extra_bytes,
                                       input int wide_slot = -1);
    int payload;
    int t;
    int frame;
    int subframe;
    int slot;
    int symbol;
    int length;
    packet.delete();
    bit_buffer = 0;
    bit_count  = 0;
    t        = ((tag % TAG_MODULUS) + TAG_MODULUS) % TAG_MODULUS;
    frame    = t / 280;
    subframe = (t % 280) / 28;
    slot     = (t % 28) / 14;
    symbol   = t % 14;
    payload  = 8 + 6 + num * prb_bytes(width, method);

    // eCPRI and application headers
    packet.push_back(8'h10);
    packet.push_back(8'h00);
    packet.push_back(8'(payload >> 8));
    packet.push_back(8'(payload));
    packet.push_back(8'(eaxc >> 8));
    packet.push_back(8'(eaxc));
    packet.push_back(8'h00);
    packet.push_back(8'h00);
    packet.push_back(8'h90);
    packet.push_back(8'(frame));
    packet.push_back(8'((subframe << 4) | (slot >> 2)));
    packet.push_back(8'(((slot & 3) << 6) | symbol));

    // Section header
    packet.push_back(8'(section_id >> 4));
    packet.push_back(8'(((section_id & 'hF) << 4) | ((start >> 8) & 3)));
    packet.push_back(8'(start));
    packet.push_back(8'((num == PRBS) ? 0 : num));
    packet.push_back(8'(((width & 'hF) << 4) | method));
    packet.push_back(8'h00);

    // PRBs
    for (int p = 0; p < num; p++) begin
      if (method == 1) begin
        packet.push_back(8'(exponent & 'hF));
      end
      for (int e = 0; e < prb_elements; e++) begin
        push_code(pattern_code(seed, start + p, e, width, wide_slot), width);
      end
    end

    if (keep_prbs >= 0 && keep_prbs < num) begin
      length = 18 + keep_prbs * prb_bytes(width, method) + extra_bytes;
      while (packet.size() > length) begin
        void'(packet.pop_back());
      end
    end
  endfunction

  // Packs the packet into beats and schedules it
  task automatic queue_packet(input real start_ns);
    int first;
    int beats;
    first = beat_top;
    beats = (packet.size() + 15) / 16;
    for (int b = 0; b < beats; b++) begin
      logic [127:0] data;
      logic [15:0]  keep;
      data = '0;
      keep = '0;
      for (int k = 0; k < beat_bytes; k++) begin
        if (16 * b + k < packet.size()) begin
          data[8 * k +: 8] = packet[16 * b + k];
          keep[k] = 1;
        end
      end
      beat_mem[beat_top] = {7'b0, b == beats - 1, keep, data};
      beat_top++;
    end
    msg_start_ns[msg_total] = start_ns;
    msg_first[msg_total]    = first;
    msg_count[msg_total]    = beats;
    msg_total++;
  endtask

  task automatic send_section(input real start_ns, input int channel, input int tag,
                              input int start, input int num, input int seed);
    build_packet(channel, tag, 16'h100 + channel, start, num, 9, 1, 3, seed, -1, 0);
    queue_packet(start_ns);
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 0;
    end
    $fclose(fd);
    return 1;
  endfunction

  // Expected samples of the checked symbols, back to back from base
  task automatic read_expect(input string path, input int base, output bit ok);
    ok = 0;
    if (!file_exists(path)) begin
      error($sformatf("%s is missing", path));
      return;
    end
    $readmemh(path, expect_mem, base);
    for (int i = 0; i < expect_offset[first_checked + checked_count]; i++) begin
      if (expect_mem[base + i][32]) begin
        error($sformatf("%s has %0d lines, expected %0d", path, i,
                        expect_offset[first_checked + checked_count]));
        return;
      end
    end
    ok = 1;
  endtask

  task automatic load_case(input string name, output bit ok);
    string folder;
    int beats;
    int messages;
    int writes;
    int mask;
    ok = 0;
    folder = {case_root, "/", name};
    foreach (meta_mem[i]) meta_mem[i] = {1'b1, 32'h0};
    foreach (config_mem[i]) config_mem[i] = {1'b1, 60'h0};
    foreach (message_mem[i]) message_mem[i] = {1'b1, 64'h0};
    foreach (counter_mem[i]) counter_mem[i] = {1'b1, 28'h0};
    for (int i = 0; i < BEAT_MAX; i++) beat_mem[i] = {4'hF, 148'h0};
    for (int i = 0; i < 4 * EXP_MAX; i++) expect_mem[i] = {1'b1, 32'h0};

    if (!file_exists({folder, "/meta.hex"})) begin
      error($sformatf("case folder %s is missing or has no meta.hex", folder));
      return;
    end
    $readmemh({folder, "/meta.hex"}, meta_mem);
    for (int i = 0; i < META_LINES; i++) begin
      if (meta_mem[i][32]) begin
        error($sformatf("%s/meta.hex has fewer than %0d lines", folder, META_LINES));
        return;
      end
    end
    air_start     = meta_mem[0][23:0];
    strobes_run   = meta_mem[1][31:0];
    first_checked = meta_mem[2][31:0];
    checked_count = meta_mem[3][31:0];
    writes        = meta_mem[4][31:0];
    messages      = meta_mem[5][31:0];
    beats         = meta_mem[6][31:0];
    mask          = meta_mem[7][3:0];
    if (strobes_run >= SYM_MAX - 2 || writes > CONFIG_MAX || messages > MSG_MAX
        || beats > BEAT_MAX / 2 || first_checked + checked_count - 1 > strobes_run) begin
      error($sformatf("%s/meta.hex is out of the bench's range", folder));
      return;
    end

    if (writes > 0) begin
      if (!file_exists({folder, "/config.hex"})) begin
        error($sformatf("%s/config.hex is missing", folder));
        return;
      end
      $readmemh({folder, "/config.hex"}, config_mem);
    end
    if (messages > 0) begin
      if (!file_exists({folder, "/messages.hex"}) || !file_exists({folder, "/beats.hex"})) begin
        error($sformatf("%s/messages.hex or beats.hex is missing", folder));
        return;
      end
      $readmemh({folder, "/messages.hex"}, message_mem);
      $readmemh({folder, "/beats.hex"}, beat_mem);
    end
    if (!file_exists({folder, "/counters.hex"})) begin
      error($sformatf("%s/counters.hex is missing", folder));
      return;
    end
    $readmemh({folder, "/counters.hex"}, counter_mem);

    // Line counts against meta.hex
    for (int i = 0; i < writes; i++) begin
      if (config_mem[i][60]) begin
        error($sformatf("%s/config.hex has %0d lines, meta.hex says %0d", folder, i, writes));
        return;
      end
      if (config_mem[i][59:44] > strobes_run) begin
        error($sformatf("%s/config.hex line %0d is for symbol index %0d, beyond the strobes",
                        folder, i, config_mem[i][59:44]));
        return;
      end
      if (i > 0 && config_mem[i][59:44] != 0 && config_mem[i][59:44] < config_mem[i - 1][59:44]) begin
        error($sformatf("%s/config.hex line %0d is out of symbol order", folder, i));
        return;
      end
    end
    for (int i = 0; i < messages; i++) begin
      if (message_mem[i][64]) begin
        error($sformatf("%s/messages.hex has %0d lines, meta.hex says %0d", folder, i, messages));
        return;
      end
    end
    for (int i = 0; i < beats; i++) begin
      if (beat_mem[i][151:148] != 0) begin
        error($sformatf("%s/beats.hex has %0d lines, meta.hex says %0d", folder, i, beats));
        return;
      end
    end
    beat_top = beats;

    // Expected samples of the checked symbols, back to back
    expect_offset[first_checked] = 0;
    for (int j = first_checked; j < first_checked + checked_count; j++) begin
      expect_offset[j + 1] = expect_offset[j] + symbol_len(j);
    end
    if (expect_offset[first_checked + checked_count] > EXP_MAX) begin
      error("checked symbols exceed the bench's expect storage");
      return;
    end
    for (int n = 0; n < lanes; n++) begin
      if (mask[n]) begin
        bit read;
        read_expect($sformatf("%s/expect%0d.hex", folder, n), n * EXP_MAX, read);
        if (!read) begin
          return;
        end
        for (int j = first_checked; j < first_checked + checked_count; j++) begin
          win_class[n][j] = CHECK_FILE;
        end
      end
    end
    note($sformatf("case %s: AIR 0x%06h, %0d strobes, symbols %0d to %0d checked on lanes 0x%0h, %0d writes, %0d messages, %0d beats",
                   name, air_start, strobes_run, first_checked, first_checked + checked_count - 1,
                   mask, writes, messages, beats));
    ok = 1;
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic clear_expectations();
    for (int n = 0; n < lanes; n++) begin
      lane_go[n]       = 0;
      valid_check[n]   = 1;
      lane_quiet_ns[n] = 0.0;
      lane_kill[n]     = 1;
      last_strobe[n]   = 0;
      for (int j = 0; j < symbol_slots; j++) begin
        strobe_shift[n][j]   = 0;
        strobe_skip[n][j]    = 0;
        strobe_live[n][j]    = 1;
        win_class[n][j]      = CHECK_NONE;
        win_ref[n][j]        = 0;
        win_seen[n][j]       = 0;
        win_errors[n][j]     = 0;
        win_nonzero[n][j]    = 0;
        win_free_from[n][j]  = REF_LEN;
        win_zero_from[n][j]  = REF_LEN;
        win_expect_len[n][j] = 0;
      end
      for (int r = 0; r < 2; r++) begin
        ref_full[n][r]    = 0;
        ref_nonzero[n][r] = 0;
      end
      for (int j = 0; j < symbol_slots; j++) begin
        slot_len[n][j] = 0;
      end
      extra_count[n] = 0;
      extra_next[n]  = 0;
    end
  endtask

  task automatic fill_expected_lengths();
    for (int n = 0; n < lanes; n++) begin
      for (int j = 1; j < symbol_slots - 1; j++) begin
        if (win_expect_len[n][j] == 0) begin
          win_expect_len[n][j] = symbol_len(j);
        end
      end
    end
  endtask

  task automatic check_after_reset();
    reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    for (int e = 0; e < MC_ENTRIES; e++) begin
      reg_check(REG_MC + 12'(2 * e), MC_KEY_MASK, 0, $sformatf("MC_KEY%0d after reset", e));
      reg_check(REG_MC + 12'(2 * e + 1), MC_SCALE_MASK, 0, $sformatf("MC_SCALE%0d after reset", e));
    end
  endtask

  // Table patterns that never match a sectionId below 0x800
  function automatic logic [31:0] mc_key_pattern(input int e);
    return {e[0], 17'd0, 2'(e), 1'b1, 11'((e * 'h2D5) ^ 'h555)};
  endfunction

  function automatic logic [31:0] mc_scale_pattern(input int e);
    return {16'd0, e[1], 15'((e * 'h1F35) ^ 'h2AAA)};
  endfunction

  task automatic check_mc_table();
    for (int e = 0; e < MC_ENTRIES; e++) begin
      reg_write(REG_MC + 12'(2 * e), mc_key_pattern(e));
      reg_write(REG_MC + 12'(2 * e + 1), mc_scale_pattern(e));
    end
    for (int e = 0; e < MC_ENTRIES; e++) begin
      reg_check(REG_MC + 12'(2 * e), MC_KEY_MASK, mc_key_pattern(e), $sformatf("MC_KEY%0d", e));
      reg_check(REG_MC + 12'(2 * e + 1), MC_SCALE_MASK, mc_scale_pattern(e),
                $sformatf("MC_SCALE%0d", e));
    end
  endtask

  task automatic load_air_all();
    for (int n = 0; n < lanes; n++) begin
      reg_write(channel_reg(n, CH_AIR), air_start);
      air_ack_ns[n] = $realtime;
    end
    air_done_ns = $realtime;
  endtask

  task automatic report_backpressure();
    note($sformatf("longest fh_tready-low stretch %0d fh_clk cycles (%0.1f ns), %0.1f ns held off in all",
                   stall_longest, stall_longest * FH_NS, stall_total * FH_NS));
    if (stall_longest * FH_NS > 200.0) begin
      error($sformatf("fh_tready stayed low for %0.1f ns outside reset, limit 200 ns",
                      stall_longest * FH_NS));
    end
  endtask

  // ==========================================================================
  // GAIN writes under a running window
  // ==========================================================================

  // gain_update runs its case with GAIN written every 0.3 to 1 us while the
  // checked windows are on air, in turn 0x061000, 0x0EF000 and 0x0C8000.
  // gain<g>.hex of the case holds lane 0's samples under GAIN value g. A
  // sample may carry any value that was in force within GAIN_SPAN_NS before
  // it left, which covers the sample FIFO, the output pipeline and the
  // crossing, and must match one of them exactly.
  localparam int  GAIN_VALUES     = 3;
  localparam int  GAIN_WRITES_MAX = 512;
  localparam real GAIN_SPAN_NS    = 32 * SMP_NS;
  localparam real GAIN_GAP_NS     = 300.0;
  localparam int  GAIN_GAP_SPREAD = 701;

  logic [31:0] gain_value [GAIN_VALUES] = '{32'h0006_1000, 32'h000E_F000, 32'h000C_8000};

  int    gain_writes;
  int    gain_index  [GAIN_WRITES_MAX];
  real   gain_req_ns [GAIN_WRITES_MAX];
  real   gain_ack_ns [GAIN_WRITES_MAX];
  int    gain_samples;
  int    gain_mixed;
  int    gain_mismatches;

  task automatic load_gain_case(input string name);
    bit read;
    int first;
    first = -1;
    for (int g = 0; g < GAIN_VALUES; g++) begin
      read_expect($sformatf("%s/%s/gain%0d.hex", case_root, name, g), g * EXP_MAX, read);
      if (!read) begin
        stop_run($sformatf("case %s has no samples for GAIN value %0d", name, g));
      end
    end
    for (int i = 0; i < meta_mem[4][31:0]; i++) begin
      if (config_mem[i][59:44] == 0 && config_mem[i][43:32] == REG_GAIN) begin
        for (int g = 0; g < GAIN_VALUES; g++) begin
          if (config_mem[i][31:0] == gain_value[g]) begin
            first = g;
          end
        end
      end
    end
    if (first < 0) begin
      stop_run($sformatf("case %s writes no GAIN value of the run before the AIR load", name));
    end
    gain_writes     = 1;
    gain_index[0]   = first;
    gain_req_ns[0]  = 0.0;
    gain_ack_ns[0]  = 0.0;
    gain_samples    = 0;
    gain_mixed      = 0;
    gain_mismatches = 0;
    for (int j = first_checked; j < first_checked + checked_count; j++) begin
      win_class[0][j] = CHECK_GAIN;
    end
  endtask

  // GAIN values whose writes may have scaled a sample leaving at at_ns
  function automatic logic [GAIN_VALUES-1:0] gain_choices(input real at_ns);
    logic [GAIN_VALUES-1:0] choices;
    real ends_ns;
    choices = '0;
    for (int k = 0; k < gain_writes; k++) begin
      ends_ns = (k + 1 < gain_writes) ? gain_ack_ns[k + 1] : at_ns;
      if (gain_req_ns[k] <= at_ns && ends_ns >= at_ns - GAIN_SPAN_NS) begin
        choices[gain_index[k]] = 1'b1;
      end
    end
    return choices;
  endfunction

  task automatic check_gain_sample(input int n, input int index, input int position,
                                   input logic [31:0] value);
    logic [GAIN_VALUES-1:0] choices;
    logic [31:0]            want;
    string                  options;
    choices = gain_choices($realtime);
    gain_samples++;
    gain_mixed += ($countones(choices) > 1) ? 1 : 0;
    for (int g = 0; g < GAIN_VALUES; g++) begin
      want = expect_mem[g * EXP_MAX + expect_offset[index] + position][31:0];
      if (choices[g] && value === want) begin
        return;
      end
    end
    gain_mismatches++;
    win_errors[n][index]++;
    if (win_errors[n][index] <= 3) begin
      options = "";
      for (int g = 0; g < GAIN_VALUES; g++) begin
        options = {options, $sformatf("; 0x%08h at GAIN 0x%06h",
                                      expect_mem[g * EXP_MAX + expect_offset[index] + position][31:0],
                                      gain_value[g])};
        if (!choices[g]) begin
          options = {options, " (not in force)"};
        end
      end
      error($sformatf("lane %0d symbol index %0d (tag %0d) sample %0d: dfe%0d_iq 0x%08h%s", n, index,
                      tag_of(index), position, n, value, options));
    end
  endtask

  // GAIN written every 0.3 to 1 us from strobe first to the end of window last
  task automatic step_gain(input int first, input int last);
    real stop_ns;
    int  next;
    stop_ns = strobe_ns(0, last) + (symbol_len(last) + DFE_DELAY) * SMP_NS;
    wait_until(strobe_ns(0, first) + GAIN_GAP_NS);
    while ($realtime < stop_ns && gain_writes < GAIN_WRITES_MAX) begin
      next = (gain_index[gain_writes - 1] + 1) % GAIN_VALUES;
      gain_index[gain_writes]  = next;
      gain_req_ns[gain_writes] = $realtime;
      gain_ack_ns[gain_writes] = 1.0e30;
      gain_writes++;
      reg_write(REG_GAIN, gain_value[next]);
      gain_ack_ns[gain_writes - 1] = $realtime;
      #(GAIN_GAP_NS + ((gain_writes * 263) % GAIN_GAP_SPREAD));
    end
  endtask

  task automatic report_gain_steps();
    note($sformatf("%0d GAIN writes, %0d samples checked, %0d of them near a write, %0d scaled by no GAIN value in force",
                   gain_writes - 1, gain_samples, gain_mixed, gain_mismatches));
    if (gain_writes < 40 || gain_mixed == 0) begin
      error($sformatf("%0d GAIN writes under the windows and %0d samples near one, too few to test",
                      gain_writes - 1, gain_mixed));
    end
  endtask

  // ==========================================================================
  // Model case runs
  // ==========================================================================

  task automatic run_case(input string name, input bit figure, input bit gain_steps = 0);
    bit ok;
    int writes;
    int messages;
    int xform;
    int longest;
    int last_checked;
    logic [31:0] value;

    clear_expectations();
    msg_total   = 0;
    sender_msg  = 0;
    load_case(name, ok);
    if (!ok) begin
      stop_run($sformatf("case %s could not be read", name));
    end
    if (gain_steps) begin
      load_gain_case(name);
    end
    writes   = meta_mem[4][31:0];
    messages = meta_mem[5][31:0];
    fill_expected_lengths();

    // Configuration, the air symbol of every channel, then the twiddle table
    twiddle_total = 0;
    twiddle_next  = 0;
    for (int i = 0; i < writes; i++) begin
      if (config_mem[i][59:44] == 0 && is_twiddle(config_mem[i][43:32])) begin
        twiddle_addr[twiddle_total] = config_mem[i][43:32];
        twiddle_data[twiddle_total] = config_mem[i][31:0];
        twiddle_total++;
      end else if (config_mem[i][59:44] == 0) begin
        reg_write(config_mem[i][43:32], config_mem[i][31:0]);
      end
    end
    load_twiddles_ahead();
    load_air_all();
    plan_lanes_after_load(strobes_run);
    load_twiddles_behind();
    if (gain_steps) begin
      fork
        step_gain(first_checked, first_checked + checked_count - 1);
      join_none
    end

    // Writes of a later symbol 1 us after its strobe on lane 0, which is
    // before its first message at 4 us
    fork
      begin
        for (int i = 0; i < writes; i++) begin
          int symbol;
          symbol = config_mem[i][59:44];
          if (symbol > 0) begin
            wait_until(strobe_ns(0, symbol) + 1000.0);
            reg_write(config_mem[i][43:32], config_mem[i][31:0]);
          end
        end
      end
    join_none

    // Messages relative to the strobes of lane 0
    for (int m = 0; m < messages; m++) begin
      int symbol;
      int offset;
      symbol = message_mem[m][63:48];
      offset = message_mem[m][47:32];
      if (symbol > strobes_run) begin
        error($sformatf("message %0d is for symbol index %0d, beyond the strobes", m, symbol));
      end
      msg_start_ns[m] = ((symbol == 0) ? air_done_ns : strobe_ns(0, symbol)) + offset;
      msg_first[m]    = message_mem[m][31:16];
      msg_count[m]    = message_mem[m][15:0];
      if (m > 0 && msg_start_ns[m] < msg_start_ns[m - 1]) begin
        msg_start_ns[m] = msg_start_ns[m - 1];
      end
    end
    msg_total = messages;

    // Every window up to the last checked one, then the counters
    last_checked = first_checked + checked_count - 1;
    wait_windows_done(last_checked);
    wait_sender_done(40000.0);
    check_windows(1, last_checked);
    if (sender_msg != msg_total) begin
      error($sformatf("only %0d of %0d messages were taken by fh_tready", sender_msg, msg_total));
    end
    #(1000.0);
    for (int i = 0; i < COUNTER_MAX && !counter_mem[i][28]; i++) begin
      reg_check(counter_mem[i][27:16], 32'hFFFF, 32'(counter_mem[i][15:0]),
                $sformatf("counter of case %s", name));
    end

    // Longest transform over every channel
    longest = 0;
    for (int n = 0; n < lanes; n++) begin
      reg_read(channel_reg(n, CH_XFORM_MAX), value);
      xform = value[15:0];
      if (xform > longest) begin
        longest = xform;
      end
    end
    if (figure) begin
      $display("FIGURE symbol_cycles %0d", longest);
    end
    note($sformatf("case %s: longest transform %0d core_clk cycles", name, longest));
  endtask

  // ==========================================================================
  // Runs built from the interface specification
  // ==========================================================================

  // Symbol classes: X sends the reference section on every channel, and Z
  // sends nothing and must give zeros.
  int    ref_start [4];
  int    ref_count [4];

  task automatic own_setup(input int air, input int strobes, input bit twiddles);
    clear_expectations();
    air_start   = air;
    strobes_run = strobes;
    msg_total   = 0;
    sender_msg  = 0;
    beat_top    = 0;
    fill_expected_lengths();
    reg_write(REG_CTRL, 32'hF);
    if (twiddles) begin
      compute_twiddles();
      load_twiddles_ahead();
    end
    load_air_all();
    plan_lanes_after_load(strobes);
    if (twiddles) begin
      load_twiddles_behind();
    end
  endtask

  task automatic set_class(input int index, input int check_class);
    for (int n = 0; n < lanes; n++) begin
      win_class[n][index] = check_class;
      win_ref[n][index]   = 0;
    end
  endtask

  // Reference sections for a symbol, sent from a given time on
  task automatic send_reference(input real start_ns, input int index);
    send_reference_to(start_ns, index, 4'hF);
  endtask

  task automatic send_reference_to(input real start_ns, input int index, input logic [3:0] mask);
    for (int n = 0; n < lanes; n++) begin
      if (mask[n]) begin
        send_section(start_ns + 300.0 * n, n, tag_of(index), ref_start[n], ref_count[n], n);
      end
    end
  endtask

  function automatic real latest_strobe(input int index);
    real latest;
    latest = 0.0;
    for (int n = 0; n < lanes; n++) begin
      if (strobe_ns(n, index) > latest) begin
        latest = strobe_ns(n, index);
      end
    end
    return latest;
  endfunction

  function automatic real cut_ns(input int index);
    // The cut of symbol index falls CUT_LEAD cycles before its expected strobe
    return strobe_ns(0, index - 1) + (symbol_period(index - 1) - CUT_LEAD) * core_ns;
  endfunction

  // finding7: resets of one domain alone, together, and within a transfer.
  // Lane 0 also gets strobe 2 six lane cycles (55 core_clk cycles) early,
  // inside the timer window and close to the planned write of the first
  // sample of symbol 2: window 2 carries zeros, and window 3 must be exact.
  localparam int  EARLY_STROBE = 6;
  localparam int  STALE_START  = 100;

  task automatic run_finding7();
    logic [31:0] value;
    bit acked;
    int target;
    int cycles;
    int iterations;
    int lost;
    int admitted;
    int written;
    for (int n = 0; n < lanes; n++) begin
      ref_start[n] = 20 + 60 * n;
      ref_count[n] = 48;
    end
    clear_expectations();
    strobe_shift[0][2]   = -EARLY_STROBE;
    win_expect_len[0][1] = symbol_len(1) - EARLY_STROBE;
    own_setup_keep(32'h4B1041, 5);
    set_class(1, CHECK_REF);
    set_class(2, CHECK_ZERO);
    set_class(3, CHECK_REF);
    set_class(4, CHECK_NONE);
    set_class(5, CHECK_REF);
    win_class[2][2] = CHECK_NONE;
    send_reference(air_done_ns + 4000.0, 1);

    // fh_rst_n in the message of channel 1, which is then sent again
    send_reference(strobe_ns(0, 2) + 3000.0, 3);
    send_section(strobe_ns(0, 2) + 5000.0, 1, tag_of(3), ref_start[1], ref_count[1], 1);
    wait_until(strobe_ns(0, 2) + 2000.0);
    counter_check(0, CH_SEC_ADMIT, 1, "SEC_ADMIT after symbol 1");
    counter_check(0, CH_PRB_WRITTEN, ref_count[0], "PRB_WRITTEN after symbol 1");
    wait_until(strobe_ns(0, 2) + 3000.0);
    wait (sender_msg == 5 && !sender_idle && sender_beat >= 40);
    note($sformatf("fh_rst_n in the message for channel 1, %0.1f ns after its first beat, %0d of %0d beats taken",
                   $realtime - sender_begin_ns[5], sender_beat, msg_count[5]));
    pulse_fh_reset(FH_RESET_NS);

    // Channel 0 must have had exactly the sections of symbol 1 again
    wait_until(strobe_ns(0, 2) + 14000.0);
    counter_check(0, CH_SEC_ADMIT, 2, "SEC_ADMIT after symbol 3");
    counter_check(0, CH_PRB_WRITTEN, 2 * ref_count[0], "PRB_WRITTEN after symbol 3");
    counter_check(0, CH_SEC_DROP, 0, "SEC_DROP after symbol 3");
    counter_read(1, CH_SEC_ADMIT, admitted);
    counter_read(1, CH_PRB_WRITTEN, written);
    reg_read(REG_MSG_RX, value);
    note($sformatf("after fh_rst_n: SEC_ADMIT1 %0d, PRB_WRITTEN1 %0d, MSG_RX %0d", admitted, written, value[15:0]));

    // smp_rst_n2 in the zero window of symbol 2
    wait_until(strobe_ns(2, 2) + 12000.0);
    pulse_lane_reset(2, SMP_RESET_NS);

    // cfg_rst_n during a read, then a write and read in the first cycle after it
    wait_until(strobe_ns(0, 2) + 16000.0);
    fork
      begin
        reg_access(0, channel_reg(3, CH_SEC_ADMIT), '0, value, acked);
      end
      begin
        @(posedge cfg_req);
        repeat (3) @(negedge cfg_clk);
        pulse_cfg_reset(CFG_RESET_NS);
      end
    join
    reg_write(REG_EAXC + 3, 32'h3);
    reg_check(REG_EAXC + 3, 32'hFFFF, 3, "EAXC3 after cfg_rst_n");

    // Windows 1 to 3 and the counters of the first part
    wait_windows_done(3);
    check_windows(1, 3);
    reg_check(REG_SEC_TRUNC, 32'hFFFF, 1, "SEC_TRUNC after fh_rst_n in a section");
    reg_check(REG_MSG_DROP_FORMAT, 32'hFFFF, 0, "MSG_DROP_FORMAT after fh_rst_n");
    reg_check(REG_MSG_RX, 32'hFFFF, 9, "MSG_RX before core_rst_n");
    for (int n = 0; n < lanes; n++) begin
      counter_check(n, CH_STROBE_MISPLACED, 0, "STROBE_MISPLACED");
      counter_check(n, CH_STROBE_MISSING, 0, "STROBE_MISSING");
      counter_check(n, CH_UNDERFLOW, 0, "UNDERFLOW");
    end

    // core_rst_n alone in symbol 4, in the middle of a message
    build_packet(0, tag_of(5), 'h1F0, 0, 200, 9, 1, 3, -1, -1, 0);
    queue_packet(strobe_ns(0, 4) + 5000.0);
    wait (sender_msg == msg_total - 1 && !sender_idle && sender_beat >= 30);
    fork
      pulse_core_reset(CORE_RESET_NS);
      begin
        wait (core_rst_n);
        reg_read(REG_ID, value);
      end
    join
    if (value !== ID_VALUE) begin
      error($sformatf("ID read in the first cycle after core_rst_n returned 0x%08h", value));
    end
    reg_check(REG_MSG_RX, 32'hFFFF, 0, "MSG_RX after core_rst_n");
    reg_check(REG_GAIN, 32'h001F_FFFF, GAIN_RESET, "GAIN after core_rst_n");
    reg_check(REG_CTRL, 32'hF, 0, "CTRL after core_rst_n");
    reg_check(REG_TWIDDLE + 5, 32'hFFFF_FFFF,
              {16'(round_limit(32768.0 * $cos(2.0 * 3.14159265358979 * 5 / 4096.0))),
               16'(round_limit(32768.0 * $sin(2.0 * 3.14159265358979 * 5 / 4096.0)))},
              "TWIDDLE5 after core_rst_n");
    reg_check(channel_reg(0, CH_STATUS), 32'h3, 0, "CH_STATUS0 after core_rst_n");
    wait_sender_done(20000.0);

    // Reload at once and move strobe 5 of every lane to one timer period
    // after its load, so that it starts symbol 5
    reg_write(REG_CTRL, 32'hF);
    for (int n = 0; n < lanes; n++) begin
      reg_write(channel_reg(n, CH_AIR), tag_to_air(tag_of(4)));
      plan_lane(n, $realtime + (symbol_period(4) - 16) * core_ns, 5, 5);
    end

    // AIR0 loaded again while a section for symbol 5 is still arriving. The
    // load puts the same buffer back into FILL for symbol 5, and none of the
    // section's PRBs may be left in it.
    build_packet(0, tag_of(5), 'h1E0, STALE_START, PRBS - STALE_START, 9, 1, 3, 11, -1, 0);
    queue_packet($realtime + 100.0);
    wait (sender_msg == msg_total - 1 && !sender_idle && sender_beat >= 100);
    reg_write(channel_reg(0, CH_AIR), tag_to_air(tag_of(4)));
    plan_lane(0, $realtime + (symbol_period(4) - 16) * core_ns, 5, 5);
    wait_sender_done(20000.0);

    send_reference($realtime + 2000.0, 5);
    wait_windows_done(5);
    check_windows(4, 5);
    reg_check(REG_MSG_RX, 32'hFFFF, 5, "MSG_RX after the reload");

    // cfg_rst_n at each cycle of a register write
    reg_write(REG_EAXC + 2, 32'h2);
    cycles = last_access_cycles;
    iterations = 0;
    for (int k = 0; k <= cycles + 1; k++) begin
      target = 'h1000 + k;
      fork
        reg_access(1, REG_EAXC + 2, 32'(target), value, acked);
        begin
          @(posedge cfg_req);
          repeat (k) @(negedge cfg_clk);
          #(1.3);
          pulse_cfg_reset(CFG_RESET_NS);
        end
      join
      reg_read(REG_EAXC + 2, value);
      if (acked && value[15:0] != 16'(target)) begin
        error($sformatf("cfg_rst_n at cycle %0d: acknowledged write of 0x%04h lost, EAXC2 reads 0x%04h",
                        k, target, value[15:0]));
      end
      if (!acked && value[15:0] != 16'(target) && value[15:0] != 16'(target - 1) && !(k == 0 && value[15:0] == 2)) begin
        error($sformatf("cfg_rst_n at cycle %0d: EAXC2 reads 0x%04h, neither the old nor the new value",
                        k, value[15:0]));
      end
      reg_write(REG_EAXC + 2, 32'(target));
      repeat (20) @(negedge cfg_clk);
      reg_check(REG_EAXC + 2, 32'hFFFF, 32'(target), "EAXC2 after a clean write (duplicated write)");
      iterations++;
    end
    note($sformatf("cfg_rst_n placed at %0d points of a %0d-cycle write", iterations, cycles));

    // core_rst_n at each core_clk cycle of a register write. A write whose
    // cfg_ack rose before the reset goes with its register, and one still
    // pending at the reset must be performed after it.
    iterations = 0;
    lost = 0;
    for (int k = 0; k < $rtoi(cycles * CFG_NS / core_ns) + 4; k += 2) begin
      target = 'h2000 + k;
      ack_rise_ns = -1.0;
      fork
        reg_access(1, REG_EAXC + 1, 32'(target), value, acked);
        begin
          @(posedge cfg_req);
          #(k * core_ns + 0.2);
          pulse_core_reset(CORE_RESET_NS);
        end
      join
      wait (core_rst_n);
      reg_read(REG_EAXC + 1, value);
      if (acked && ack_rise_ns >= 0.0 && ack_rise_ns < core_reset_ns) begin
        lost++;
        if (value[15:0] != 16'h1) begin
          error($sformatf("core_rst_n %0.1f ns after cfg_ack of a write: EAXC1 reads 0x%04h, expected its reset value 0x0001",
                          core_reset_ns - ack_rise_ns, value[15:0]));
        end
      end else if (value[15:0] != 16'(target)) begin
        error($sformatf("core_rst_n %0d core_clk cycles into a write pending at the reset: EAXC1 reads 0x%04h, expected 0x%04h (cfg_ack %0.1f ns after the reset)",
                        k, value[15:0], target, ack_rise_ns - core_reset_ns));
      end
      iterations++;
    end
    note($sformatf("core_rst_n placed at %0d points of a write, %0d after its cfg_ack", iterations, lost));

    // All resets together from a random point
    fork
      begin #(3.1);  pulse_core_reset(CORE_RESET_NS + 17.0); end
      begin #(11.7); pulse_fh_reset(FH_RESET_NS + 40.0); end
      begin #(0.4);  pulse_cfg_reset(CFG_RESET_NS + 33.0); end
      begin #(7.9);  pulse_lane_reset(0, SMP_RESET_NS + 5.0); end
      begin #(1.2);  pulse_lane_reset(1, SMP_RESET_NS + 61.0); end
      begin #(19.5); pulse_lane_reset(2, SMP_RESET_NS); end
      begin #(5.5);  pulse_lane_reset(3, SMP_RESET_NS + 29.0); end
    join
    reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after all resets");
    reg_check(REG_MSG_RX, 32'hFFFF, 0, "MSG_RX after all resets");
    reg_check(REG_EAXC + 1, 32'hFFFF, 1, "EAXC1 after all resets");
    reg_check(channel_reg(2, CH_STATUS), 32'h3, 0, "CH_STATUS2 after all resets");
    reg_write(REG_CTRL, 32'hF);
    send_section($realtime + 100.0, 0, tag_of(9), 0, 4, 3);
    wait_sender_done(20000.0);
    #(500.0);
    reg_check(REG_MSG_RX, 32'hFFFF, 1, "MSG_RX for a message after all resets");
  endtask

  // Counter values at the start of a later scenario in the same run
  int counter_base [4][16];
  int msg_rx_base;
  int sec_trunc_base;

  task automatic read_counter_bases();
    logic [31:0] value;
    reg_read(REG_MSG_RX, value);
    msg_rx_base = value[15:0];
    reg_read(REG_SEC_TRUNC, value);
    sec_trunc_base = value[15:0];
    for (int n = 0; n < lanes; n++) begin
      for (int offset = CH_SEC_ADMIT; offset <= CH_SYM_ABANDONED; offset++) begin
        counter_read(n, offset, counter_base[n][offset]);
      end
    end
  endtask

  task automatic counter_read_added(input int n, input int offset, output int value);
    counter_read(n, offset, value);
    value = (value - counter_base[n][offset]) & 'hFFFF;
  endtask

  task automatic counter_check_added(input int n, input int offset, input int expected,
                                     input string name);
    int value;
    counter_read_added(n, offset, value);
    if (value != expected) begin
      error($sformatf("%s%0d went up by %0d, expected %0d", name, n, value, expected));
    end
  endtask

  task automatic global_check_added(input logic [11:0] addr, input int base, input int expected,
                                    input string name);
    logic [31:0] value;
    reg_read(addr, value);
    if (((value[15:0] - base) & 'hFFFF) != expected) begin
      error($sformatf("%s went up by %0d, expected %0d", name, (value[15:0] - base) & 'hFFFF,
                      expected));
    end
  endtask

  // rotation: finding8 and review in symbols 1 to 5, then finding2 on lanes 0
  // and 1 and finding3 on lanes 2 and 3 in symbols 6 to 9
  task automatic run_rotation();
    int written;
    int admitted;
    int dropped;
    int first_admitted;
    int probes;
    for (int n = 0; n < lanes; n++) begin
      ref_start[n] = 10 + 50 * n;
      ref_count[n] = 12;
    end
    clear_expectations();

    // Lane 0 misses strobe 2 and is reset briefly in window 4. Lane 1 is in
    // reset from window 2 to after strobe 3, and its strobe 4 comes 12 cycles
    // (110 core_clk cycles) early, outside the timer window. Lane 2 gets
    // strobe 3 five cycles early, and lane 3 is left alone.
    strobe_skip[0][2]  = 1;
    strobe_live[1][3]  = 0;
    strobe_shift[1][4] = -12;
    strobe_shift[2][3] = -5;
    own_setup_keep(32'h5E2003, 9);
    note("scenario finding8 (missing strobe on lane 0, lane reset on lane 0, early strobe on lane 2) in symbols 1 to 5");
    note("scenario review (no early section on every lane, lost strobe on lane 0, long reset on lane 1) in symbols 1 to 5");
    note("scenario finding2 (section across the cut, truncated message) on lanes 0 and 1 in symbols 6 to 9");
    note("scenario finding3 (sections for busy buffers and out of range) on lanes 2 and 3 in symbols 6 to 9");
    set_class(1, CHECK_REF);
    set_class(2, CHECK_ZERO);
    set_class(3, CHECK_REF);
    set_class(4, CHECK_ZERO);
    set_class(5, CHECK_REF);
    win_class[0][2] = CHECK_NONE;
    win_class[0][4] = CHECK_NONE;
    win_class[1][2] = CHECK_NONE;
    win_class[1][3] = CHECK_NONE;
    win_class[1][4] = CHECK_REF;
    win_expect_len[2][2] = symbol_len(2) - 5;
    win_class[2][3] = CHECK_ZERO;

    // Symbols 6 to 9 compare with the second reference window of each lane
    for (int n = 0; n < lanes; n++) begin
      for (int j = 6; j <= 9; j++) begin
        win_class[n][j] = (j == 9 || (n < 2 && j == 7)) ? CHECK_ZERO : CHECK_REF;
        win_ref[n][j]   = 1;
      end
    end

    // Messages are queued in time order, because the sender takes them in turn.
    // Symbol 3 only on time, 100 ns after the strobe that makes it A+1, and
    // symbol 4 of lane 1 one symbol early.
    send_reference(air_done_ns + 4000.0, 1);
    send_reference(latest_strobe(2) + 100.0, 3);
    send_reference_to(latest_strobe(2) + 6000.0, 4, 4'h2);
    send_reference(strobe_ns(0, 4) + 4000.0, 5);

    // Symbol 6 on every lane and symbol 7 early on lanes 2 and 3, once the
    // counters have been read after strobe 5
    for (int n = 0; n < 2; n++) begin
      ref_start[n] = 100 + 20 * n;
      ref_count[n] = 6;
    end
    for (int n = 2; n < lanes; n++) begin
      ref_start[n] = 40 + 30 * n;
      ref_count[n] = 8;
    end
    send_reference(strobe_ns(0, 5) + 6000.0, 6);
    send_reference_to(strobe_ns(0, 5) + 9000.0, 7, 4'hC);

    // During symbol 6: for A, for A+3, and symbol 8 early (admitted)
    for (int n = 2; n < lanes; n++) begin
      send_section(strobe_ns(0, 6) + 3000.0 + 300.0 * n, n, tag_of(6), ref_start[n], ref_count[n], 9);
    end
    for (int n = 2; n < lanes; n++) begin
      send_section(strobe_ns(0, 6) + 5000.0 + 300.0 * n, n, tag_of(9), ref_start[n], ref_count[n], 9);
    end
    send_reference_to(strobe_ns(0, 6) + 7000.0, 8, 4'hC);

    // 273 PRBs at 16-bit BFP take about 2.1 us at line rate, and start 1 us
    // before the cut so that about half reach the buffer. Their codes are
    // zero, so window 7 of lane 0 carries zeros however many PRBs are kept:
    // a PRB dropped at the cut must not bring in what its buffer held before.
    build_packet(0, tag_of(7), 'h2A0, 0, PRBS, 16, 1, 0, -1, -1, 0);
    queue_packet(cut_ns(7) - 1000.0);

    // Symbol 7 after its cut: first in TRANSFORM, then just before its strobe
    for (int n = 2; n < lanes; n++) begin
      send_section(cut_ns(7) + 2000.0 + 300.0 * n, n, tag_of(7), ref_start[n], ref_count[n], 9);
    end
    for (int n = 2; n < lanes; n++) begin
      send_section(strobe_ns(n, 7) - 150.0, n, tag_of(7), ref_start[n], ref_count[n], 9);
    end

    // Truncated message: 6 whole PRBs of a 10-PRB section and 11 bytes more
    for (int n = 0; n < 2; n++) begin
      build_packet(n, tag_of(8), 16'h100 + n, ref_start[n], 10, 9, 1, 3, n, 6, 11);
      queue_packet(strobe_ns(0, 7) + 4000.0 + 300.0 * n);
    end

    // Tag of symbol 10 around strobe 8 of lane 2: A+3 before it, A+2 after it
    probes = 20;
    for (int k = 0; k < probes; k++) begin
      build_packet(2, tag_of(10), 'h3F0 + k, 200, 1, 9, 1, 0, -1, -1, 0);
      queue_packet(strobe_ns(2, 8) - 500.0 + 50.0 * k);
    end

    // finding8 and review
    wait_until(strobe_ns(1, 2) + 2000.0);
    fork
      pulse_lane_reset(1, strobe_ns(1, 3) - strobe_ns(1, 2) + 3000.0);
    join_none

    wait_until(strobe_ns(0, 3) + 8000.0);
    counter_check(0, CH_STROBE_MISSING, 1, "STROBE_MISSING");
    counter_check(1, CH_STROBE_MISSING, 0, "STROBE_MISSING");
    reg_check(channel_reg(0, CH_STATUS), 32'h3, 32'h3, "CH_STATUS0 after the strobe that follows the lost one");
    for (int n = 0; n < lanes; n++) begin
      counter_check(n, CH_SEC_ADMIT, n == 1 ? 3 : 2, "SEC_ADMIT");
      counter_check(n, CH_SEC_DROP, 0, "SEC_DROP");
    end

    wait_until(strobe_ns(1, 4) + 6000.0);
    reg_check(channel_reg(1, CH_STATUS), 32'h3, 32'h3, "CH_STATUS1 after realignment");
    for (int n = 0; n < lanes; n++) begin
      counter_check(n, CH_STROBE_MISPLACED, 0, "STROBE_MISPLACED");
      if (n != 2) begin
        counter_check(n, CH_UNDERFLOW, 0, "UNDERFLOW");
      end
    end
    counter_check(1, CH_STROBE_MISSING, 0, "STROBE_MISSING");

    // smp_rst_n0 alone in the middle of window 4
    wait_until(strobe_ns(0, 4) + 15000.0);
    pulse_lane_reset(0, SMP_RESET_NS);

    wait_until(strobe_ns(0, 5) + 3000.0);
    read_counter_bases();
    counter_check(0, CH_STROBE_MISSING, 1, "STROBE_MISSING");
    counter_check(2, CH_SYM_ABANDONED, 1, "SYM_ABANDONED");
    counter_check(3, CH_SYM_ABANDONED, 0, "SYM_ABANDONED");
    for (int n = 0; n < lanes; n++) begin
      counter_check(n, CH_STROBE_MISPLACED, 0, "STROBE_MISPLACED");
      if (n != 0) begin
        counter_check(n, CH_STROBE_MISSING, 0, "STROBE_MISSING");
      end
      if (n != 2) begin
        counter_check(n, CH_UNDERFLOW, 0, "UNDERFLOW");
      end
      reg_check(channel_reg(n, CH_STATUS), 32'h3, 32'h3, $sformatf("CH_STATUS%0d", n));
    end
    wait_windows_done(5);
    check_windows(1, 5);

    // finding2 after symbol 8
    wait_until(strobe_ns(0, 8) + 8000.0);
    counter_check_added(0, CH_SEC_CUT, 1, "SEC_CUT");
    counter_read_added(0, CH_PRB_WRITTEN, written);
    written -= 6 + 6;
    note($sformatf("straddling section: %0d of 273 PRBs reached the buffer before the cut", written));
    if (written <= 0 || written >= PRBS) begin
      error($sformatf("straddling section wrote %0d PRBs, expected part of 273", written));
    end
    counter_check_added(1, CH_SEC_CUT, 0, "SEC_CUT");
    counter_check_added(1, CH_PRB_WRITTEN, 12, "PRB_WRITTEN");
    global_check_added(REG_SEC_TRUNC, sec_trunc_base, 2, "SEC_TRUNC");

    // 5 messages of finding2 and 34 of finding3, every one accepted
    global_check_added(REG_MSG_RX, msg_rx_base, 39, "MSG_RX");
    counter_check_added(0, CH_SEC_ADMIT, 3, "SEC_ADMIT");
    counter_check_added(1, CH_SEC_ADMIT, 2, "SEC_ADMIT");
    for (int n = 0; n < lanes; n++) begin
      counter_check_added(n, CH_UNDERFLOW, 0, "UNDERFLOW");
      counter_check_added(n, CH_SYM_ABANDONED, 0, "SYM_ABANDONED");
      counter_check_added(n, CH_STROBE_MISPLACED, 0, "STROBE_MISPLACED");
    end

    // finding3 after symbol 9
    wait_until(strobe_ns(0, 9) + 6000.0);
    for (int n = 0; n < lanes; n++) begin
      counter_check_added(n, CH_SEC_CUT, n == 0 ? 1 : 0, "SEC_CUT");
      counter_check_added(n, CH_UNDERFLOW, 0, "UNDERFLOW");
    end
    counter_check_added(3, CH_SEC_ADMIT, 3, "SEC_ADMIT");
    counter_check_added(3, CH_SEC_DROP, 4, "SEC_DROP");
    counter_read_added(2, CH_SEC_ADMIT, admitted);
    counter_read_added(2, CH_SEC_DROP, dropped);
    admitted -= 3;
    dropped  -= 4;
    if (admitted + dropped != 20) begin
      error($sformatf("channel 2: %0d probes admitted and %0d dropped, 20 sent", admitted, dropped));
    end else begin
      first_admitted = 20 - admitted;
      if (first_admitted < 20) begin
        note($sformatf("probes for A+2: first admitted probe sent %0.0f ns after strobe 8 (%0d dropped as A+3 or busy, %0d admitted)",
                       sender_begin_ns[msg_total - 20 + first_admitted] - strobe_ns(2, 8),
                       dropped, admitted));
      end
      if (admitted < 4 || dropped < 5) begin
        error($sformatf("probes around the strobe: %0d dropped, %0d admitted; those 300 ns or more before the strobe must be dropped and those 300 ns or more after it admitted",
                        dropped, admitted));
      end
    end
    wait_windows_done(9);
    check_windows(6, 9);
  endtask

  localparam int  RELOAD_SLACK   = 24;
  localparam int  RELOAD_SAMPLES = 600;
  localparam real RELOAD_LATE_NS = 100.0;

  localparam int  RELOAD_EXPONENT = 6;

  // A probe header meets the load when the core_clk edge that first follows
  // the probe's first beat comes PROBE_LOAD_CYCLES cycles before the one that
  // first follows the write's request edge. The dropped probes of channels 0
  // to 2 check this latency in every run.
  localparam int  PROBE_LOAD_CYCLES = 19;
  localparam real PROBE_LEAD_MIN_NS = 0.05;
  localparam real PROBE_LEAD_MAX_NS = 0.5;
  localparam real REQUEST_MARGIN_NS = 0.05;
  localparam real PORT_QUIET_NS     = 40.0;
  localparam int  PLAN_EDGES        = 64;

  real reload_ns   [4];
  bit  reload_done [4];

  // Reference sections at a given BFP exponent, with the large codes of
  // channel n in the I values of resource elements 4j + n
  task automatic send_scaled_reference(input real start_ns, input int index, input int exponent);
    for (int n = 0; n < lanes; n++) begin
      build_packet(n, tag_of(index), 16'h100 + n, ref_start[n], ref_count[n], 9, 1, exponent, n,
                   -1, 0, n);
      queue_packet(start_ns + 300.0 * n);
    end
  endtask

  // Times equal within 1 ps
  function automatic bit same_ns(input real a, input real b);
    return a - b < 0.001 && b - a < 0.001;
  endfunction

  // Writes AIR<n> again with the same A, with a probe header for A+2 on
  // channel n that reaches the channel the given number of cycles after the
  // cycle in which the load takes effect.
  //
  // The beats' phase to core_clk drifts by about 0.1 ns a beat, so the first
  // is taken 0.05 to 0.5 ns before a core_clk edge: every beat then stays
  // clear of an edge and crosses in the same cycle counted from the first.
  // The block takes a request at the first cfg_clk edge only once the replay
  // window of the last write has closed, 35 ns after its cfg_ack rose, hence
  // the quiet time before the write.
  task automatic reload_probed(input int n, input real earliest_ns, input int after_load);
    real write_ns;
    real request_ns;
    real request_lead;
    real target_ns;
    real beat_ns;
    bit  found;
    int  probe;
    if (earliest_ns < $realtime) begin
      earliest_ns = $realtime;
    end
    if (earliest_ns < ack_rise_ns + PORT_QUIET_NS) begin
      earliest_ns = ack_rise_ns + PORT_QUIET_NS;
    end
    found    = 0;
    write_ns = edge_after(cfg_fall_ns, CFG_NS, earliest_ns);
    for (int k = 0; k < PLAN_EDGES && !found; k++) begin
      request_ns   = write_ns + CFG_NS / 2.0;
      request_lead = core_rise_after(request_ns) - request_ns;
      target_ns    = core_rise_after(request_ns) - (PROBE_LOAD_CYCLES - after_load) * core_period_ns;
      beat_ns      = edge_after(fh_rise_ns, FH_NS, target_ns - PROBE_LEAD_MAX_NS);
      found        = request_lead >= REQUEST_MARGIN_NS
                     && request_lead <= core_period_ns - REQUEST_MARGIN_NS
                     && target_ns - beat_ns >= PROBE_LEAD_MIN_NS && beat_ns - FH_NS > $realtime;
      if (!found) begin
        write_ns += CFG_NS;
      end
    end

    if (!found) begin
      error($sformatf("AIR%0d: no cfg_clk edge in %0d from %0.1f ns lets the probe reach the channel %0d cycles after the load",
                      n, PLAN_EDGES, earliest_ns, after_load));
      wait_until(earliest_ns);
      reg_write(channel_reg(n, CH_AIR), tag_to_air(tag_of(2)));
      return;
    end
    build_packet(n, tag_of(4), 'h3E0, 250, 1, 9, 1, 0, -1, -1, 0);
    probe = msg_total;
    queue_packet(beat_ns - FH_NS);
    wait_until(write_ns - 1.0);
    reg_write(channel_reg(n, CH_AIR), tag_to_air(tag_of(2)));

    if (!same_ns(last_access_ns, write_ns)) begin
      error($sformatf("AIR%0d: cfg_req rose at %0.3f ns, planned at %0.3f ns", n, last_access_ns, write_ns));
    end
    if (sender_msg <= probe || !same_ns(sender_begin_ns[probe], beat_ns - FH_NS / 2.0)
        || !same_ns(sender_done_ns[probe] - sender_begin_ns[probe], msg_count[probe] * FH_NS)) begin
      error($sformatf("AIR%0d: probe not sent in the %0d fh_clk cycles from %0.3f ns", n,
                      msg_count[probe], beat_ns - FH_NS / 2.0));
    end
  endtask

  // reload: AIR written again with the same A just after strobe 2, so that
  // the rest of window 2 underflows while symbol 3 is made. Symbol 3 must be
  // exact from its first sample.
  //
  // Symbol 1 has 9-bit BFP codes at exponent 6, so that its peak lies between
  // 11,585 and 23,170 and pass 0 halves every value exactly. Symbol 3 has the
  // same codes at exponent 5, so its pass 0 keeps them: from there both
  // transforms are equal, and E of symbol 3 is one less. SH is lowered by one
  // while window 2 carries zeros, and window 3 must then equal window 1.
  // Only I values exceed 11,585, and on channel n only those of resource
  // elements 4j + n, so each channel's peak comes from one sample of a beat.
  task automatic run_reload();
    int lane;
    int skipped;
    int left;
    for (int n = 0; n < lanes; n++) begin
      ref_start[n]   = 30 + 50 * n;
      ref_count[n]   = 16;
      reload_done[n] = 0;
    end
    own_setup(32'h231043, 3, 1);
    set_class(1, CHECK_REF);
    set_class(2, CHECK_ZERO);
    set_class(3, CHECK_REF);
    send_scaled_reference(air_done_ns + 4000.0, 1, RELOAD_EXPONENT);

    // Lanes in strobe order, because one register write takes about 50 ns.
    // Lane 1 is loaded about 12 samples into window 2, so that its sample
    // FIFO is flushed empty at another pointer than on the other lanes.
    //
    // Each reload carries a probe for A+2. On channels 0 to 2 its header
    // meets the load and is dropped, which shows that the planned timing
    // holds. On channel 3 it comes one cycle later, when rule 1 also acts,
    // so rule 2 must give it the second FREE buffer.
    wait_until(strobe_ns(0, 2) - 2000.0);
    for (int k = 0; k < lanes; k++) begin
      lane = -1;
      for (int n = 0; n < lanes; n++) begin
        if (!reload_done[n] && (lane < 0 || strobe_ns(n, 2) < strobe_ns(lane, 2))) begin
          lane = n;
        end
      end
      reload_probed(lane, strobe_ns(lane, 2) + 20.0 + (lane == 1 ? RELOAD_LATE_NS : 0.0),
                    lane == 3 ? 1 : 0);
      reload_ns[lane]   = $realtime;
      reload_done[lane] = 1;
    end
    send_scaled_reference(strobe_ns(0, 2) + 4000.0, 3, RELOAD_EXPONENT - 1);
    reg_write(REG_GAIN, GAIN_RESET - 32'h0001_0000);

    wait_windows_done(2);
    check_windows(1, 2);

    // The reload abandons window 2's symbol, so the rest of the window carries
    // zeros that count as no underflow, apart from the cycles before the flush
    for (int n = 0; n < lanes; n++) begin
      counter_read(n, CH_UNDERFLOW, skipped);
      left = symbol_len(2) + DFE_DELAY - $rtoi((reload_ns[n] - strobe_ns(n, 2)) / SMP_NS);
      note($sformatf("lane %0d: %0d underflows after the reload, %0d lane cycles of window 2 left",
                     n, skipped, left));
      if (skipped > RELOAD_SLACK) begin
        error($sformatf("UNDERFLOW%0d is %0d after the reload, expected at most %0d",
                        n, skipped, RELOAD_SLACK));
      end
    end

    wait_until(latest_strobe(3) + (DFE_DELAY + RELOAD_SAMPLES + 4) * SMP_NS);
    for (int n = 0; n < lanes; n++) begin
      if (win_seen[n][3] < RELOAD_SAMPLES) begin
        error($sformatf("lane %0d: only %0d samples of symbol index 3 after the reload",
                        n, win_seen[n][3]));
      end
      counter_check(n, CH_SYM_ABANDONED, 1, "SYM_ABANDONED");
      counter_check(n, CH_STROBE_MISPLACED, 0, "STROBE_MISPLACED");
      counter_check(n, CH_SEC_DROP, n == 3 ? 0 : 1, "SEC_DROP");
    end
  endtask

  // Setup for runs that set strobe changes before the lanes are planned
  task automatic own_setup_keep(input int air, input int strobes);
    air_start   = air;
    strobes_run = strobes;
    msg_total   = 0;
    sender_msg  = 0;
    beat_top    = 0;
    fill_expected_lengths();
    reg_write(REG_CTRL, 32'hF);
    compute_twiddles();
    load_twiddles_ahead();
    load_air_all();
    plan_lanes_after_load(strobes);
    load_twiddles_behind();
  endtask

  // finding10: modulation-compression burst at line rate
  task automatic run_finding10();
    real begin_ns;
    real end_ns;
    real drain_ns;
    clear_expectations();
    air_start  = 32'h0E3085;
    msg_total  = 0;
    sender_msg = 0;
    beat_top   = 0;
    check_mc_table();
    for (int n = 0; n < lanes; n++) begin
      valid_check[n] = 1;
      reg_write(REG_MC + 12'(2 * n), 32'h8000_0000 | (n << 12) | (12'h0A0 + n));
      reg_write(REG_MC + 12'(2 * n + 1), 32'h0000_0400);
    end
    reg_write(REG_CTRL, 32'hF);
    load_air_all();

    // Four 273-PRB messages at 2 bits, back to back
    for (int n = 0; n < lanes; n++) begin
      build_packet(n, tag_of(1), 12'h0A0 + n, 0, PRBS, 2, 4, 0, n, -1, 0);
      queue_packet(air_done_ns + 2000.0);
    end
    stall_longest = 0;
    stall_total   = 0;
    wait_sender_done(40000.0);
    begin_ns = sender_begin_ns[0];
    end_ns   = sender_done_ns[3];
    drain_ns = (4 * (PRBS * 4 + 8) + 64) * core_ns;
    note($sformatf("burst of 6,624 bytes: %0.1f ns from first beat to last, %0.1f ns at line rate",
                   end_ns - begin_ns, beat_top * FH_NS));
    note($sformatf("burst held off %0.1f ns in all (about 2,800 ns in the specification)",
                   stall_total * FH_NS));
    if (end_ns - begin_ns > drain_ns) begin
      error($sformatf("burst took %0.1f ns, slower than the drain rate of section 2.4 (%0.1f ns)",
                      end_ns - begin_ns, drain_ns));
    end
    #(1000.0);
    reg_check(REG_MSG_RX, 32'hFFFF, 4, "MSG_RX");
    reg_check(REG_SEC_DROP_NOSCALE, 32'hFFFF, 0, "SEC_DROP_NOSCALE");
    for (int n = 0; n < lanes; n++) begin
      counter_check(n, CH_SEC_ADMIT, 1, "SEC_ADMIT");
      counter_check(n, CH_PRB_WRITTEN, PRBS, "PRB_WRITTEN");
      counter_check(n, CH_SEC_CUT, 0, "SEC_CUT");
    end
  endtask

  // timer: the symbol timer of channel 0 with no traffic, so every window
  // carries zeros. The first strobe comes long before the cut of A+1, two
  // misplaced strobes in a row then unalign the timer, and strobe 2 takes A
  // across the end of frame 255. Channel 1 gets strobes without a load, and
  // channels 2 and 3 stay idle.
  localparam int EARLY_AFTER   = 1500;
  localparam int MISPLACED_AT  = 800;
  localparam int EXTRA_SLOT    = 40;
  localparam int LATE_FIRST    = 40;

  task automatic add_extra_strobe(input int n, input int cycle, input int slot, input int length,
                                  input int seen);
    extra_cycle[n][extra_count[n]] = cycle;
    extra_slot[n][extra_count[n]]  = slot;
    extra_count[n]++;
    slot_len[n][slot]       = length;
    win_class[n][slot]      = CHECK_ZERO;
    win_expect_len[n][slot] = seen;
  endtask

  task automatic air_check(input int n, input int index, input string when);
    reg_check(channel_reg(n, CH_AIR), 32'hFF_FFFF, tag_to_air(tag_of(index)),
              $sformatf("AIR%0d %s", n, when));
  endtask

  task automatic run_timer();
    int second;
    clear_expectations();
    air_start   = 32'hFF904C;
    strobes_run = 2;
    msg_total   = 0;
    sender_msg  = 0;
    beat_top    = 0;
    fill_expected_lengths();
    win_class[0][1] = CHECK_ZERO;
    for (int j = 1; j <= strobes_run; j++) begin
      strobe_live[1][j] = 0;
    end

    reg_write(channel_reg(0, CH_AIR), air_start);
    air_ack_ns[0] = $realtime;
    air_done_ns   = $realtime;
    plan_lane(0, air_ack_ns[0] + EARLY_AFTER * SMP_NS, 1, strobes_run);
    plan_lane(1, air_ack_ns[0] + 5000.0, 1, strobes_run);
    reg_check(channel_reg(0, CH_STATUS), 32'h3, 32'h1, "CH_STATUS0 after the load");

    // Misplaced strobes in window 1
    second = strobe_cycle[0][1] + 2 * MISPLACED_AT;
    win_expect_len[0][1] = MISPLACED_AT;
    add_extra_strobe(0, strobe_cycle[0][1] + MISPLACED_AT, EXTRA_SLOT, symbol_len(2),
                     MISPLACED_AT);
    add_extra_strobe(0, second, EXTRA_SLOT + 1, symbol_len(2), strobe_cycle[0][2] - second);

    // Strobe 1 before the cut of A+1 is taken, as the timer is unaligned
    wait_until(strobe_ns(0, 1) + 3000.0);
    air_check(0, 1, "after a strobe before the cut");
    reg_check(channel_reg(0, CH_STATUS), 32'h3, 32'h3, "CH_STATUS0 after a strobe before the cut");

    wait_until(strobe_ns(0, 1) + MISPLACED_AT * SMP_NS + 2000.0);
    counter_check(0, CH_STROBE_MISPLACED, 1, "STROBE_MISPLACED after one misplaced strobe");
    reg_check(channel_reg(0, CH_STATUS), 32'h3, 32'h3, "CH_STATUS0 after one misplaced strobe");
    air_check(0, 1, "after a misplaced strobe");

    wait_until(lane_origin_ns[0] + second * SMP_NS + 2000.0);
    counter_check(0, CH_STROBE_MISPLACED, 2, "STROBE_MISPLACED after two misplaced strobes");
    reg_check(channel_reg(0, CH_STATUS), 32'h3, 32'h1, "CH_STATUS0 after two misplaced strobes in a row");
    air_check(0, 1, "after two misplaced strobes");

    // Strobe 2 realigns the timer and takes A into frame 0
    wait_until(strobe_ns(0, 2) + 2000.0);
    air_check(0, 2, "after the realigning strobe, in frame 0");
    reg_check(channel_reg(0, CH_STATUS), 32'h3, 32'h3, "CH_STATUS0 after the realigning strobe");

    check_windows(1, 1);
    check_windows(EXTRA_SLOT, EXTRA_SLOT + 1);
    counter_check(0, CH_STROBE_MISSING, 0, "STROBE_MISSING");
    counter_check(0, CH_STROBE_MISPLACED, 2, "STROBE_MISPLACED");
    reg_check(channel_reg(1, CH_STATUS), 32'h3, 32'h0, "CH_STATUS1 with strobes and no load");
    counter_check(1, CH_STROBE_MISPLACED, 0, "STROBE_MISPLACED");
    counter_check(1, CH_STROBE_MISSING, 0, "STROBE_MISSING");
    counter_check(1, CH_UNDERFLOW, 0, "UNDERFLOW");
    counter_check(1, CH_SYM_ABANDONED, 0, "SYM_ABANDONED");
    counter_check(1, CH_SYM_DONE, 0, "SYM_DONE");
  endtask

  // unaligned: the two rules of an unaligned timer. Strobe 1 comes long
  // before the cut of A+1, which frees that buffer and abandons its symbol.
  // After a reload, strobe 2 comes 40 lane cycles after the point where an
  // aligned timer would replace it, and must be taken where it falls. Then
  // smp_rst_n0 is pulsed with a strobe 1 to 9 lane cycles after its release.
  localparam int RESET_STROBE_LAST = 9;

  // A strobe after smp_rst_n0 is either ignored, or it starts a window and,
  // as the first strobe after the reset, realigns the timer and advances A.
  // The lane is out of reset 8 cycles after the release at the latest.
  //
  // A+1 is in FILL at each strobe, so a strobe that advances A frees that
  // buffer and abandons its symbol (rule 6). A section for A+2 sent first
  // fills the third buffer, so that rule 6 meets each of the three.
  task automatic strobes_after_lane_reset();
    logic [31:0] air_before;
    logic [31:0] air_after;
    logic [31:0] status;
    int          abandoned_before;
    int          abandoned_after;
    bit          opened;
    int          first_taken;
    reg_write(REG_CTRL, 32'h1);
    build_packet(0, tag_of(4), 'h1D0, 0, 1, 9, 1, 0, -1, -1, 0);
    queue_packet($realtime + 100.0);
    wait_sender_done(2000.0);
    #(500.0);
    counter_check(0, CH_SEC_ADMIT, 1, "SEC_ADMIT for A+2");

    // The symbol on air is abandoned here, so that the count then moves with
    // rule 6 alone
    valid_check[0] = 0;
    pulse_lane_reset(0, SMP_RESET_NS);
    first_taken = 0;
    for (int k = 1; k <= RESET_STROBE_LAST; k++) begin
      reg_read(channel_reg(0, CH_AIR), air_before);
      counter_read(0, CH_SYM_ABANDONED, abandoned_before);
      pulse_lane_reset(0, SMP_RESET_NS);

      // Strobe driven after the lane block has cleared it on this edge
      repeat (k) @(negedge smp_clk[0]);
      #(1.0);
      dfe_strobe[0] = 1;
      opened = 0;
      repeat (DFE_DELAY + 4) begin
        @(negedge smp_clk[0]);
        opened |= dfe_valid[0];
      end

      reg_read(channel_reg(0, CH_STATUS), status);
      reg_read(channel_reg(0, CH_AIR), air_after);
      counter_read(0, CH_SYM_ABANDONED, abandoned_after);
      if (opened && first_taken == 0) begin
        first_taken = k;
      end
      if (abandoned_after - abandoned_before != 32'(opened)) begin
        error($sformatf("strobe %0d lane cycles after smp_rst_n0, with A+1 in FILL, %s: SYM_ABANDONED0 went up by %0d",
                        k, opened ? "started a window" : "was ignored", abandoned_after - abandoned_before));
      end
      if (opened && (air_after[23:0] !== 24'(tag_to_air(air_to_tag(air_before[23:0]) + 1)) || !status[1])) begin
        error($sformatf("strobe %0d lane cycles after smp_rst_n0 started a window, but AIR0 went from 0x%06h to 0x%06h and CH_STATUS0 reads 0x%0h",
                        k, air_before[23:0], air_after[23:0], status[1:0]));
      end else if (!opened && (air_after[23:0] !== air_before[23:0] || status[1])) begin
        error($sformatf("strobe %0d lane cycles after smp_rst_n0 started no window, but AIR0 went from 0x%06h to 0x%06h and CH_STATUS0 reads 0x%0h",
                        k, air_before[23:0], air_after[23:0], status[1:0]));
      end
    end
    note($sformatf("first strobe taken %0d lane cycles after smp_rst_n0", first_taken));
    if (first_taken == 0) begin
      error($sformatf("no strobe up to %0d lane cycles after smp_rst_n0 was taken", RESET_STROBE_LAST));
    end
  endtask

  task automatic run_unaligned();
    real reload;
    clear_expectations();
    air_start   = 32'h2B5041;
    strobes_run = 2;
    msg_total   = 0;
    sender_msg  = 0;
    beat_top    = 0;
    fill_expected_lengths();
    win_class[0][1] = CHECK_ZERO;
    reg_write(channel_reg(0, CH_AIR), air_start);
    air_ack_ns[0] = $realtime;
    air_done_ns   = $realtime;
    plan_lane(0, air_ack_ns[0] + EARLY_AFTER * SMP_NS, 1, strobes_run);

    wait_until(strobe_ns(0, 1) + 3000.0);
    air_check(0, 1, "after a strobe before the cut");
    counter_check(0, CH_SYM_ABANDONED, 1, "SYM_ABANDONED after a strobe before the cut");

    reg_write(channel_reg(0, CH_AIR), tag_to_air(tag_of(1)));
    reload = $realtime;
    strobe_cycle[0][2] = $rtoi((reload + (symbol_period(1) - 16) * core_ns - lane_origin_ns[0]) / SMP_NS)
                         + 1 + LATE_FIRST;
    wait_until(strobe_ns(0, 2) - 300.0);
    air_check(0, 1, "before the late strobe");
    counter_check(0, CH_STROBE_MISSING, 0, "STROBE_MISSING before the late strobe");
    wait_until(strobe_ns(0, 2) + 2000.0);
    air_check(0, 2, "after the late strobe");
    reg_check(channel_reg(0, CH_STATUS), 32'h3, 32'h3, "CH_STATUS0 after the late strobe");
    counter_check(0, CH_STROBE_MISSING, 0, "STROBE_MISSING after the late strobe");
    check_windows(1, 1);
    strobes_after_lane_reset();
  endtask

  // registers: the register map away from the named registers, a master that
  // lowers cfg_req late, cfg_rst_n in a twiddle write that waits for a
  // running transform, a packet shorter than the headers, a strobe across a
  // subframe, a scan flush, and then the core_rst_n points of reset_port
  localparam int  HOLD_CYCLES   = 5;
  localparam int  SCAN_FLUSH    = 2600;
  localparam int  SCAN_CHAINS   = 28;
  localparam int  TWIDDLE_ENTRY = 300;

  logic [11:0] unmapped [16] = '{12'h003, 12'h00E, 12'h00F, 12'h010, 12'h0FF, 12'h10C,
                                 12'h10F, 12'h13E, 12'h140, 12'h1FF, 12'h240, 12'h3FF,
                                 12'h600, 12'h7FF, 12'h800, 12'hFFF};

  task automatic reg_access_held(input bit write, input logic [11:0] addr,
                                 input logic [31:0] wdata, input int hold,
                                 output logic [31:0] rdata);
    int cycles;
    wait (!cfg_busy);
    cfg_busy = 1;
    @(negedge cfg_clk);
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    cfg_req   = 1;
    cycles    = 0;
    while (cfg_ack !== 1'b1) begin
      @(negedge cfg_clk);
      cycles++;
      if (cycles > ACCESS_LIMIT) begin
        stop_run($sformatf("no cfg_ack within %0d cfg_clk cycles for a held access to 0x%03h",
                           ACCESS_LIMIT, addr));
      end
    end
    rdata = cfg_rdata;

    // Acknowledge and read data stay while the request is held
    for (int k = 0; k < hold; k++) begin
      @(negedge cfg_clk);
      if (cfg_ack !== 1'b1) begin
        error($sformatf("cfg_ack fell %0d cycles into a held request to 0x%03h", k + 1, addr));
      end else if (!write && cfg_rdata !== rdata) begin
        error($sformatf("cfg_rdata changed from 0x%08h to 0x%08h while cfg_ack was 1",
                        rdata, cfg_rdata));
      end
    end
    cfg_req = 0;
    cycles  = 0;
    while (cfg_ack !== 1'b0) begin
      @(negedge cfg_clk);
      cycles++;
      if (cycles > ACCESS_LIMIT) begin
        stop_run($sformatf("cfg_ack stuck at 1 after a held access to 0x%03h", addr));
      end
    end
    cfg_busy = 0;
  endtask

  task automatic scan_flush();
    logic [SCAN_CHAINS-1:0] settled;
    logic [SCAN_CHAINS-1:0] previous;
    int                     changes [SCAN_CHAINS];
    for (int n = 0; n < lanes; n++) begin
      valid_check[n] = 0;
    end
    test_mode = 1;
    scan_en   = 1;
    scan_in   = '0;
    repeat (SCAN_FLUSH) @(negedge scan_clk);
    settled = scan_out;
    if ($isunknown(settled)) begin
      error($sformatf("scan_out is 0x%07h after a flush with zeros", settled));
    end

    // Every chain holds at most 2,500 flops, so each output turns exactly once
    scan_in  = '1;
    previous = settled;
    foreach (changes[i]) changes[i] = 0;
    repeat (SCAN_FLUSH) begin
      @(negedge scan_clk);
      for (int i = 0; i < SCAN_CHAINS; i++) begin
        if (scan_out[i] !== previous[i]) begin
          changes[i]++;
        end
      end
      previous = scan_out;
    end
    for (int i = 0; i < SCAN_CHAINS; i++) begin
      if (changes[i] != 1) begin
        error($sformatf("scan_out[%0d] changed %0d times after scan_in[%0d] rose, expected once",
                        i, changes[i], i));
      end
    end
    scan_en   = 0;
    scan_in   = '0;
    test_mode = 0;
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] old_entry;
    logic [31:0] new_entry;
    bit acked;
    real cut;
    clear_expectations();

    // Unmapped addresses read 0, and writes to them and to read-only
    // registers change nothing
    foreach (unmapped[i]) begin
      reg_check(unmapped[i], 32'hFFFF_FFFF, 0, "unmapped address");
    end
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
    end
    reg_write(REG_ID, 32'h0);
    reg_write(REG_MSG_RX, 32'h1234);
    reg_write(REG_SEC_TRUNC, 32'h4321);
    reg_write(channel_reg(1, CH_STATUS), 32'h3);
    reg_write(channel_reg(2, CH_SEC_ADMIT), 32'h55);
    reg_write(channel_reg(3, CH_XFORM_MAX), 32'h77);
    foreach (unmapped[i]) begin
      reg_check(unmapped[i], 32'hFFFF_FFFF, 0, "unmapped address after a write");
    end
    reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_check(REG_CTRL, 32'hF, 0, "CTRL");
    reg_check(REG_GAIN, 32'h001F_FFFF, GAIN_RESET, "GAIN");
    for (int n = 0; n < lanes; n++) begin
      reg_check(REG_EAXC + 12'(n), 32'hFFFF, 32'(n), $sformatf("EAXC%0d", n));
      reg_check(channel_reg(n, CH_AIR), 32'hFF_FFFF, 0, $sformatf("AIR%0d", n));
    end
    reg_check(REG_MSG_RX, 32'hFFFF, 0, "MSG_RX after a write");
    reg_check(REG_SEC_TRUNC, 32'hFFFF, 0, "SEC_TRUNC after a write");
    reg_check(channel_reg(1, CH_STATUS), 32'h3, 0, "CH_STATUS1 after a write");
    counter_check(2, CH_SEC_ADMIT, 0, "SEC_ADMIT after a write");
    counter_check(3, CH_XFORM_MAX, 0, "XFORM_MAX after a write");

    // A master that keeps cfg_req up after cfg_ack
    reg_access_held(0, REG_ID, '0, HOLD_CYCLES, value);
    if (value !== ID_VALUE) begin
      error($sformatf("ID read with a held request returned 0x%08h", value));
    end
    reg_access_held(1, REG_EAXC, 32'h0ABC, HOLD_CYCLES + 1, value);
    reg_access_held(0, REG_EAXC, '0, HOLD_CYCLES - 2, value);
    if (value[15:0] !== 16'h0ABC) begin
      error($sformatf("EAXC0 written with a held request reads 0x%04h", value[15:0]));
    end
    reg_write(REG_EAXC, 32'h0);

    // Packet of 7 bytes, which ends inside the headers
    packet.delete();
    packet.push_back(8'h10);
    packet.push_back(8'h00);
    packet.push_back(8'h00);
    packet.push_back(8'h20);
    for (int k = 0; k < 3; k++) begin
      packet.push_back(8'h00);
    end
    queue_packet($realtime + 100.0);
    wait_sender_done(2000.0);
    #(500.0);
    reg_check(REG_MSG_DROP_FORMAT, 32'hFFFF, 1, "MSG_DROP_FORMAT after a 7-byte packet");
    reg_check(REG_MSG_RX, 32'hFFFF, 0, "MSG_RX after a 7-byte packet");

    // cfg_rst_n at several points of twiddle writes made while channel 0
    // transforms; each entry keeps its old value or takes the new one
    old_entry = 32'h1357_2468;
    reg_write(REG_TWIDDLE + TWIDDLE_ENTRY, old_entry);
    reg_check(REG_TWIDDLE + TWIDDLE_ENTRY, 32'hFFFF_FFFF, old_entry, "TWIDDLE300");
    air_start = 32'h0A304D;
    reg_write(channel_reg(0, CH_AIR), air_start);
    air_ack_ns[0] = $realtime;
    plan_lane(0, air_ack_ns[0] + (symbol_period(0) - 16) * core_ns, 1, 1);
    cut = air_ack_ns[0] + (symbol_period(0) - CUT_LEAD) * core_ns;
    wait_until(cut + 500.0);
    for (int k = 2; k <= 32; k *= 2) begin
      new_entry = old_entry ^ 32'(k * 'h0101_0101);
      fork
        reg_access(1, REG_TWIDDLE + TWIDDLE_ENTRY, new_entry, value, acked);
        begin
          @(posedge cfg_req);
          repeat (k) @(negedge cfg_clk);
          #(1.3);
          pulse_cfg_reset(CFG_RESET_NS);
        end
      join
      reg_read(REG_TWIDDLE + TWIDDLE_ENTRY, value);
      if (acked && value !== new_entry) begin
        error($sformatf("cfg_rst_n %0d cycles into a twiddle write: acknowledged entry reads 0x%08h, expected 0x%08h",
                        k, value, new_entry));
      end else if (value !== new_entry && value !== old_entry) begin
        error($sformatf("cfg_rst_n %0d cycles into a twiddle write: entry reads 0x%08h, neither 0x%08h nor 0x%08h",
                        k, value, old_entry, new_entry));
      end
      reg_write(REG_TWIDDLE + TWIDDLE_ENTRY, new_entry);
      reg_check(REG_TWIDDLE + TWIDDLE_ENTRY, 32'hFFFF_FFFF, new_entry, "TWIDDLE300 written again");
      old_entry = new_entry;
    end
    reg_check(channel_reg(0, CH_STATUS), 32'h1, 32'h1, "CH_STATUS0 after the twiddle writes");

    // Strobe 1 takes A from the last symbol of subframe 3 to subframe 4
    wait_until(strobe_ns(0, 1) + 2000.0);
    air_check(0, 1, "after a strobe across a subframe");

    // Scan flush, then every reset, since the flush leaves the state undefined
    scan_flush();
    fork
      pulse_core_reset(CORE_RESET_NS);
      pulse_fh_reset(FH_RESET_NS);
      pulse_cfg_reset(CFG_RESET_NS);
      pulse_lane_reset(0, SMP_RESET_NS);
      pulse_lane_reset(1, SMP_RESET_NS);
      pulse_lane_reset(2, SMP_RESET_NS);
      pulse_lane_reset(3, SMP_RESET_NS);
    join
    for (int n = 0; n < lanes; n++) begin
      valid_check[n] = 1;
    end
    reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after the scan flush");
    reg_check(REG_MSG_DROP_FORMAT, 32'hFFFF, 0, "MSG_DROP_FORMAT after the scan flush");
    reg_check(REG_CTRL, 32'hF, 0, "CTRL after the scan flush");
    reg_check(channel_reg(0, CH_STATUS), 32'h3, 0, "CH_STATUS0 after the scan flush");
    #(2000.0);

    // core_rst_n around register writes
    run_reset_port();
  endtask

  // load_underflow: AIR0 loaded with the symbol on air, once 75% and once 20%
  // into its window, with the DFE's strobes going on. The rest of each window
  // carries zeros that count as no underflow. After the first load the strobe
  // finds the next symbol in FILL; after the second the next symbol's cut has
  // passed at the strobe, so it is late. Both windows carry zeros, and the
  // window after the first is exact again.
  localparam real LOAD_LATE      = 0.75;
  localparam real LOAD_EARLY     = 0.20;
  localparam int  LOAD_SLACK     = 32;
  localparam int  LOAD_SAMPLES   = 900;

  // Window position of lane n's symbol index at a time
  function automatic int window_position(input int n, input int index, input real at_ns);
    return $rtoi((at_ns - lane_origin_ns[n]) / SMP_NS) - strobe_cycle[n][index] - DFE_DELAY - 1;
  endfunction

  // Load of AIR0 with the symbol on air, at a share of its window. Samples up
  // to the write are exact, and from LOAD_SLACK lane cycles after its
  // cfg_ack on they are zeros.
  task automatic load_in_window(input int index, input real share);
    wait_until(strobe_ns(0, index) + (DFE_DELAY + share * symbol_len(index)) * SMP_NS);
    win_free_from[0][index] = window_position(0, index, $realtime);
    reg_write(channel_reg(0, CH_AIR), tag_to_air(tag_of(index)));
    win_zero_from[0][index] = window_position(0, index, $realtime) + LOAD_SLACK;
    note($sformatf("AIR0 loaded at sample %0d of window %0d, zeros from sample %0d",
                   win_free_from[0][index], index, win_zero_from[0][index]));
  endtask

  task automatic run_load_underflow();
    ref_start[0] = 40;
    ref_count[0] = 48;
    clear_expectations();
    own_setup_keep(32'h2A6042, 4);
    win_class[0][1] = CHECK_REF;
    win_class[0][2] = CHECK_ZERO;
    win_class[0][3] = CHECK_REF;
    win_class[0][4] = CHECK_ZERO;
    send_reference_to(air_done_ns + 4000.0, 1, 4'h1);

    // First load, and sections for the symbol that the strobe finds in FILL
    load_in_window(1, LOAD_LATE);
    send_reference_to($realtime + 1000.0, 2, 4'h1);
    send_reference_to(strobe_ns(0, 2) + 4000.0, 3, 4'h1);
    wait_until(strobe_ns(0, 2) + 3000.0);
    reg_check(channel_reg(0, CH_UNDERFLOW), 32'hFFFF, 0, "UNDERFLOW0 after a load 75% into a window");
    air_check(0, 2, "after the strobe that follows the first load");

    // Second load, and sections for the late symbol
    load_in_window(3, LOAD_EARLY);
    send_reference_to($realtime + 2000.0, 4, 4'h1);
    wait_windows_done(3);
    check_windows(1, 3);
    wait_until(strobe_ns(0, 4) + (DFE_DELAY + LOAD_SAMPLES + 4) * SMP_NS);
    if (win_seen[0][4] < LOAD_SAMPLES) begin
      error($sformatf("only %0d samples of symbol index 4 after the second load", win_seen[0][4]));
    end
    reg_check(channel_reg(0, CH_UNDERFLOW), 32'hFFFF, 0, "UNDERFLOW0 after a load 20% into a window");
    counter_check(0, CH_SYM_ABANDONED, 4, "SYM_ABANDONED");
    counter_check(0, CH_STROBE_MISPLACED, 0, "STROBE_MISPLACED");
    counter_check(0, CH_STROBE_MISSING, 0, "STROBE_MISSING");
    reg_check(channel_reg(0, CH_STATUS), 32'h3, 32'h3, "CH_STATUS0 after the strobe that follows the second load");
    air_check(0, 4, "after the strobe that follows the second load");
  endtask

  // late_symbol: AIR0 loaded 5 us into window 1, so that the new cut passes
  // before strobe 2 and strobe 2 comes while the new A+1 transforms. A is
  // loaded again 450 ns before that transform ends. The load abandons the
  // symbol on air, and the late symbol counts once, so SYM_ABANDONED0 is 2
  // 20 us after strobe 2.
  localparam real LATE_LOAD_NS   = 5000.0;
  localparam real LATE_BEFORE_NS = 450.0;
  localparam real LATE_READ_NS   = 20000.0;

  task automatic run_late_symbol();
    logic [31:0] value;
    int          transform;
    real         load_ns;
    real         cut;
    real         transform_end;
    real         started;
    own_setup(32'h1B5044, 2, 0);
    win_class[0][1] = CHECK_ZERO;
    win_class[0][2] = CHECK_ZERO;

    // Transform length from the first symbol
    wait_until(strobe_ns(0, 1) + 1000.0);
    reg_read(channel_reg(0, CH_XFORM_MAX), value);
    transform = value[15:0];
    if (transform == 0) begin
      error("XFORM_MAX0 is 0 after the first transform");
    end

    // The timer starts at position 0 somewhere between cfg_req and cfg_ack
    wait_until(strobe_ns(0, 1) + LATE_LOAD_NS);
    fork
      reg_write(channel_reg(0, CH_AIR), tag_to_air(tag_of(1)));
      begin
        @(posedge cfg_req);
        started = $realtime;
      end
    join
    load_ns       = (started + ack_rise_ns) / 2.0;
    cut           = load_ns + (symbol_period(1) - CUT_LEAD) * core_ns;
    transform_end = cut + transform * core_ns;
    note($sformatf("AIR0 loaded %0.0f ns into window 1: cut %0.0f ns and transform end %0.0f ns after it, strobe 2 at %0.0f ns",
                   load_ns - strobe_ns(0, 1), cut - load_ns, transform_end - load_ns,
                   strobe_ns(0, 2) - load_ns));
    if (strobe_ns(0, 2) <= cut || strobe_ns(0, 2) >= transform_end) begin
      error("strobe 2 does not fall in the transform of the new A+1");
    end

    // Second load within 200 to 700 ns of the transform's end
    wait_until(transform_end - LATE_BEFORE_NS - 10.0);
    fork
      reg_write(channel_reg(0, CH_AIR), tag_to_air(tag_of(2)));
      begin
        @(posedge cfg_req);
        started = $realtime;
      end
    join
    note($sformatf("AIR0 loaded again %0.0f to %0.0f ns before the transform ends",
                   transform_end - ack_rise_ns, transform_end - started));
    if (transform_end - ack_rise_ns < 200.0 || transform_end - started > 700.0) begin
      error("the second load is not 200 to 700 ns before the transform ends");
    end

    wait_until(strobe_ns(0, 2) + LATE_READ_NS);
    reg_check(channel_reg(0, CH_SYM_ABANDONED), 32'hFFFF, 2, "SYM_ABANDONED0 20 us after the late strobe");
    counter_check(0, CH_STROBE_MISPLACED, 0, "STROBE_MISPLACED");
    counter_check(0, CH_STROBE_MISSING, 0, "STROBE_MISSING");
    air_check(0, 2, "after the second load");
  endtask

  // reset_port: core_rst_n just after register writes and under a pending
  // one. A master on cfg_clk takes cfg_ack at the rising edge after the one
  // that raised it, and the delays below count from that edge. A write taken
  // less than 30 ns before the reset is kept, one taken 30 ns or more before
  // it is lost with its register, and neither gets a second cfg_ack. The
  // delays keep 0.4 ns or more from every cfg_clk edge and from 30 ns. The
  // pending points lie before the usual cfg_ack of a GAIN write, 17.5 ns
  // after cfg_req.
  localparam int  KEEP_POINTS    = 8;
  localparam int  LOSE_POINTS    = 3;
  localparam int  PENDING_POINTS = 12;
  localparam int  MC_SCALE_ENTRY = 22;

  real keep_after     [KEEP_POINTS]    = '{0.4, 2.0, 4.6, 9.6, 14.6, 19.6, 24.6, 29.0};
  real lose_after     [LOSE_POINTS]    = '{31.0, 35.4, 40.4};
  real pending_before [PENDING_POINTS] = '{10.4, 11.0, 11.6, 12.1, 12.9, 13.5, 14.1, 14.6,
                                           15.4, 16.0, 16.6, 17.1};

  task automatic write_across_reset(input logic [11:0] addr, input logic [31:0] data,
                                    input logic [31:0] mask, input logic [31:0] reset_value,
                                    input real after_ns, input bit kept, input string name);
    int  rises;
    real taken_ns;
    rises = ack_rises;
    fork
      reg_write(addr, data);
      begin
        @(posedge cfg_ack);
        @(posedge cfg_clk);
        taken_ns = $realtime;
        #(after_ns);
        pulse_core_reset(CORE_RESET_NS);
      end
    join
    repeat (20) @(negedge cfg_clk);
    if (ack_rises - rises != 1) begin
      error($sformatf("%s write with core_rst_n %0.1f ns after its cfg_ack was taken: %0d cfg_ack rises, expected 1",
                      name, after_ns, ack_rises - rises));
    end
    reg_check(addr, mask, kept ? data : reset_value,
              $sformatf("%s written, core_rst_n %0.1f ns after its cfg_ack was taken (%s)", name,
                        after_ns, kept ? "kept" : "lost"));
  endtask

  task automatic writes_across_reset(input real after_ns, input bit kept, input int k);
    write_across_reset(REG_GAIN, 32'h0014_1230 + 32'(k), 32'h001F_FFFF, GAIN_RESET, after_ns, kept,
                       "GAIN");
    write_across_reset(REG_CTRL, 32'(5 + k % 2), 32'hF, 0, after_ns, kept, "CTRL");
    write_across_reset(REG_EAXC + 2, 32'h0A50 + 32'(k), 32'hFFFF, 2, after_ns, kept, "EAXC2");
    write_across_reset(REG_MC + 12'(2 * MC_SCALE_ENTRY + 1), 32'h0000_8120 + 32'(k),
                       MC_SCALE_MASK, 0, after_ns, kept, $sformatf("MC_SCALE%0d", MC_SCALE_ENTRY));
  endtask

  task automatic run_reset_port();
    logic [31:0] value;
    logic [31:0] data;
    bit          acked;
    int          rises;
    int          rises_from;
    int          rises_until;
    real         started;
    real         reset_from;
    real         reset_until;
    real         low_ns;
    int          pending;
    clear_expectations();

    // Latency of a plain GAIN write
    fork
      reg_write(REG_GAIN, 32'h000A_4000);
      begin
        @(posedge cfg_req);
        started = $realtime;
      end
    join
    note($sformatf("GAIN write: cfg_ack %0.1f ns after cfg_req", ack_rise_ns - started));

    for (int k = 0; k < KEEP_POINTS; k++) begin
      writes_across_reset(keep_after[k], 1, k);
    end
    for (int k = 0; k < LOSE_POINTS; k++) begin
      writes_across_reset(lose_after[k], 0, KEEP_POINTS + k);
    end

    // core_rst_n 131 to 181 ns long under a pending GAIN write
    pending = 0;
    for (int k = 0; k < PENDING_POINTS; k++) begin
      data        = 32'h0015_2200 + 32'(k);
      low_ns      = CORE_RESET_NS + 1.0 * ((k * 37) % 51);
      ack_rise_ns = -1.0;
      rises       = ack_rises;
      fork
        reg_access(1, REG_GAIN, data, value, acked);
        begin
          @(posedge cfg_req);
          #(pending_before[k]);
          reset_from = $realtime;
          rises_from = ack_rises;
          pulse_core_reset(low_ns);
          reset_until = $realtime;
          rises_until = ack_rises;
        end
      join
      repeat (20) @(negedge cfg_clk);
      if (rises_from != rises) begin
        note($sformatf("GAIN write %0.1f ns before core_rst_n: cfg_ack rose %0.1f ns before the reset, so the write was not pending",
                       pending_before[k], reset_from - ack_rise_ns));
      end else begin
        pending++;
        if (rises_until != rises_from) begin
          error($sformatf("GAIN write pending %0.1f ns before core_rst_n (low %0.0f ns): cfg_ack rose %0.1f ns into the reset",
                          pending_before[k], low_ns, ack_rise_ns - reset_from));
        end else if (!acked || ack_rise_ns < reset_until) begin
          error($sformatf("GAIN write pending %0.1f ns before core_rst_n (low %0.0f ns): no cfg_ack after the release",
                          pending_before[k], low_ns));
        end
      end
      if (ack_rises - rises != 1) begin
        error($sformatf("GAIN write pending %0.1f ns before core_rst_n: %0d cfg_ack rises, expected 1",
                        pending_before[k], ack_rises - rises));
      end
      reg_check(REG_GAIN, 32'h001F_FFFF, data,
                $sformatf("GAIN written %0.1f ns before core_rst_n (low %0.0f ns)", pending_before[k], low_ns));
    end
    note($sformatf("%0d of %0d GAIN writes pending at core_rst_n", pending, PENDING_POINTS));
    if (2 * pending < PENDING_POINTS) begin
      error($sformatf("only %0d of %0d GAIN writes were pending at core_rst_n", pending, PENDING_POINTS));
    end
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================

  initial begin
    real period;
    lanes        = 4;
    symbol_slots = SYM_MAX;
    beat_bytes   = 16;
    prb_elements = 24;
    errors       = 0;
    error_prints = 0;
    finished     = 0;
    msg_total    = 0;
    beat_top     = 0;
    cfg_busy     = 0;
    cfg_abort    = 0;
    for (int k = 0; k < 2; k++) begin
      fh_low_from_ns[k]   = 0.0;
      fh_low_until_ns[k]  = 0.0;
      cfg_low_from_ns[k]  = 0.0;
      cfg_low_until_ns[k] = 0.0;
    end
    fh_rise_by_ns = 0.0;
    reset_seen_ns = -1.0;
    stall_ignore_until_ns = 0.0;
    stall_run     = 0;
    stall_longest = 0;
    stall_total   = 0;
    ack_rises     = 0;
    scan_watch    = 0;
    clear_expectations();
    for (int n = 0; n < lanes; n++) begin
      lane_quiet_ns[n] = 1000.0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    period = 0.8889;
    if ($value$plusargs("period_ns=%f", period)) begin
      note($sformatf("core_clk period %0.4f ns", period));
    end
    watchdog_ns = 900000.0;
    core_ns = period;
    $display("NOTE    test %s", test_name);

    start_resets();
    stall_ignore_until_ns = $realtime + 100.0;
    scan_watch = 1;
    check_after_reset();

    case (test_name)
      "workload": run_case("workload", 1);
      "gain_update": begin
        run_case("gain_update", 0, 1);
        report_gain_steps();
      end
      "formats": begin
        note("scenario finding1 on channels 0 to 3 in symbol 1");
        note("scenarios bfp (channels 0 and 1) and modcomp (channels 2 and 3) in symbol 2");
        note("scenarios order (channels 0, 1 and 3) and section_gap (channel 2) in symbols 3 and 4");
        note("scenario drops (channels 0 and 1, eAxC ID repeated on channel 2, channel 3 disabled) in symbols 5 and 6");
        run_case("formats", 0);
      end
      "smoke":    run_case("tb_smoke", 0);
      "finding7": run_finding7();
      "rotation": run_rotation();
      "finding10": run_finding10();
      "reload":   run_reload();
      "timer":    run_timer();
      "unaligned": run_unaligned();
      "registers": run_registers();
      "reset_port": run_reset_port();
      "load_underflow": run_load_underflow();
      "late_symbol": run_late_symbol();
      default:    stop_run($sformatf("unknown test %s", test_name));
    endcase
    report_backpressure();
    end_run();
  end

endmodule
