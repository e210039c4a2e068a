// ============================================================================
// tb_buffer_ctrl.sv
// Unit testbench of buffer rotation, admission and symbol timer
// ============================================================================

module tb_buffer_ctrl;
  import bw_pkg::*;

  localparam logic [2:0] STATE_FREE      = 3'd0;
  localparam logic [2:0] STATE_FILL      = 3'd1;
  localparam logic [2:0] STATE_TRANSFORM = 3'd2;
  localparam logic [2:0] STATE_READY     = 3'd3;
  localparam logic [2:0] STATE_OUTPUT    = 3'd4;

  localparam int LOAD_LATENCY = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                            sop_valid;
  logic [TAG_BITS-1:0]             sop_tag;
  logic                            adm_valid;
  logic                            adm_accept;
  logic [1:0]                      adm_buf;
  logic                            clear_valid;
  logic [1:0]                      clear_buf;
  logic                            cut_valid;
  logic [1:0]                      cut_buf;
  logic                            prb_valid;
  logic [1:0]                      prb_buf;
  logic [8:0]                      prb_index;
  logic                            xform_start;
  logic [1:0]                      xform_buf;
  logic [PRBS-1:0]                 xform_map;
  logic                            xform_done;
  logic                            done_pulse;
  logic [4:0]                      xform_exponent;
  logic [BUFFERS-1:0][2:0]         buf_state;
  logic [BUFFERS-1:0][TAG_BITS-1:0] buf_tag;
  logic [BUFFERS-1:0][4:0]         buf_exponent;
  logic                            out_start;
  logic                            out_free;
  logic [1:0]                      out_buf;
  logic [TAG_BITS-1:0]             air_tag;
  logic [3:0]                      air_symbol;
  logic                            air_loaded;
  logic                            air_advance;
  logic                            timer_replaced;
  logic                            restart;
  logic                            strobe;
  logic                            lane_in_reset;
  logic                            air_load;
  logic [23:0]                     air_fields_in;
  logic [23:0]                     air_fields;
  logic                            timer_aligned;
  logic                            count_sec_admit;
  logic                            count_sec_drop;
  logic                            count_strobe_missing;
  logic                            count_strobe_misplaced;

  bw_buffer_ctrl dut (
    .xform_done (done_pulse || engine_done),
    .out_free   (out_free || output_free),
    .out_buf    (output_free ? output_buf : out_buf),
    .*
  );

  // ==========================================================================
  // Event log
  // ==========================================================================

  int cycle;
  int errors;
  int checks;
  int last_cut;
  int last_start;
  int last_replaced;
  int last_advance;
  int last_restart;
  int last_clear;
  int admits;
  int drops;
  int missing;
  int misplaced;
  int advances;
  int clears;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Outputs seen in cycle n are logged as cycle n
  always @(negedge clk) begin
    if (cut_valid) last_cut = cycle;
    if (xform_start) last_start = cycle;
    if (timer_replaced) last_replaced = cycle;
    if (air_advance) begin
      last_advance = cycle;
      advances++;
    end
    if (restart) last_restart = cycle;
    if (clear_valid) begin
      last_clear = cycle;
      clears++;
    end
    if (count_sec_admit) admits++;
    if (count_sec_drop) drops++;
    if (count_strobe_missing) missing++;
    if (count_strobe_misplaced) misplaced++;
  end

  // Rule 1 after every advance: in the next cycle a buffer holds A+1, unless
  // no buffer was FREE
  int rule1_checks;
  int rule1_misses;
  logic advance_seen = 1'b0;
  logic free_seen = 1'b0;

  always @(negedge clk) begin
    if (advance_seen && free_seen) begin
      logic held;
      held = 1'b0;
      for (int b = 0; b < BUFFERS; b++) begin
        if (buf_state[b] != 3'd0 && buf_tag[b] == TAG_BITS'((int'(air_tag) + 1) % TAG_MODULUS)) held = 1'b1;
      end
      rule1_checks++;
      if (!held) begin
        rule1_misses++;
        $display("ERROR cycle %0d: no buffer for A+1 after an advance", cycle);
      end
    end
    advance_seen = air_advance;
    free_seen = 1'b0;
    for (int b = 0; b < BUFFERS; b++) begin
      if (buf_state[b] == 3'd0) free_seen = 1'b1;
    end
  end

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, what);
      $display("  A %0d, buffers %0d/%0d %0d/%0d %0d/%0d, aligned %0d", air_tag,
               buf_state[0], buf_tag[0], buf_state[1], buf_tag[1], buf_state[2], buf_tag[2], timer_aligned);
    end
  endtask

  // Inputs change just after the negative edge, once the log has been
  // updated, and are sampled at the next positive edge
  task automatic step(input int count = 1);
    repeat (count) @(negedge clk);
    #0.1;
  endtask

  function automatic logic [TAG_BITS-1:0] linear(input int frame, input int subframe,
                                                 input int slot, input int symbol);
    return TAG_BITS'(frame * 280 + subframe * 28 + slot * 14 + symbol);
  endfunction

  function automatic logic [TAG_BITS-1:0] offset(input logic [TAG_BITS-1:0] tag, input int delta);
    return TAG_BITS'((int'(tag) + delta + TAG_MODULUS) % TAG_MODULUS);
  endfunction

  function automatic logic [23:0] fields(input int frame, input int subframe,
                                         input int slot, input int symbol);
    return {8'(frame), 4'(subframe), 6'(slot), 6'(symbol)};
  endfunction

  // Section header: the result is checked one cycle later, which is two
  // cycles after fill_sop at the channel pin
  task automatic section(input logic [TAG_BITS-1:0] tag, input logic expect_accept,
                         input int expect_buf, input string what);
    sop_valid = 1'b1;
    sop_tag   = tag;
    step();
    sop_valid = 1'b0;
    check(adm_valid === 1'b1, {what, ": no admission result"});
    check(adm_accept === expect_accept, $sformatf("%s: accept %0d, expected %0d", what, adm_accept, expect_accept));
    if (expect_accept && expect_buf >= 0) begin
      check(adm_buf === 2'(expect_buf), $sformatf("%s: buffer %0d, expected %0d", what, adm_buf, expect_buf));
    end
  endtask

  task automatic load(input logic [23:0] value);
    air_load      = 1'b1;
    air_fields_in = value;
    step();
    air_load      = 1'b0;
    step(LOAD_LATENCY);
  endtask

  task automatic pulse_strobe();
    strobe = 1'b1;
    step();
    strobe = 1'b0;
  endtask

  function automatic int buffer_with(input logic [TAG_BITS-1:0] tag, input logic [2:0] state);
    for (int b = 0; b < BUFFERS; b++) begin
      if (buf_state[b] == state && buf_tag[b] == tag) return b;
    end
    return -1;
  endfunction

  function automatic int period_of(input logic [3:0] symbol);
    return (symbol == 4'd0) ? PERIOD_LONG : PERIOD_SHORT;
  endfunction

  // A hung wait is a failure
  initial begin
    #2000000;
    $display("tb_buffer_ctrl: FAIL (time-out at cycle %0d after %0d errors)", cycle, errors);
    $finish;
  end

  // Engine stand-in: done 300 cycles after each start
  logic auto_engine = 1'b0;
  logic engine_done = 1'b0;

  initial begin
    forever begin
      @(posedge clk);
      if (auto_engine && xform_start) begin
        repeat (300) @(posedge clk);
        @(negedge clk);
        engine_done = 1'b1;
        @(negedge clk);
        engine_done = 1'b0;
      end
    end
  end

  // Output stand-in: frees every finished buffer that A has passed
  logic auto_output = 1'b0;
  logic output_free = 1'b0;
  logic [1:0] output_buf = '0;

  always @(negedge clk) begin
    output_free = 1'b0;
    if (auto_output) begin
      for (int b = 0; b < BUFFERS; b++) begin
        if ((buf_state[b] == STATE_READY || buf_state[b] == STATE_OUTPUT) && buf_tag[b] != air_tag) begin
          output_free = 1'b1;
          output_buf  = 2'(b);
        end
      end
    end
  end

  // Waits for the next advance of A and follows it in the local copy
  task automatic wait_advance();
    int seen;
    seen = last_advance;
    while (last_advance == seen) step();
    a = offset(a, 1);
  endtask

  task automatic free_finished();
    for (int b = 0; b < BUFFERS; b++) begin
      if (buf_state[b] == STATE_READY || buf_state[b] == STATE_OUTPUT) begin
        out_buf = 2'(b);
        out_free = 1'b1;
        step();
        out_free = 1'b0;
      end
    end
  endtask

  logic [TAG_BITS-1:0] a;

  // ==========================================================================
  // Tests
  // ==========================================================================

  initial begin
    int buffer_next1;
    int buffer_next2;
    int buffer_old;
    int realign;
    int count;
    int period;

    errors = 0;
    checks = 0;
    rule1_checks = 0;
    rule1_misses = 0;
    cycle = 0;
    last_cut = -1; last_start = -1; last_replaced = -1; last_advance = -1;
    last_restart = -1; last_clear = -1;
    admits = 0; drops = 0; missing = 0; misplaced = 0; advances = 0; clears = 0;
    sop_valid = 0; sop_tag = 0; prb_valid = 0; prb_buf = 0; prb_index = 0;
    done_pulse = 0; xform_exponent = 3; out_start = 0; out_free = 0; out_buf = 0;
    strobe = 0; lane_in_reset = 0; air_load = 0; air_fields_in = 0;
    step(4);
    rst_n = 1'b1;
    step(2);

    // ------------------------------------------------------------------------
    // Before the first load
    // ------------------------------------------------------------------------
    section(TAG_BITS'(1), 1'b0, -1, "section before load");
    pulse_strobe();
    step(45000);
    check(last_cut < 0 && last_start < 0 && last_advance < 0 && last_replaced < 0,
          "cut, transform or advance before the first load");
    check(!air_loaded && !timer_aligned, "status before load");
    check(buf_state == '0, "buffers not FREE before load");

    // ------------------------------------------------------------------------
    // Load and rule 1
    // ------------------------------------------------------------------------
    a = linear(5, 3, 1, 12);
    air_load = 1'b1;
    air_fields_in = fields(5, 3, 1, 12);
    step();
    air_load = 1'b0;
    step(LOAD_LATENCY);
    check(last_restart == cycle, $sformatf("restart pulse at %0d, now %0d", last_restart, cycle));
    check(air_loaded && air_tag == a && air_fields == fields(5, 3, 1, 12) && air_symbol == 4'd12,
          $sformatf("loaded A %0d fields %h", air_tag, air_fields));
    check(!timer_aligned, "aligned after load");
    step();
    buffer_next1 = buffer_with(offset(a, 1), STATE_FILL);
    check(buffer_next1 == 0, $sformatf("rule 1 after load: buffer %0d", buffer_next1));
    check(last_clear == cycle && clear_buf == 2'(buffer_next1), "clear of the rule 1 buffer");

    // ------------------------------------------------------------------------
    // Admission
    // ------------------------------------------------------------------------
    section(offset(a, 1), 1'b1, buffer_next1, "section for A+1");
    section(offset(a, 2), 1'b1, 1, "section for A+2 with a FREE buffer");
    check(buffer_with(offset(a, 2), STATE_FILL) == 1, "rule 2 buffer in FILL");
    section(offset(a, 2), 1'b1, 1, "second section for A+2");
    check(clears == 2, $sformatf("%0d clears, expected 2", clears));
    section(a, 1'b0, -1, "section for A");
    section(offset(a, 3), 1'b0, -1, "section for A+3");
    section(offset(a, -1), 1'b0, -1, "section for A-1");
    section(offset(a, 35840), 1'b0, -1, "section 35,840 ahead, counted as earlier");
    section(offset(a, 35839), 1'b0, -1, "section 35,839 ahead");
    check(admits == 3 && drops == 6, $sformatf("admit %0d drop %0d", admits, drops));

    // Written map of the A+1 buffer
    prb_buf = 2'(buffer_next1);
    prb_valid = 1'b1;
    for (int n = 0; n < PRBS; n += 17) begin
      prb_index = 9'(n);
      step();
    end
    prb_index = 9'(272);
    step();
    prb_buf = 2'd1;
    prb_index = 9'(5);
    step();
    prb_valid = 1'b0;

    // ------------------------------------------------------------------------
    // Cut and transform start
    // ------------------------------------------------------------------------
    // The timer is at position 0 in the cycle after the restart pulse.
    period = period_of(4'd12);
    while (last_cut < 0) step();
    check(last_cut == last_restart + period - CUT_LEAD + 1,
          $sformatf("cut at %0d, expected %0d", last_cut, last_restart + period - CUT_LEAD + 1));
    check(cut_buf == 2'(buffer_next1), "cut buffer");
    check(buf_state[buffer_next1] == STATE_TRANSFORM, "cut buffer not in TRANSFORM");
    section(offset(a, 1), 1'b0, -1, "section for a buffer in TRANSFORM");
    while (last_start < 0) step();
    check(last_start == last_cut + FILL_DRAIN, $sformatf("start %0d cycles after the cut", last_start - last_cut));
    check(xform_buf == 2'(buffer_next1), "transform buffer");
    begin
      logic [PRBS-1:0] expect_map;
      expect_map = '0;
      for (int n = 0; n < PRBS; n += 17) expect_map[n] = 1'b1;
      expect_map[272] = 1'b1;
      check(xform_map == expect_map, "written map");
    end
    step(200);
    xform_exponent = 5'd7;
    done_pulse = 1'b1;
    step();
    done_pulse = 1'b0;
    check(buf_state[buffer_next1] == STATE_READY && buf_exponent[buffer_next1] == 5'd7, "READY with exponent");
    auto_engine = 1'b1;
    section(offset(a, 1), 1'b0, -1, "section for a READY buffer");

    // ------------------------------------------------------------------------
    // Strobes and timer
    // ------------------------------------------------------------------------
    // Unaligned after the load, so the first strobe realigns wherever it falls
    pulse_strobe();
    realign = cycle - 1;
    check(last_advance == cycle && air_tag == offset(a, 1) && air_symbol == 4'd13, "advance at unaligned strobe");
    check(timer_aligned, "aligned after strobe");
    check(misplaced == 0 && missing == 0, "strobe counted");
    a = offset(a, 1);
    check(buffer_with(offset(a, 1), STATE_FILL) == 1, "A+2 buffer holds the new A+1");
    step();
    check(clears == 2, "rule 1 allocated while A+1 was held");

    // Output takes the READY buffer and frees it
    out_buf = 2'(buffer_next1);
    out_start = 1'b1;
    step();
    out_start = 1'b0;
    check(buf_state[buffer_next1] == STATE_OUTPUT, "OUTPUT after out_start");
    step(100);
    out_free = 1'b1;
    step();
    out_free = 1'b0;
    check(buf_state[buffer_next1] == STATE_FREE, "FREE after out_free");
    auto_output = 1'b1;

    // Misplaced strobe while aligned
    step(1000);
    pulse_strobe();
    check(misplaced == 1 && air_tag == a && timer_aligned, "first misplaced strobe");

    // Strobe in the window, 60 cycles early: advance, and rule 1 after it
    period = period_of(4'd13);
    while (cycle < realign + 1 + period - 60) step();
    pulse_strobe();
    realign = cycle - 1;
    check(air_tag == offset(a, 1) && air_symbol == 4'd0 && misplaced == 1, "strobe in the window");
    a = offset(a, 1);
    step();
    check(buffer_with(offset(a, 1), STATE_FILL) >= 0, "rule 1 after a strobe");
    check(clears == 3, $sformatf("%0d clears after the strobe", clears));

    // Two misplaced strobes in a row make the timer unaligned
    step(500);
    pulse_strobe();
    step(500);
    check(timer_aligned, "aligned after one misplaced strobe");
    pulse_strobe();
    check(misplaced == 3 && !timer_aligned && air_tag == a, "unaligned after two misplaced strobes");
    step(700);
    pulse_strobe();
    realign = cycle - 1;
    check(timer_aligned && air_tag == offset(a, 1) && misplaced == 3, "realign after two misplaced strobes");
    a = offset(a, 1);

    // Timer replaces a missing strobe at P + 64
    period = period_of(air_symbol);
    buffer_old = last_replaced;
    while (last_replaced == buffer_old) step();
    check(last_replaced == realign + 1 + period + STROBE_WINDOW + 1,
          $sformatf("replacement at %0d, expected %0d", last_replaced, realign + 1 + period + STROBE_WINDOW + 1));
    check(missing == 1 && air_tag == offset(a, 1) && last_advance == last_replaced, "missing strobe counted");
    a = offset(a, 1);
    // The timer goes on as if the strobe had come at P, so a strobe at the
    // next expected position is in the window
    period = period_of(air_symbol);
    while (cycle < last_replaced - STROBE_WINDOW + period) step();
    pulse_strobe();
    realign = cycle - 1;
    check(misplaced == 3 && air_tag == offset(a, 1), "strobe at P after a replacement");
    a = offset(a, 1);

    // Lane in reset: strobes ignored, missing strobes not counted, the
    // timer still advances A, and the timer is unaligned afterwards
    lane_in_reset = 1'b1;
    step(3000);
    pulse_strobe();
    check(air_tag == a && misplaced == 3, "strobe ignored in lane reset");
    buffer_old = last_replaced;
    while (last_replaced == buffer_old) step();
    check(missing == 1 && air_tag == offset(a, 1), "replacement in lane reset not counted");
    a = offset(a, 1);
    lane_in_reset = 1'b0;
    step();
    check(!timer_aligned, "unaligned after lane reset");
    step(1234);
    pulse_strobe();
    check(timer_aligned && air_tag == offset(a, 1), "realign after lane reset");
    a = offset(a, 1);

    // ------------------------------------------------------------------------
    // A+2 without a FREE buffer
    // ------------------------------------------------------------------------
    // The engine now answers every start, and the rotation is walked until
    // all three buffers are busy
    wait_advance();
    auto_output = 1'b0;
    step();
    free_finished();
    section(offset(a, 2), 1'b1, -1, "A+2 with a FREE buffer");
    check(buffer_with(offset(a, 1), STATE_FILL) >= 0 && buffer_with(offset(a, 2), STATE_FILL) >= 0,
          "A+1 and A+2 in FILL");
    wait_advance();
    buffer_old = buffer_with(a, STATE_READY);
    check(buffer_old >= 0, "transformed buffer READY at the advance");
    out_buf = 2'(buffer_old);
    out_start = 1'b1;
    step();
    out_start = 1'b0;
    section(offset(a, 2), 1'b1, -1, "A+2 into the last FREE buffer");
    check(buf_state[0] != STATE_FREE && buf_state[1] != STATE_FREE && buf_state[2] != STATE_FREE,
          "all buffers busy");
    section(offset(a, 3), 1'b0, -1, "A+3 with all buffers busy");
    wait_advance();
    // A-1 is still in OUTPUT, A in READY, A+1 in FILL
    check(buffer_with(offset(a, -1), STATE_OUTPUT) >= 0 && buffer_with(a, STATE_READY) >= 0
          && buffer_with(offset(a, 1), STATE_FILL) >= 0, "rotation with A-1 still on air");
    section(offset(a, 2), 1'b0, -1, "A+2 without a FREE buffer");
    out_buf = 2'(buffer_with(offset(a, -1), STATE_OUTPUT));
    out_free = 1'b1;
    step();
    out_free = 1'b0;
    section(offset(a, 2), 1'b1, -1, "A+2 once a buffer is freed");
    auto_engine = 1'b0;

    // ------------------------------------------------------------------------
    // Field carries and the tag wrap
    // ------------------------------------------------------------------------
    // A section for A+2 in the cycle that rule 1 allocates A+1
    load(fields(255, 9, 1, 12));
    check(buf_state == '0, "restart frees every buffer");
    section(TAG_BITS'(0), 1'b1, -1, "A+2 in the rule 1 cycle with two FREE buffers");
    step();
    check(buffer_with(TAG_BITS'(TAG_MODULUS - 1), STATE_FILL) >= 0
          && buffer_with(TAG_BITS'(0), STATE_FILL) >= 0, "both A+1 and A+2 allocated");
    section(TAG_BITS'(1), 1'b0, -1, "A+3 across the wrap");
    section(TAG_BITS'(TAG_MODULUS - 3), 1'b0, -1, "A-2 across the wrap");
    load(fields(255, 9, 1, 13));
    check(air_tag == TAG_BITS'(TAG_MODULUS - 1), $sformatf("tag of the last symbol %0d", air_tag));
    step();
    check(buffer_with(TAG_BITS'(0), STATE_FILL) >= 0, "rule 1 allocates tag 0 after the last symbol");
    section(TAG_BITS'(1), 1'b1, -1, "A+2 across the wrap");
    section(TAG_BITS'(TAG_MODULUS - 2), 1'b0, -1, "A-1 across the wrap");
    pulse_strobe();
    check(air_tag == TAG_BITS'(0) && air_fields == 24'd0, $sformatf("wrap to %0d fields %h", air_tag, air_fields));

    // Load in the same cycle as a strobe: A takes the loaded value
    air_load = 1'b1;
    air_fields_in = fields(1, 2, 0, 3);
    step();
    air_load = 1'b0;
    step(LOAD_LATENCY - 1);
    strobe = 1'b1;
    step();
    strobe = 1'b0;
    step();
    check(air_tag == linear(1, 2, 0, 3) && !timer_aligned, "load wins over a strobe in its cycle");

    errors += rule1_misses;
    check(rule1_checks > 5, $sformatf("rule 1 checked after only %0d advances", rule1_checks));
    $display("buffer control: rule 1 checked after %0d advances", rule1_checks);
    $display("buffer control: %0d checks, %0d admitted, %0d dropped, %0d missing, %0d misplaced, %0d cycles",
             checks, admits, drops, missing, misplaced, cycle);
    if (errors == 0) begin
      $display("tb_buffer_ctrl: PASS");
    end else begin
      $display("tb_buffer_ctrl: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
