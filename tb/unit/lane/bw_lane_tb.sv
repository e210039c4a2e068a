// ============================================================================
// bw_lane_tb.sv
// Unit testbench of bw_output and bw_sample_fifo
// ============================================================================

module bw_lane_tb;

  import bw_pkg::*;

  localparam real CORE_HALF = 444.45;
  localparam real SMP_HALF  = 4069.0;

  localparam logic [2:0] STATE_FREE   = 3'd0;
  localparam logic [2:0] STATE_FILL   = 3'd1;
  localparam logic [2:0] STATE_READY  = 3'd3;
  localparam logic [2:0] STATE_OUTPUT = 3'd4;

  localparam int PREPARE_CYCLES = 2000;

  // ==========================================================================
  // Clocks, resets and settings
  // ==========================================================================

  logic core_clk = 1'b0;
  logic smp_clk  = 1'b0;
  logic core_rst_n;
  logic smp_rst_n;

  always #(CORE_HALF) core_clk = !core_clk;

  initial begin
    #(1234.5);
    forever #(SMP_HALF) smp_clk = !smp_clk;
  end

  string       test_name;
  int          errors = 0;
  logic [15:0] gain   = 16'h8000;
  logic [4:0]  shift  = 5'd12;
  logic        room_block = 1'b0;

  task automatic error(input string text);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR %s", $time, text);
    end
  endtask

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [BUFFERS-1:0][2:0]          buf_state;
  logic [BUFFERS-1:0][TAG_BITS-1:0] buf_tag;
  logic [BUFFERS-1:0][4:0]          buf_exponent;
  logic [TAG_BITS-1:0]              air_tag;
  logic [3:0]                       air_symbol;
  logic                             air_loaded;
  logic                             air_advance;
  logic                             timer_replaced;
  logic                             restart;
  logic                             out_start;
  logic                             out_free;
  logic [1:0]                       out_buf;
  logic [1:0]                       bank_buf;
  logic [BANKS-1:0][7:0]            bank_addr;
  logic [BANKS-1:0]                 bank_ce;
  logic [1:0]                       read_bank;
  logic [1:0]                       read_sample;
  logic [31:0]                      read_data;
  logic                             push;
  logic [32:0]                      push_data;
  logic                             fifo_room;
  logic                             skip;
  logic                             window_missed;
  logic                             flush_req;
  logic                             flush_ack;
  logic                             next_long;
  logic                             lane_in_reset;
  logic                             count_sym_abandoned;
  logic                             strobe;
  logic                             dfe_strobe;
  logic                             dfe_valid;
  logic [31:0]                      dfe_iq;

  bw_output u_output (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .gain                (gain),
    .shift               (shift),
    .buf_state           (buf_state),
    .buf_tag             (buf_tag),
    .buf_exponent        (buf_exponent),
    .air_tag             (air_tag),
    .air_symbol          (air_symbol),
    .air_loaded          (air_loaded),
    .air_advance         (air_advance),
    .timer_replaced      (timer_replaced),
    .restart             (restart),
    .out_start           (out_start),
    .out_free            (out_free),
    .out_buf             (out_buf),
    .bank_buf            (bank_buf),
    .bank_addr           (bank_addr),
    .bank_ce             (bank_ce),
    .read_bank           (read_bank),
    .read_sample         (read_sample),
    .read_data           (read_data),
    .push                (push),
    .push_data           (push_data),
    .fifo_room           (fifo_room && !room_block),
    .skip                (skip),
    .window_missed       (window_missed),
    .flush_req           (flush_req),
    .flush_ack           (flush_ack),
    .next_long           (next_long),
    .lane_in_reset       (lane_in_reset),
    .count_sym_abandoned (count_sym_abandoned)
  );

  bw_sample_fifo u_fifo (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .push          (push),
    .push_data     (push_data),
    .fifo_room     (fifo_room),
    .skip          (skip),
    .flush_req     (flush_req),
    .flush_ack     (flush_ack),
    .next_long     (next_long),
    .lane_enable   (air_loaded),
    .strobe        (strobe),
    .window_missed (window_missed),
    .lane_in_reset (lane_in_reset),
    .dfe_strobe    (dfe_strobe),
    .dfe_valid     (dfe_valid),
    .dfe_iq        (dfe_iq)
  );

  // ==========================================================================
  // Sample FIFO copies with a slower reset flag crossing
  // ==========================================================================

  // Each copy delays lane_reset_flag into its core_clk synchronizer alone.
  // The copies share their inputs, so their lane sides move together.
  localparam int  SKEWS            = 5;
  localparam real SKEW_PS [SKEWS]  = '{0.0, 200.0, 400.0, 600.0, 850.0};

  logic             skew_rst_n     = 1'b0;
  logic             skew_strobe    = 1'b0;
  logic             skew_push      = 1'b0;
  logic [32:0]      skew_push_data = '0;
  logic [SKEWS-1:0] skew_room;
  logic [SKEWS-1:0] skew_skip;
  logic [SKEWS-1:0] skew_flush_ack;
  logic [SKEWS-1:0] skew_core_strobe;
  logic [SKEWS-1:0] skew_missed;
  logic [SKEWS-1:0] skew_in_reset;
  logic [SKEWS-1:0] skew_valid;
  logic [31:0]      skew_iq [SKEWS];
  int               skew_strobes [SKEWS];
  int               skew_misses [SKEWS];
  int               skew_skips [SKEWS];

  for (genvar i = 0; i < SKEWS; i++) begin : skewed
    bw_sample_fifo_skewed #(
      .FLAG_DELAY (SKEW_PS[i])
    ) u_fifo (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .smp_clk       (smp_clk),
      .smp_rst_n     (skew_rst_n),
      .push          (skew_push),
      .push_data     (skew_push_data),
      .fifo_room     (skew_room[i]),
      .skip          (skew_skip[i]),
      .flush_req     (1'b0),
      .flush_ack     (skew_flush_ack[i]),
      .next_long     (1'b0),
      .lane_enable   (1'b1),
      .strobe        (skew_core_strobe[i]),
      .window_missed (skew_missed[i]),
      .lane_in_reset (skew_in_reset[i]),
      .dfe_strobe    (skew_strobe),
      .dfe_valid     (skew_valid[i]),
      .dfe_iq        (skew_iq[i])
    );

    initial begin
      skew_strobes[i] = 0;
      skew_misses[i]  = 0;
      skew_skips[i]   = 0;
    end

    always @(posedge core_clk) begin
      skew_strobes[i] += int'(skew_core_strobe[i]);
      skew_misses[i]  += int'(skew_missed[i]);
      skew_skips[i]   += int'(skew_skip[i]);
    end
  end

  // Time from the first lane edge in reset to the next core_clk edge
  real skew_reset_edge = -1.0;
  real skew_reset_gap  = -1.0;
  bit  skew_reset_seen = 1'b0;

  always @(posedge smp_clk) begin
    if (!skew_rst_n && !skew_reset_seen) begin
      skew_reset_seen = 1'b1;
      skew_reset_edge = $realtime;
    end else if (skew_rst_n) begin
      skew_reset_seen = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (skew_reset_edge >= 0.0 && $realtime > skew_reset_edge) begin
      skew_reset_gap  = $realtime - skew_reset_edge;
      skew_reset_edge = -1.0;
    end
  end

  // ==========================================================================
  // Reference arithmetic
  // ==========================================================================

  function automatic int symbol_of(input int tag);
    return tag % 14;
  endfunction

  function automatic int cp_of(input int tag);
    return (symbol_of(tag) == 0) ? CP_LONG : CP_SHORT;
  endfunction

  function automatic int exponent_of(input int tag);
    return (tag * 7) % 25;
  endfunction

  function automatic int tag_add(input int tag, input int step);
    return (tag + step + TAG_MODULUS) % TAG_MODULUS;
  endfunction

  // Bank pattern: a hash of tag and bin, with full-scale values mixed in
  function automatic logic [31:0] pattern(input int tag, input int bin);
    logic [31:0] hash;
    hash = 32'(tag) * 32'd2654435761 ^ 32'(bin) * 32'd40503;
    hash = hash ^ (hash >> 13);
    hash = hash * 32'd2246822519;
    hash = hash ^ (hash >> 16);
    case (bin % 61)
      0:       return 32'h7FFF_8000;
      1:       return 32'h8000_7FFF;
      2:       return 32'h0000_FFFF;
      default: return hash;
    endcase
  endfunction

  function automatic logic [15:0] scale(input logic [15:0] y, input int exponent);
    longint value;
    longint result;
    int     t;
    value = longint'($signed(y)) * longint'(gain);
    t     = 15 + int'(shift) - exponent;
    if (t > 0) begin
      result = (value + (longint'(1) <<< (t - 1))) >>> t;
    end else begin
      result = value <<< (-t);
    end
    if (result > 32767) begin
      result = 32767;
    end
    if (result < -32768) begin
      result = -32768;
    end
    return 16'(result);
  endfunction

  function automatic int bitrev12(input int value);
    int reversed;
    reversed = 0;
    for (int k = 0; k < 12; k++) begin
      reversed = reversed | (((value >> k) & 1) << (11 - k));
    end
    return reversed;
  endfunction

  function automatic logic [31:0] expected_sample(input int tag, input int position);
    int          time_index;
    logic [31:0] raw;
    time_index = (FFT_POINTS - cp_of(tag) + position) % FFT_POINTS;
    raw        = pattern(tag, bitrev12(time_index));
    return {scale(raw[31:16], exponent_of(tag)), scale(raw[15:0], exponent_of(tag))};
  endfunction

  // ==========================================================================
  // Bank memory, three cycles from request to data
  // ==========================================================================

  logic        request_valid [2];
  logic [1:0]  request_buf [2];
  logic [1:0]  request_bank [2];
  logic [7:0]  request_addr [2];
  logic [1:0]  request_sample [2];
  int          bank_reads = 0;

  always @(posedge core_clk) begin
    int ce_count;
    ce_count = 0;
    for (int m = 0; m < BANKS; m++) begin
      ce_count += int'(bank_ce[m]);
    end
    if (ce_count > 1) begin
      error("more than one bank read in a cycle");
    end
    if (ce_count == 1 && !bank_ce[read_bank]) begin
      error("read_bank does not match the bank read");
    end
    if (ce_count == 1 && buf_state[bank_buf] != STATE_READY && buf_state[bank_buf] != STATE_OUTPUT) begin
      error($sformatf("read of buffer %0d in state %0d", bank_buf, buf_state[bank_buf]));
    end
    bank_reads        += ce_count;
    request_valid[0]  <= ce_count == 1;
    request_buf[0]    <= bank_buf;
    request_bank[0]   <= read_bank;
    request_addr[0]   <= bank_addr[read_bank];
    request_sample[0] <= read_sample;
    request_valid[1]  <= request_valid[0];
    request_buf[1]    <= request_buf[0];
    request_bank[1]   <= request_bank[0];
    request_addr[1]   <= request_addr[0];
    request_sample[1] <= request_sample[0];
  end

  // Word from bank and address: bit 1 is bank[0], bit 0 restores the parity
  always @(posedge core_clk) begin
    int word;
    int low;
    low  = int'(request_bank[1][1] ^ request_bank[1][0] ^ (^request_addr[1]));
    word = (int'(request_addr[1]) << 2) | (int'(request_bank[1][0]) << 1) | low;
    if (request_valid[1]) begin
      read_data <= pattern(int'(buf_tag[request_buf[1]]), word * 4 + int'(request_sample[1]));
    end else begin
      read_data <= 32'hDEAD_BEEF;
    end
  end

  // ==========================================================================
  // Buffer table and air symbol stand-in
  // ==========================================================================

  int  prepare_tag;
  int  prepare_left [BUFFERS];
  int  held_tag = -1;
  int  strobe_pulses = 0;
  int  abandoned = 0;
  int  starts = 0;
  int  frees = 0;
  int  skips = 0;
  int  misses = 0;
  int  flushes = 0;
  logic load_request = 1'b0;
  int   load_tag;
  logic replace_request = 1'b0;

  function automatic bit tag_after_air(input int tag);
    int distance;
    distance = (tag - int'(air_tag) + TAG_MODULUS) % TAG_MODULUS;
    return distance != 0 && distance < TAG_HALF;
  endfunction

  always @(posedge core_clk) begin
    bit loading;
    loading = 1'b0;
    if (!core_rst_n) begin
      air_tag        <= '0;
      air_symbol     <= 4'd0;
      air_loaded     <= 1'b0;
      air_advance    <= 1'b0;
      timer_replaced <= 1'b0;
      restart        <= 1'b0;
      for (int b = 0; b < BUFFERS; b++) begin
        buf_state[b]    <= STATE_FREE;
        buf_tag[b]      <= '0;
        buf_exponent[b] <= '0;
        prepare_left[b] = 0;
      end
    end else begin
      air_advance    <= 1'b0;
      timer_replaced <= 1'b0;
      restart        <= 1'b0;

      // Air symbol
      if (load_request) begin
        load_request = 1'b0;
        loading      = 1'b1;
        air_tag     <= TAG_BITS'(load_tag);
        air_symbol  <= 4'(symbol_of(load_tag));
        air_loaded  <= 1'b1;
        restart     <= 1'b1;
        prepare_tag = tag_add(load_tag, 1);
        for (int b = 0; b < BUFFERS; b++) begin
          buf_state[b]    <= STATE_FREE;
          prepare_left[b] = 0;
        end
      end else if ((strobe && air_loaded) || replace_request) begin
        air_tag     <= TAG_BITS'(tag_add(int'(air_tag), 1));
        air_symbol  <= 4'(symbol_of(tag_add(int'(air_tag), 1)));
        air_advance <= 1'b1;
        if (replace_request) begin
          timer_replaced <= 1'b1;
          replace_request = 1'b0;
        end
      end

      // Requests from the output
      if (out_start) begin
        starts++;
        if (buf_state[out_buf] != STATE_READY) begin
          error($sformatf("out_start for buffer %0d in state %0d", out_buf, buf_state[out_buf]));
        end
        buf_state[out_buf] <= STATE_OUTPUT;
      end
      if (out_free) begin
        frees++;
        if (buf_state[out_buf] != STATE_READY && buf_state[out_buf] != STATE_OUTPUT) begin
          error($sformatf("out_free for buffer %0d in state %0d", out_buf, buf_state[out_buf]));
        end
        buf_state[out_buf] <= STATE_FREE;
      end
      if (out_start && out_free && !count_sym_abandoned) begin
        error("out_start and a completed out_free in one cycle");
      end

      // Buffers for A+1 and A+2, ready some time after they are taken
      if (air_loaded && !loading && !restart) begin
        if (!tag_after_air(prepare_tag)) begin
          prepare_tag = tag_add(int'(air_tag), 1);
        end
        for (int b = 0; b < BUFFERS; b++) begin
          if (buf_state[b] == STATE_FILL) begin
            if (prepare_left[b] > 0) begin
              prepare_left[b]--;
            end else if (int'(buf_tag[b]) != held_tag) begin
              buf_state[b] <= STATE_READY;
            end
          end
        end
        for (int b = 0; b < BUFFERS; b++) begin
          if (buf_state[b] == STATE_FREE && !(out_free && out_buf == 2'(b))
              && (tag_add(prepare_tag, -int'(air_tag)) <= 2)) begin
            buf_state[b]    <= STATE_FILL;
            buf_tag[b]      <= TAG_BITS'(prepare_tag);
            buf_exponent[b] <= 5'(exponent_of(prepare_tag));
            prepare_left[b] = PREPARE_CYCLES;
            prepare_tag     = tag_add(prepare_tag, 1);
            break;
          end
        end
      end
    end
  end

  // Event counts
  logic flush_seen;

  always @(posedge core_clk) begin
    if (strobe) begin
      strobe_pulses++;
    end
    if (count_sym_abandoned) begin
      abandoned++;
    end
    if (skip) begin
      skips++;
    end
    if (window_missed) begin
      misses++;
    end
    if (flush_req && !flush_seen) begin
      flushes++;
    end
    flush_seen <= flush_req;
    if (push && (!air_loaded || lane_in_reset)) begin
      error("push while not loaded or while the lane is in reset");
    end
    if (push && (!fifo_room || room_block)) begin
      error("push without fifo_room");
    end
  end

  // ==========================================================================
  // Lane: strobes and the expected windows
  // ==========================================================================

  typedef enum int {
    WINDOW_EXACT,
    WINDOW_ZERO
  } window_kind_t;

  longint       smp_edge = 0;
  longint       window_begin [$];
  int           window_tag [$];
  int           window_kind [$];
  longint       loose_begin = -1;
  longint       loose_end = -1;
  int           strobes_accepted = 0;
  longint       quiet_until = -1;

  int lane_skips = 0;

  always @(posedge smp_clk) begin
    smp_edge <= smp_edge + 1;
    if (smp_rst_n && u_fifo.skip_now) begin
      lane_skips++;
    end
  end

  // Strobe sampled at the given edge, held for one cycle. Inputs change on
  // the falling edge, because Verilator 5.046 let the design see a write made
  // at a rising edge by a suspended task at that same edge.
  task automatic strobe_at(input longint edge_at, input bit accepted, input int tag, input window_kind_t kind);
    @(negedge smp_clk);
    while (smp_edge < edge_at) @(negedge smp_clk);
    dfe_strobe = 1'b1;
    if (accepted) begin
      window_begin.push_back(smp_edge + DFE_DELAY);
      window_tag.push_back(tag);
      window_kind.push_back(int'(kind));
      strobes_accepted++;
    end
    @(negedge smp_clk);
    dfe_strobe = 1'b0;
  endtask

  task automatic wait_edge(input longint edge_at);
    while (smp_edge < edge_at) @(negedge smp_clk);
  endtask

  task automatic wait_smp(input int cycles);
    repeat (cycles) @(posedge smp_clk);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Expected output after edge n, from the windows that have begun
  longint cut_edge = -1;
  int     window_zero_cycles = 0;
  int     window_samples = 0;

  always @(posedge smp_clk) begin
    longint n;
    int     index;
    int     length;
    int     position;
    bit     expect_valid;
    logic [31:0] want;
    n = smp_edge - 1;
    index = -1;
    for (int w = 0; w < window_begin.size(); w++) begin
      if (window_begin[w] <= n) begin
        index = w;
      end
    end
    expect_valid = 1'b0;
    position     = 0;
    if (index >= 0) begin
      length   = FFT_POINTS + cp_of(window_tag[index]);
      position = int'(n - window_begin[index]);
      expect_valid = position < length && !(cut_edge >= 0 && n >= cut_edge && window_begin[index] <= cut_edge);
    end
    if (n <= quiet_until) begin
      if (dfe_iq != 32'd0 && !dfe_valid) begin
        error("dfe_iq not zero outside a window");
      end
    end else if (dfe_valid !== expect_valid) begin
      error($sformatf("dfe_valid %0b after edge %0d, expected %0b", dfe_valid, n, expect_valid));
    end else if (!dfe_valid && dfe_iq != 32'd0) begin
      error("dfe_iq not zero outside a window");
    end else if (dfe_valid) begin
      window_samples++;
      want = expected_sample(window_tag[index], position);
      if (window_kind[index] == int'(WINDOW_ZERO)) begin
        if (dfe_iq != 32'd0) begin
          error($sformatf("missing symbol %0d carries %h at %0d", window_tag[index], dfe_iq, position));
        end
      end else if (n >= loose_begin && n <= loose_end) begin
        if (dfe_iq == 32'd0) begin
          window_zero_cycles++;
        end else begin
          bit found;
          found = 1'b0;
          for (int d = 0; d <= 24; d++) begin
            if (position >= d && dfe_iq == expected_sample(window_tag[index], position - d)) begin
              found = 1'b1;
            end
          end
          if (!found) begin
            error($sformatf("symbol %0d position %0d: %h is no nearby sample", window_tag[index], position, dfe_iq));
          end
        end
      end else if (dfe_iq != want) begin
        error($sformatf("symbol %0d position %0d: %h, expected %h", window_tag[index], position, dfe_iq, want));
      end
    end
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  int     air_start;
  longint schedule;

  function automatic int length_of(input int tag);
    return FFT_POINTS + cp_of(tag);
  endfunction

  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic lane_reset(input int cycles);
    @(negedge smp_clk);
    smp_rst_n = 1'b0;
    repeat (cycles) @(negedge smp_clk);
    smp_rst_n = 1'b1;
  endtask

  task automatic load_air(input int tag);
    @(negedge core_clk);
    load_tag     = tag;
    load_request = 1'b1;
    wait_core(2);
  endtask

  // Load A and leave time for the first buffer to become READY
  task automatic start_lane(input int tag);
    load_air(tag);
    wait_core(PREPARE_CYCLES + 1000);
    schedule = smp_edge + 2;
  endtask

  // Strobe of the next symbol at the schedule, which then moves on by the
  // symbol's length less the lead of the strobe after it
  task automatic symbol(input int tag, input window_kind_t kind, input int early);
    strobe_at(schedule, 1'b1, tag, kind);
    schedule += length_of(tag) - early;
  endtask

  // Normal symbols back to back, across symbolId 13 to 0
  task automatic test_normal();
    gain  = 16'hB505;
    shift = 5'd4;
    air_start = 14 * 100 + 11;
    start_lane(air_start);
    for (int s = 1; s <= 5; s++) begin
      symbol(tag_add(air_start, s), WINDOW_EXACT, 0);
    end
    wait_edge(schedule + 20);
    if (abandoned != 0) error($sformatf("%0d symbols abandoned", abandoned));
    if (skips != 0) error($sformatf("%0d skips", skips));
    if (misses != 0) error($sformatf("%0d missing windows reported", misses));
  endtask

  // The output is held off for 300 lane cycles in mid-symbol
  task automatic test_underflow_room();
    int skips_before;
    air_start = 14 * 50 + 2;
    start_lane(air_start);
    symbol(tag_add(air_start, 1), WINDOW_EXACT, 0);
    symbol(tag_add(air_start, 2), WINDOW_EXACT, 0);
    wait_edge(schedule - 2800);
    @(negedge core_clk);
    room_block   = 1'b1;
    loose_begin  = smp_edge;
    loose_end    = smp_edge + 300 + 64;
    skips_before = skips;
    wait_edge(schedule - 2500);
    @(negedge core_clk);
    room_block = 1'b0;
    symbol(tag_add(air_start, 3), WINDOW_EXACT, 0);
    symbol(tag_add(air_start, 4), WINDOW_EXACT, 0);
    wait_edge(schedule + 20);
    if (window_zero_cycles < 250) error($sformatf("only %0d zero cycles in the underflow", window_zero_cycles));
    if (skips - skips_before != lane_skips) begin
      error($sformatf("%0d skip pulses for %0d lane skips", skips - skips_before, lane_skips));
    end
    if (abandoned != 0) error($sformatf("%0d symbols abandoned", abandoned));
    $display("underflow: %0d zero cycles, %0d lane skips, %0d skip pulses", window_zero_cycles, lane_skips, skips - skips_before);
  endtask

  // The buffer of the third symbol is not READY at its strobe
  task automatic test_underflow_ready();
    air_start = 14 * 7 + 5;
    start_lane(air_start);
    held_tag = tag_add(air_start, 3);
    symbol(tag_add(air_start, 1), WINDOW_EXACT, 0);
    symbol(tag_add(air_start, 2), WINDOW_EXACT, 0);
    symbol(tag_add(air_start, 3), WINDOW_ZERO, 0);
    wait_edge(schedule - 3000);
    held_tag = -1;
    symbol(tag_add(air_start, 4), WINDOW_EXACT, 0);
    symbol(tag_add(air_start, 5), WINDOW_EXACT, 0);
    wait_edge(schedule + 20);
    if (abandoned != 1) error($sformatf("%0d symbols abandoned, expected 1", abandoned));
    if (misses != 1) error($sformatf("%0d missing windows reported, expected 1", misses));
  endtask

  // The strobe of the third symbol is missing and the timer replaces it
  task automatic test_missing_strobe();
    air_start = 14 * 9 + 12;
    start_lane(air_start);
    symbol(tag_add(air_start, 1), WINDOW_EXACT, 0);
    symbol(tag_add(air_start, 2), WINDOW_EXACT, 0);
    wait_edge(schedule);
    wait_core(64 + 2);
    @(negedge core_clk);
    replace_request = 1'b1;
    schedule += length_of(tag_add(air_start, 3));
    symbol(tag_add(air_start, 4), WINDOW_EXACT, 0);
    symbol(tag_add(air_start, 5), WINDOW_EXACT, 0);
    wait_edge(schedule + 20);
    if (abandoned != 1) error($sformatf("%0d symbols abandoned, expected 1", abandoned));
    if (flushes != 2) error($sformatf("%0d flushes, expected 2 (load and timer)", flushes));
  endtask

  // The strobe of the third symbol comes 1,000 cycles early
  task automatic test_early_strobe();
    air_start = 14 * 3 + 13;
    start_lane(air_start);
    symbol(tag_add(air_start, 1), WINDOW_EXACT, 0);
    symbol(tag_add(air_start, 2), WINDOW_EXACT, 1000);
    symbol(tag_add(air_start, 3), WINDOW_ZERO, 0);
    symbol(tag_add(air_start, 4), WINDOW_EXACT, 0);
    symbol(tag_add(air_start, 5), WINDOW_EXACT, 0);
    wait_edge(schedule + 20);
    if (abandoned != 2) error($sformatf("%0d symbols abandoned, expected 2", abandoned));
  endtask

  // The strobe of the third symbol comes 5 lane cycles (46 core cycles) early,
  // inside the timer window, so A advances onto a symbol whose first sample
  // is already in the FIFO behind the tail of the cut one. The strobe of the
  // fifth comes 5 cycles late.
  task automatic test_early_window();
    air_start = 14 * 5 + 8;
    start_lane(air_start);
    symbol(tag_add(air_start, 1), WINDOW_EXACT, 0);
    symbol(tag_add(air_start, 2), WINDOW_EXACT, 5);
    symbol(tag_add(air_start, 3), WINDOW_ZERO, 0);
    symbol(tag_add(air_start, 4), WINDOW_EXACT, -5);
    symbol(tag_add(air_start, 5), WINDOW_EXACT, 0);
    symbol(tag_add(air_start, 6), WINDOW_EXACT, 0);
    wait_edge(schedule + 20);
    if (abandoned != 1) error($sformatf("%0d symbols abandoned, expected 1", abandoned));
    if (misses != 1) error($sformatf("%0d missing windows reported, expected 1", misses));
    if (skips != 0) error($sformatf("%0d skips", skips));
  endtask

  // smp_rst_n alone for 16 cycles in mid-symbol, with a strobe sampled in
  // the first cycle after it; the strobe is ignored by both sides
  task automatic test_lane_reset();
    int pulses_before;
    air_start = 14 * 20 + 6;
    start_lane(air_start);
    symbol(tag_add(air_start, 1), WINDOW_EXACT, 0);
    symbol(tag_add(air_start, 2), WINDOW_EXACT, 0);
    wait_edge(schedule - 2000);
    pulses_before = strobe_pulses;
    cut_edge  = smp_edge;
    smp_rst_n = 1'b0;
    repeat (16) @(negedge smp_clk);
    smp_rst_n  = 1'b1;
    dfe_strobe = 1'b1;
    @(negedge smp_clk);
    dfe_strobe = 1'b0;
    wait_edge(schedule - 10);
    if (strobe_pulses != pulses_before) error("strobe pulse from the lane reset or from the ignored strobe");
    if (lane_in_reset) error("lane_in_reset after the lane reset");
    symbol(tag_add(air_start, 3), WINDOW_EXACT, 0);
    symbol(tag_add(air_start, 4), WINDOW_EXACT, 0);
    wait_edge(schedule + 20);
    if (abandoned != 1) error($sformatf("%0d symbols abandoned, expected 1", abandoned));
  endtask

  // core_rst_n alone for 148 cycles (131 ns) in mid-symbol, then a new load
  task automatic test_core_reset();
    air_start = 14 * 30 + 1;
    start_lane(air_start);
    symbol(tag_add(air_start, 1), WINDOW_EXACT, 0);
    symbol(tag_add(air_start, 2), WINDOW_EXACT, 0);
    wait_edge(schedule - 2000);
    cut_edge    = smp_edge + 5;
    quiet_until = smp_edge + 5;
    core_reset(148);
    strobe_at(smp_edge, 1'b0, 0, WINDOW_ZERO);
    wait_smp(100);
    if (strobe_pulses != 2) error($sformatf("%0d strobe pulses, expected 2", strobe_pulses));
    if (dfe_valid) error("dfe_valid after the core reset");
    window_begin.delete();
    window_tag.delete();
    window_kind.delete();
    cut_edge = -1;
    air_start = 14 * 40 + 12;
    start_lane(air_start);
    symbol(tag_add(air_start, 1), WINDOW_EXACT, 0);
    symbol(tag_add(air_start, 2), WINDOW_EXACT, 0);
    symbol(tag_add(air_start, 3), WINDOW_EXACT, 0);
    wait_edge(schedule + 20);
    if (strobe_pulses != 5) error($sformatf("%0d strobe pulses after the reload, expected 5", strobe_pulses));
  endtask

  // Resets of either side and of both, at many phases, between strobes
  task automatic test_reset_strobe();
    int pulses_before;
    int pulses_expected;
    int seed;
    seed = 12345;
    pulses_expected = 0;
    air_start = 14 * 60;
    start_lane(air_start);
    strobe_at(schedule, 1'b1, tag_add(air_start, 1), WINDOW_EXACT);
    wait_smp(200);
    quiet_until = 64'h7FFF_FFFF_FFFF;
    pulses_before = strobe_pulses;
    for (int k = 0; k < 60; k++) begin
      case (k % 3)
        0: begin
          #($urandom(seed + k) % 8138);
          lane_reset(16 + ($urandom() % 5));
        end
        1: begin
          #($urandom(seed + k) % 889);
          core_reset(148 + ($urandom() % 40));
          load_air(air_start);
        end
        default: begin
          #($urandom(seed + k) % 889);
          fork
            core_reset(148 + ($urandom() % 40));
            lane_reset(16 + ($urandom() % 5));
          join
          load_air(air_start);
        end
      endcase
      wait_smp(4 + ($urandom() % 30));
      if (k % 4 == 3) begin
        wait_smp(40);
        strobe_at(smp_edge, 1'b1, 0, WINDOW_ZERO);
        pulses_expected++;
      end
    end
    wait_smp(40);
    if (strobe_pulses != pulses_before + pulses_expected) begin
      error($sformatf("%0d strobe pulses for %0d strobes", strobe_pulses - pulses_before, pulses_expected));
    end
  endtask

  // Lane resets of 131 ns, 40 for each lane event that the reset clears: the
  // strobe toggle at 1, the missed toggle at 1 and the skip count at 2'b11.
  // Every copy must count exactly the events made before each reset.
  localparam int  CROSSING_RESETS = 40;
  localparam real CROSSING_LOW_PS = 131000.0;

  typedef enum int {
    CLEAR_STROBE,
    CLEAR_MISSED,
    CLEAR_SKIP
  } clear_kind_t;

  function automatic bit clear_ready(input clear_kind_t kind);
    case (kind)
      CLEAR_STROBE: return skewed[0].u_fifo.strobe_toggle == 1'b1;
      CLEAR_MISSED: return skewed[0].u_fifo.missed_toggle == 1'b1;
      default:      return skewed[0].u_fifo.skip_gray == 2'b11;
    endcase
  endfunction

  task automatic test_reset_crossing();
    string       names [3] = '{"strobe toggle at 1", "missed toggle at 1", "skip count at 2'b11"};
    int          want_strobes;
    int          want_misses;
    int          want_skips;
    int          strobes_before [SKEWS];
    int          misses_before [SKEWS];
    int          skips_before [SKEWS];
    int          exposed [SKEWS];
    int          cycles;
    clear_kind_t kind;

    quiet_until = 64'h7FFF_FFFF_FFFF;
    @(negedge smp_clk);
    skew_rst_n = 1'b1;
    wait_smp(20);

    for (int c = 0; c < 3; c++) begin
      kind         = clear_kind_t'(c);
      want_strobes = 0;
      want_misses  = 0;
      want_skips   = 0;
      for (int i = 0; i < SKEWS; i++) begin
        strobes_before[i] = skew_strobes[i];
        misses_before[i]  = skew_misses[i];
        skips_before[i]   = skew_skips[i];
        exposed[i]        = 0;
      end

      for (int k = 0; k < CROSSING_RESETS; k++) begin
        // Gaps of 1 to 7 lane cycles move the reset edge against core_clk
        wait_smp(1 + (k * 5) % 7);

        // One first sample, so that the window starts and then skips
        if (kind == CLEAR_SKIP) begin
          @(negedge core_clk);
          while (skew_room != '1) @(negedge core_clk);
          skew_push      = 1'b1;
          skew_push_data = {1'b1, 32'h5A5A_0000 | 32'(k)};
          @(negedge core_clk);
          skew_push = 1'b0;
          wait_smp(8);
        end

        @(negedge smp_clk);
        skew_strobe = 1'b1;
        @(negedge smp_clk);
        skew_strobe = 1'b0;
        want_strobes++;

        // Reset seen at the lane edge after the one that set the event
        cycles = 0;
        while (!clear_ready(kind) && cycles < 40) begin
          @(negedge smp_clk);
          cycles++;
        end
        if (!clear_ready(kind)) begin
          error($sformatf("reset %0d with the %s: the lane never reached that state", k, names[c]));
        end
        want_misses += (kind == CLEAR_MISSED) ? 1 : 0;
        want_skips  += (kind == CLEAR_SKIP) ? 2 : 0;
        skew_rst_n = 1'b0;
        #(CROSSING_LOW_PS);
        skew_rst_n = 1'b1;
        for (int i = 0; i < SKEWS; i++) begin
          if (skew_reset_gap > 0.0 && skew_reset_gap < SKEW_PS[i]) begin
            exposed[i]++;
          end
        end

        // Both sides out of reset again
        wait_smp(12);
        if (skew_in_reset != '0) begin
          error($sformatf("lane_in_reset still up 12 lane cycles after reset %0d", k));
        end
      end

      for (int i = 0; i < SKEWS; i++) begin
        int strobes;
        int misses;
        int skips;
        strobes = skew_strobes[i] - strobes_before[i];
        misses  = skew_misses[i] - misses_before[i];
        skips   = skew_skips[i] - skips_before[i];
        $display("reset_crossing: %s, flag %0.2f ns late: %0d strobes for %0d, %0d missing windows for %0d, %0d skips for %0d; %0d of %0d resets with a core_clk edge inside the delay",
                 names[c], SKEW_PS[i] / 1000.0, strobes, want_strobes, misses, want_misses, skips,
                 want_skips, exposed[i], CROSSING_RESETS);
        if (strobes != want_strobes || misses != want_misses || skips != want_skips) begin
          error($sformatf("flag %0.2f ns late, %s: core side counted %0d strobes, %0d missing windows and %0d skips for %0d, %0d and %0d",
                          SKEW_PS[i] / 1000.0, names[c], strobes, misses, skips, want_strobes,
                          want_misses, want_skips));
        end
        if (i > 0 && exposed[i] == 0) begin
          error($sformatf("no reset edge fell within %0.2f ns before a core_clk edge", SKEW_PS[i] / 1000.0));
        end
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "normal";
    end
    if ($test$plusargs("wave")) begin
      $dumpfile("wave.vcd");
      $dumpvars(0, bw_lane_tb);
    end
    core_rst_n = 1'b0;
    smp_rst_n  = 1'b0;
    dfe_strobe = 1'b0;
    wait_smp(20);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge smp_clk);
    smp_rst_n = 1'b1;
    wait_smp(10);

    case (test_name)
      "normal":          test_normal();
      "underflow_room":  test_underflow_room();
      "underflow_ready": test_underflow_ready();
      "missing_strobe":  test_missing_strobe();
      "early_strobe":    test_early_strobe();
      "early_window":    test_early_window();
      "lane_reset":      test_lane_reset();
      "core_reset":      test_core_reset();
      "reset_strobe":    test_reset_strobe();
      "reset_crossing":  test_reset_crossing();
      default:           error($sformatf("unknown test %s", test_name));
    endcase

    if (window_samples == 0 && test_name != "reset_strobe" && test_name != "reset_crossing") begin
      error("no window was checked");
    end
    $display("%s: %0d strobes, %0d pulses, %0d lane samples checked, %0d bank reads, %0d starts, %0d frees, %0d abandoned, %0d skips, %0d missing, %0d flushes",
             test_name, strobes_accepted, strobe_pulses, window_samples, bank_reads, starts, frees, abandoned, skips, misses, flushes);
    if (errors == 0) begin
      $display("PASS %s", test_name);
      $finish;
    end else begin
      $fatal(1, "FAIL %s, %0d errors", test_name, errors);
    end
  end

  initial begin
    #(64'd2_000_000_000);
    $fatal(1, "FAIL %s, time-out", test_name);
  end

endmodule
