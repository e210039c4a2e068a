// ============================================================================
// tb_fill_port.sv
// Unit testbench of the fill port against a bin-level reference
// ============================================================================

module tb_fill_port;
  import bw_pkg::*;

  localparam int CYCLES    = 60000;
  localparam int DEADLINE  = FILL_DRAIN - 2;
  localparam int NO_CUT    = 1 << 30;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                     beat_valid;
  logic [8:0]               beat_prb;
  logic [1:0]               beat_index;
  logic [9:0]               beat_word;
  logic [127:0]             beat_data;
  logic                     beat_eop;
  logic                     adm_valid;
  logic                     adm_accept;
  logic [1:0]               adm_buf;
  logic                     clear_valid;
  logic [1:0]               clear_buf;
  logic                     cut_valid;
  logic [1:0]               cut_buf;
  logic [BANKS-1:0][1:0]    bank_buf;
  logic [BANKS-1:0][7:0]    bank_addr;
  logic [BANKS-1:0]         bank_ce;
  logic [BANKS-1:0]         bank_we;
  logic [BANKS-1:0][127:0]  bank_wd;
  logic [1:0]               read_bank;
  logic [127:0]             read_data;
  logic                     prb_valid;
  logic [1:0]               prb_buf;
  logic [8:0]               prb_index;
  logic [BUFFERS-1:0][15:0] peak;
  logic                     count_prb_written;
  logic                     count_sec_cut;

  bw_fill_port dut (.*);

  // ==========================================================================
  // Stimulus schedule
  // ==========================================================================

  logic         sched_beat  [CYCLES];
  logic [8:0]   sched_prb   [CYCLES];
  logic [1:0]   sched_index [CYCLES];
  logic [127:0] sched_data  [CYCLES];
  logic         sched_eop   [CYCLES];
  logic         sched_adm   [CYCLES];
  logic         sched_acc   [CYCLES];
  logic [1:0]   sched_abuf  [CYCLES];
  logic         sched_clear [CYCLES];
  logic [1:0]   sched_cbuf  [CYCLES];
  logic         sched_cut   [CYCLES];
  logic [1:0]   sched_kbuf  [CYCLES];

  int cut_cycle [BUFFERS];

  // Buffer 1 stays below full scale so that its peak is a plain maximum
  function automatic logic [15:0] random_component(input logic [1:0] buffer);
    int pick;
    pick = $urandom_range(0, 199);
    if (buffer == 2'd1) return 16'($urandom_range(0, 24000)) - 16'd12000;
    if (pick == 0) return 16'h8000;
    if (pick == 1) return 16'h7FFF;
    if (pick < 80) return 16'($urandom_range(0, 4000)) - 16'd2000;
    return 16'($urandom);
  endfunction

  function automatic logic [127:0] random_beat(input logic [1:0] buffer);
    logic [127:0] value;
    for (int k = 0; k < 8; k++) begin
      value[16*k +: 16] = random_component(buffer);
    end
    return value;
  endfunction

  function automatic logic [9:0] first_word(input int prb);
    return 10'(((12 * prb - BIN_OFFSET + FFT_POINTS) % FFT_POINTS) / 4);
  endfunction

  int now_cycle;
  int last_start;

  // One section: adm in cycle start, PRBs from the list, optional truncation
  // after beat cut_beat of PRB cut_prb, eop with the last beat or alone.
  task automatic add_section(input logic accept, input logic [1:0] buffer, input int prbs[$],
                             input int gap_min, input int gap_max,
                             input int trunc_prb, input int trunc_beat, input logic eop_alone);
    int t;
    t = now_cycle;
    sched_adm[t]  = 1'b1;
    sched_acc[t]  = accept;
    sched_abuf[t] = buffer;
    if ($urandom_range(0, 1) == 1) begin
      t++;
    end
    for (int j = 0; j < prbs.size(); j++) begin
      int gap;
      gap = $urandom_range(gap_min, gap_max);
      if (t < last_start + gap) begin
        t = last_start + gap;
      end
      last_start = t;
      for (int k = 0; k < 3; k++) begin
        sched_beat[t + k]  = 1'b1;
        sched_prb[t + k]   = 9'(prbs[j]);
        sched_index[t + k] = 2'(k);
        sched_data[t + k]  = random_beat(buffer);
        sched_word_of(t + k, prbs[j], k);
        if (j == trunc_prb && k == trunc_beat) begin
          if (eop_alone) begin
            sched_eop[t + k + 1] = 1'b1;
          end else begin
            sched_eop[t + k] = 1'b1;
          end
          now_cycle = t + k + 2;
          return;
        end
      end
      t = t + 3;
    end
    if (eop_alone || prbs.size() == 0) begin
      sched_eop[t] = 1'b1;
      now_cycle = t + 1;
    end else begin
      sched_eop[t - 1] = 1'b1;
      now_cycle = t;
    end
  endtask

  logic [9:0] sched_word [CYCLES];

  task automatic sched_word_of(input int t, input int prb, input int k);
    sched_word[t] = first_word(prb) + 10'(k);
  endtask

  // ==========================================================================
  // Bank timing of the channel
  // ==========================================================================

  logic [127:0] memory [BUFFERS][BANKS][256];
  logic [127:0] macro_rd [BUFFERS][BANKS];

  logic [BANKS-1:0][1:0]   pin_buf;
  logic [BANKS-1:0][7:0]   pin_addr;
  logic [BANKS-1:0]        pin_ce;
  logic [BANKS-1:0]        pin_we;
  logic [BANKS-1:0][127:0] pin_wd;
  logic [1:0]              select_buf;
  logic [1:0]              select_bank;
  logic [1:0]              capture_buf;
  logic [1:0]              capture_bank;

  int cycle;
  int errors;
  int forwards;
  int swaps;
  int defers;
  int switches;
  logic [1:0] last_buffer;
  int late_writes;
  int collisions;
  int double_reads;

  always_ff @(posedge clk) begin
    pin_buf      <= bank_buf;
    pin_addr     <= bank_addr;
    pin_ce       <= bank_ce;
    pin_we       <= bank_we;
    pin_wd       <= bank_wd;
    select_buf   <= bank_buf[read_bank];
    select_bank  <= read_bank;
    capture_buf  <= select_buf;
    capture_bank <= select_bank;
    read_data    <= macro_rd[capture_buf][capture_bank];
  end

  // Macro operation at the end of the cycle after the request
  always_ff @(posedge clk) begin
    for (int m = 0; m < BANKS; m++) begin
      if (pin_ce[m]) begin
        macro_rd[pin_buf[m]][m] <= memory[pin_buf[m]][m][pin_addr[m]];
        if (pin_we[m]) begin
          memory[pin_buf[m]][m][pin_addr[m]] <= pin_wd[m];
          if (cycle > cut_cycle[pin_buf[m]] + DEADLINE) begin
            late_writes++;
            $display("ERROR cycle %0d: write to buffer %0d performed %0d cycles after its cut",
                     cycle, pin_buf[m], cycle - cut_cycle[pin_buf[m]]);
          end
        end
      end
    end
  end

  // Internal bank use: at most one operation per bank and one read a cycle
  always_ff @(posedge clk) begin
    int uses [BANKS];
    int reads;
    for (int m = 0; m < BANKS; m++) uses[m] = 0;
    if (dut.read_go) uses[dut.read_op.bank]++;
    if (dut.merge_write) uses[dut.merge_op.bank]++;
    if (dut.defer_go) uses[dut.defer_bank]++;
    if (dut.whole_go) begin
      uses[dut.bank1]++;
      uses[dut.bank2]++;
    end
    for (int m = 0; m < BANKS; m++) begin
      if (uses[m] > 1) begin
        collisions++;
        $display("ERROR cycle %0d: %0d accesses to bank %0d", cycle, uses[m], m);
      end
    end
    reads = 0;
    for (int m = 0; m < BANKS; m++) begin
      if (bank_ce[m] && !bank_we[m]) begin
        reads++;
        if (read_bank != 2'(m)) begin
          double_reads++;
        end
      end
    end
    if (reads > 1) double_reads++;
    if (dut.forward_now) forwards++;
    if (dut.swap_now) swaps++;
    if (dut.defer_now) defers++;
    if (dut.take1 && dut.merge_active && (dut.merge_op.buffer != dut.prb_buffer)) switches++;
  end

  // ==========================================================================
  // Reference
  // ==========================================================================

  logic [31:0] ref_bins [BUFFERS][FFT_POINTS];
  logic [15:0] ref_peak [BUFFERS];
  int          ref_prb_count;
  int          ref_cut_count;
  int          ref_reports [$];
  int          got_reports [$];
  int          got_prb_count;
  int          got_cut_count;

  function automatic logic [15:0] magnitude(input logic [15:0] value);
    return value[15] ? 16'(-value) : value;
  endfunction

  // Walk the schedule as the rules state them and build the expected buffers
  task automatic build_reference();
    logic       accept;
    logic [1:0] buffer;
    logic       cut_seen;
    logic       counted;
    logic [127:0] beats [3];
    int         got;
    int         prb;
    accept   = 1'b0;
    buffer   = '0;
    cut_seen = 1'b0;
    counted  = 1'b0;
    got      = 0;
    for (int t = 0; t < CYCLES; t++) begin
      if (sched_adm[t]) begin
        accept   = sched_acc[t];
        buffer   = sched_abuf[t];
        cut_seen = 1'b0;
        counted  = 1'b0;
        got      = 0;
      end
      if (sched_beat[t] && accept) begin
        if (t > cut_cycle[buffer]) begin
          if (!counted) ref_cut_count++;
          counted = 1'b1;
          got = 0;
        end else begin
          if (sched_index[t] == 2'd0) begin
            got = 0;
          end
          if (sched_index[t] == 2'(got)) begin
            beats[got] = sched_data[t];
            prb = sched_prb[t];
            got++;
          end else begin
            got = 0;
          end
          if (got == 3) begin
            for (int k = 0; k < 12; k++) begin
              logic [31:0] sample;
              int bin;
              sample = beats[k / 4][32 * (k % 4) +: 32];
              bin = (12 * prb + k - BIN_OFFSET + FFT_POINTS) % FFT_POINTS;
              ref_bins[buffer][bin] = sample;
              if (magnitude(sample[31:16]) > ref_peak[buffer]) ref_peak[buffer] = magnitude(sample[31:16]);
              if (magnitude(sample[15:0]) > ref_peak[buffer]) ref_peak[buffer] = magnitude(sample[15:0]);
            end
            ref_prb_count++;
            ref_reports.push_back(buffer * 1024 + prb);
            got = 0;
          end
        end
      end
      if (sched_eop[t]) begin
        accept = 1'b0;
        got    = 0;
      end
    end
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (prb_valid) got_reports.push_back(prb_buf * 1024 + prb_index);
    if (count_prb_written) got_prb_count++;
    if (count_sec_cut) got_cut_count++;
  end

  int prb_list [$];

  initial begin
    int seed;
    int end_cycle;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    errors = 0;
    forwards = 0;
    swaps = 0;
    defers = 0;
    switches = 0;
    late_writes = 0;
    collisions = 0;
    double_reads = 0;
    for (int t = 0; t < CYCLES; t++) begin
      sched_beat[t] = 0; sched_prb[t] = 0; sched_index[t] = 0; sched_data[t] = 0;
      sched_word[t] = 0; sched_eop[t] = 0; sched_adm[t] = 0; sched_acc[t] = 0;
      sched_abuf[t] = 0; sched_clear[t] = 0; sched_cbuf[t] = 0; sched_cut[t] = 0;
      sched_kbuf[t] = 0;
    end
    for (int b = 0; b < BUFFERS; b++) begin
      cut_cycle[b] = NO_CUT;
      ref_peak[b] = 0;
      for (int m = 0; m < BANKS; m++) begin
        for (int a = 0; a < 256; a++) begin
          logic [127:0] word;
          word = {$urandom, $urandom, $urandom, $urandom};
          memory[b][m][a] = word;
          macro_rd[b][m] = '0;
        end
      end
    end
    // Reference bins from the initial memory image
    for (int b = 0; b < BUFFERS; b++) begin
      for (int w = 0; w < WORDS; w++) begin
        logic [1:0] m;
        m = {^10'(w), 1'(10'(w) >> 1)};
        for (int s = 0; s < 4; s++) begin
          ref_bins[b][4 * w + s] = memory[b][m][w >> 2][32 * s +: 32];
        end
      end
    end

    // Clears of every buffer before traffic
    for (int b = 0; b < BUFFERS; b++) begin
      sched_clear[2 + b] = 1'b1;
      sched_cbuf[2 + b]  = 2'(b);
    end
    now_cycle  = 10;
    last_start = 0;

    // Random PRBs in random order, sections alternating between buffers 0
    // and 1, many one PRB long so that the buffer changes at minimum spacing
    for (int s = 0; s < 700; s++) begin
      int count;
      logic accept;
      logic [1:0] buffer;
      prb_list.delete();
      count = ($urandom_range(0, 2) == 0) ? $urandom_range(2, 12) : 1;
      for (int j = 0; j < count; j++) begin
        prb_list.push_back($urandom_range(0, PRBS - 1));
      end
      // Adjacent runs, up and down
      if ($urandom_range(0, 4) == 0) begin
        int base;
        base = $urandom_range(10, PRBS - 11);
        prb_list.delete();
        for (int j = 0; j < 8; j++) prb_list.push_back(base + j);
      end else if ($urandom_range(0, 4) == 0) begin
        int base;
        base = $urandom_range(10, PRBS - 11);
        prb_list.delete();
        for (int j = 0; j < 8; j++) prb_list.push_back(base - j);
      end
      accept = ($urandom_range(0, 9) != 0);
      buffer = 2'($urandom_range(0, 1));
      if ($urandom_range(0, 9) == 0) begin
        // Truncated section
        add_section(accept, buffer, prb_list, 4, 6, $urandom_range(0, prb_list.size() - 1),
                    $urandom_range(0, 1), 1'($urandom_range(0, 1)));
      end else begin
        add_section(accept, buffer, prb_list, 4, ($urandom_range(0, 3) == 0) ? 9 : 4,
                    -1, -1, 1'($urandom_range(0, 3) == 0));
      end
    end

    // Beats at the cut: a long section for buffer 2, cut in its middle,
    // with sections for buffer 0 and 1 going on at full rate after it
    begin
      int cut_at;
      prb_list.delete();
      for (int j = 0; j < 60; j++) prb_list.push_back($urandom_range(0, PRBS - 1));
      cut_at = now_cycle + 4 * 30 + 1;
      add_section(1'b1, 2'd2, prb_list, 4, 4, -1, -1, 1'b0);
      sched_cut[cut_at]  = 1'b1;
      sched_kbuf[cut_at] = 2'd2;
      cut_cycle[2] = cut_at;
      // A section for the cut buffer after the cut is refused at admission
      prb_list.delete();
      for (int j = 0; j < 5; j++) prb_list.push_back($urandom_range(0, PRBS - 1));
      add_section(1'b0, 2'd2, prb_list, 4, 4, -1, -1, 1'b0);
      for (int s = 0; s < 40; s++) begin
        prb_list.delete();
        prb_list.push_back($urandom_range(0, PRBS - 1));
        add_section(1'b1, 2'($urandom_range(0, 1)), prb_list, 4, 4, -1, -1, 1'b0);
      end
    end
    end_cycle = now_cycle + 40;
    if (end_cycle >= CYCLES) $fatal(1, "schedule too long: %0d", end_cycle);

    build_reference();

    // Run
    beat_valid = 0; beat_prb = 0; beat_index = 0; beat_word = 0; beat_data = 0; beat_eop = 0;
    adm_valid = 0; adm_accept = 0; adm_buf = 0; clear_valid = 0; clear_buf = 0;
    cut_valid = 0; cut_buf = 0;
    cycle = 0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    // Cycle t of the schedule is presented between the edges t and t+1
    for (int t = 0; t < end_cycle; t++) begin
      @(negedge clk);
      cycle       = t;
      beat_valid  = sched_beat[t];
      beat_prb    = sched_prb[t];
      beat_index  = sched_index[t];
      beat_word   = sched_word[t];
      beat_data   = sched_data[t];
      beat_eop    = sched_eop[t];
      adm_valid   = sched_adm[t];
      adm_accept  = sched_acc[t];
      adm_buf     = sched_abuf[t];
      clear_valid = sched_clear[t];
      clear_buf   = sched_cbuf[t];
      cut_valid   = sched_cut[t];
      cut_buf     = sched_kbuf[t];
      if (t == cut_cycle[2] + FILL_DRAIN) begin
        if (peak[2] !== ref_peak[2]) begin
          errors++;
          $display("ERROR peak of cut buffer at the transform start: %0d, expected %0d", peak[2], ref_peak[2]);
        end
      end
    end
    @(negedge clk);
    cycle = end_cycle + 1;

    // Compare every word of every buffer
    for (int b = 0; b < BUFFERS; b++) begin
      int word_errors;
      word_errors = 0;
      for (int w = 0; w < WORDS; w++) begin
        logic [1:0] m;
        logic [127:0] expect_word;
        m = {^10'(w), 1'(10'(w) >> 1)};
        for (int s = 0; s < 4; s++) expect_word[32 * s +: 32] = ref_bins[b][4 * w + s];
        if (memory[b][m][w >> 2] !== expect_word) begin
          word_errors++;
          if (word_errors <= 5) begin
            $display("ERROR buffer %0d word %0d: %h, expected %h", b, w, memory[b][m][w >> 2], expect_word);
          end
        end
      end
      errors += word_errors;
      if (peak[b] !== ref_peak[b]) begin
        errors++;
        $display("ERROR buffer %0d peak %0d, expected %0d", b, peak[b], ref_peak[b]);
      end
    end
    if (got_reports.size() != ref_reports.size()) begin
      errors++;
      $display("ERROR %0d PRB reports, expected %0d", got_reports.size(), ref_reports.size());
    end else begin
      for (int j = 0; j < ref_reports.size(); j++) begin
        if (got_reports[j] != ref_reports[j]) begin
          errors++;
          $display("ERROR report %0d: %0d, expected %0d", j, got_reports[j], ref_reports[j]);
          break;
        end
      end
    end
    if (got_prb_count != ref_prb_count) begin
      errors++;
      $display("ERROR count_prb_written %0d, expected %0d", got_prb_count, ref_prb_count);
    end
    if (got_cut_count != ref_cut_count) begin
      errors++;
      $display("ERROR count_sec_cut %0d, expected %0d", got_cut_count, ref_cut_count);
    end
    errors += late_writes + collisions + double_reads;
    $display("fill port: %0d forwards, %0d swaps, %0d deferred writes, %0d buffer changes at minimum spacing",
             forwards, swaps, defers, switches);
    if (forwards == 0 || swaps == 0 || defers == 0 || switches == 0) begin
      errors++;
      $display("ERROR a meeting case of the edge pipeline was not exercised");
    end
    $display("fill port: %0d PRBs written, %0d sections cut, peaks %0d %0d %0d, %0d cycles",
             ref_prb_count, ref_cut_count, ref_peak[0], ref_peak[1], ref_peak[2], end_cycle);
    $display("fill port: late writes %0d, bank collisions %0d, read port errors %0d",
             late_writes, collisions, double_reads);
    if (errors == 0) begin
      $display("tb_fill_port: PASS");
    end else begin
      $display("tb_fill_port: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
