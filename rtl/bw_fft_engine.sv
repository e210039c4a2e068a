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

  // Pair n is planned at step SLOTS*n and written back SLOTS+11 steps later.
  // The pass ends on its last write, one step after its peak is complete.
  localparam int SLOTS       = 4 / BUTTERFLIES;
  localparam int SLOT_BITS   = (SLOTS == 4) ? 2 : 1;
  localparam int BODY_STEPS  = SLOTS * WORDS / 2;
  localparam int PASS_STEPS  = BODY_STEPS + 12;
  localparam int WRITE_PLAN  = SLOTS + 7;
  localparam int LAST_PASS   = FFT_PASSES - 1;
  localparam int DIAGONAL    = TWIDDLE_DIAGONAL;

  // Twiddle folding
  typedef struct packed {
    logic [8:0] entry;
    logic       swap;
    logic       negate;
    logic       diagonal;
  } fold_t;

  typedef struct packed {
    logic       swap;
    logic       negate;
    logic       diagonal;
    logic [31:0] data;
  } table_word_t;

  function automatic fold_t fold(input logic [10:0] k);
    fold_t       result;
    logic        zero;
    logic [8:0]  low;
    low             = k[8:0];
    zero            = (low == 9'd0);
    result.entry    = k[9] ? 9'(-low) : low;
    result.swap     = (k[10:9] == 2'd1) | (k[10:9] == 2'd2);
    result.negate   = (k[10:9] == 2'd3) | ((k[10:9] == 2'd2) & !zero);
    result.diagonal = k[9] & zero;
    return result;
  endfunction

  function automatic logic [23:0] booth(input logic [15:0] y, input logic negate);
    logic [7:0] one;
    logic [7:0] two;
    logic [7:0] neg;
    logic       low;
    for (int j = 0; j < 8; j++) begin
      low    = (j == 0) ? 1'b0 : y[2 * j - 1];
      one[j] = y[2 * j] ^ low;
      two[j] = (y[2 * j + 1] & !y[2 * j] & !low) | (!y[2 * j + 1] & y[2 * j] & low);
      neg[j] = y[2 * j + 1] ^ negate;
    end
    return {neg, two, one};
  endfunction

  function automatic logic [47:0] encode(input table_word_t word);
    logic [15:0] cosine;
    logic [15:0] sine;
    if (word.diagonal) begin
      cosine = 16'(DIAGONAL);
      sine   = 16'(DIAGONAL);
    end else if (word.swap) begin
      cosine = word.data[15:0];
      sine   = word.data[31:16];
    end else begin
      cosine = word.data[31:16];
      sine   = word.data[15:0];
    end
    return {booth(cosine, word.negate), booth(sine, 1'b0)};
  endfunction

  function automatic logic [1:0] peak_shift(input logic [15:0] peak);
    logic [1:0] result;
    if (peak > 16'(PEAK_SHIFT1)) begin
      result = 2'd2;
    end else if (peak > 16'(PEAK_SHIFT0)) begin
      result = 2'd1;
    end else begin
      result = 2'd0;
    end
    return result;
  endfunction

  // Pair index to lower word
  function automatic logic [9:0] lower_word(input logic [3:0] pass_index, input logic [8:0] n);
    logic [9:0] word;
    logic [9:0] wide;
    wide = {1'b0, n};
    word = {n, 1'b0};
    for (int p = 0; p < 10; p++) begin
      if (pass_index == 4'(p)) begin
        word = (wide >> p) | ((wide & 10'((1 << p) - 1)) << (10 - p));
      end
    end
    return word;
  endfunction

  function automatic logic [9:0] upper_word(input logic [3:0] pass_index, input logic [9:0] lower);
    logic [9:0] word;
    word = lower | 10'd1;
    for (int p = 0; p < 9; p++) begin
      if (pass_index == 4'(p)) begin
        word = lower | 10'(1 << (9 - p));
      end
    end
    return word;
  endfunction

  function automatic logic [1:0] bank_of(input logic [9:0] word);
    return {^word, word[1]};
  endfunction

  function automatic logic above(input logic [15:0] x, input logic [15:0] limit);
    logic signed [15:0] value;
    logic signed [15:0] bound;
    value = x;
    bound = limit;
    return (value > bound) || (value < -bound);
  endfunction

  // ==========================================================================
  // Pass sequencing
  // ==========================================================================

  logic        busy;
  logic [3:0]  pass;
  logic [11:0] step;
  logic [1:0]  shift;
  logic        first_pass;
  logic        pass_ten;
  logic        pass_eleven;
  logic        large_seen;
  logic        huge_seen;
  logic [1:0]  next_shift;
  logic        pass_end;
  logic        launch;

  assign launch     = start && !busy;
  assign pass_end   = busy && (step == 12'(PASS_STEPS - 1));
  assign next_shift = huge_seen ? 2'd2 : (large_seen ? 2'd1 : 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      pass        <= '0;
      step        <= '0;
      shift       <= '0;
      first_pass  <= 1'b0;
      pass_ten    <= 1'b0;
      pass_eleven <= 1'b0;
      exponent    <= '0;
      done        <= 1'b0;
    end else begin
      done <= 1'b0;
      if (launch) begin
        busy        <= 1'b1;
        pass        <= '0;
        step        <= '0;
        shift       <= peak_shift(peak_in);
        first_pass  <= 1'b1;
        pass_ten    <= 1'b0;
        pass_eleven <= 1'b0;
        exponent    <= 5'(peak_shift(peak_in));
      end else if (pass_end) begin
        step        <= '0;
        first_pass  <= 1'b0;
        pass_ten    <= (pass == 4'd9);
        pass_eleven <= (pass == 4'd10);
        if (pass == 4'(LAST_PASS)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end else begin
          pass     <= pass + 4'd1;
          shift    <= next_shift;
          exponent <= exponent + 5'(next_shift);
        end
      end else if (busy) begin
        step <= step + 12'd1;
      end
    end
  end

  // Datapath clock
  logic datapath_clk;

  bw_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // ==========================================================================
  // Bank requests
  // ==========================================================================

  // Read history
  logic [SLOTS+8:0] read_history;
  logic [SLOTS+4:0] first_history;

  // Next access
  logic        plan_read;
  logic        plan_write;
  logic        plan_first;
  logic [8:0]  read_pair;
  logic [8:0]  write_pair;
  logic [8:0]  pair;
  logic [9:0]  plan_word_a;

  assign read_pair  = 9'(step >> SLOT_BITS);
  assign plan_read  = busy && (step[SLOT_BITS-1:0] == '0) && (step < 12'(BODY_STEPS));
  assign plan_write = read_history[WRITE_PLAN];
  assign pair       = plan_write ? write_pair : read_pair;
  assign plan_word_a = lower_word(pass, pair);

  always_comb begin
    plan_first = 1'b1;
    for (int p = 1; p < 10; p++) begin
      if (pass == 4'(p)) begin
        plan_first = ((read_pair & 9'((1 << p) - 1)) == 9'd0);
      end
    end
    if (pass >= 4'd10) begin
      plan_first = (read_pair == 9'd0);
    end
  end

  logic        access_read;
  logic        access_write;
  logic        access_first;
  logic [9:0]  word_a;
  logic [9:0]  word_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_read  <= 1'b0;
      access_write <= 1'b0;
      write_pair   <= '0;
    end else begin
      access_read  <= plan_read;
      access_write <= plan_write;
      if (launch || pass_end) begin
        write_pair <= '0;
      end else if (plan_write) begin
        write_pair <= write_pair + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    access_first <= plan_first;
    word_a       <= plan_word_a;
    word_b       <= upper_word(pass, plan_word_a);
  end

  // Bank decode
  logic [1:0]       bank_a;
  logic [1:0]       bank_b;
  logic [BANKS-1:0] write_select_a;

  assign bank_a = bank_of(word_a);
  assign bank_b = bank_of(word_b);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce       <= '0;
      bank_we       <= '0;
      read_history  <= '0;
      first_history <= '0;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        bank_ce[k] <= (access_read || access_write) && (bank_a == 2'(k) || bank_b == 2'(k));
        bank_we[k] <= access_write;
      end
      read_history  <= {read_history[SLOTS+7:0], access_read};
      first_history <= {first_history[SLOTS+3:0], access_read && access_first};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < BANKS; k++) begin
      bank_addr[k]      <= (bank_a == 2'(k)) ? word_a[9:2] : word_b[9:2];
      write_select_a[k] <= (bank_a == 2'(k));
    end
    read_bank_a <= bank_a;
    read_bank_b <= bank_b;
  end

  // ==========================================================================
  // Unwritten PRBs and guard bins
  // ==========================================================================

  // Pass 0 reads words n and n+512, and each half word lies in one PRB. The
  // counters step one PRB every three pairs on zero-padded slices of the
  // map, so the upper words start 35 PRBs below PRB 0 without a divider.
  logic [271:0] lower_prbs;
  logic [271:0] upper_prbs;
  logic [7:0]   lower_index;
  logic [7:0]   upper_index;
  logic [1:0]   lower_phase;
  logic [1:0]   upper_phase;
  logic [16:0]  lower_window;
  logic [16:0]  upper_window;
  logic [15:0]  lower_next;
  logic [15:0]  upper_next;
  logic [3:0]   lookup;
  logic [3:0]   keep;
  logic         mask_step;

  assign lower_prbs = 272'(written_map[272:136]);
  assign upper_prbs = 272'({written_map[136:0], 35'd0});
  assign mask_step  = read_history[1];

  always_ff @(posedge clk) begin
    if (launch) begin
      lower_index <= '0;
      lower_phase <= 2'd1;
      upper_index <= '0;
      upper_phase <= 2'd2;
    end else if (mask_step && first_pass) begin
      lower_phase <= (lower_phase == 2'd2) ? 2'd0 : lower_phase + 2'd1;
      lower_index <= lower_index + 8'(lower_phase == 2'd2);
      upper_phase <= (upper_phase == 2'd2) ? 2'd0 : upper_phase + 2'd1;
      upper_index <= upper_index + 8'(upper_phase == 2'd2);
    end
  end

  // The lookup is split over two cycles, which the counters allow because
  // they move two cycles before each mask is taken.
  always_ff @(posedge datapath_clk) begin
    lower_window <= lower_prbs[{1'b0, lower_index[7:4], 4'd0} +: 17];
    upper_window <= upper_prbs[{1'b0, upper_index[7:4], 4'd0} +: 17];
  end

  assign lower_next = lower_window[16:1];
  assign upper_next = upper_window[16:1];

  always_comb begin
    lookup[0] = lower_window[5'(lower_index[3:0])];
    lookup[1] = (lower_phase == 2'd2) ? lower_next[lower_index[3:0]] : lookup[0];
    lookup[2] = upper_window[5'(upper_index[3:0])];
    lookup[3] = (upper_phase == 2'd2) ? upper_next[upper_index[3:0]] : lookup[2];
  end

  always_ff @(posedge datapath_clk) begin
    if (mask_step) begin
      keep <= first_pass ? lookup : 4'hf;
    end
  end

  // ==========================================================================
  // Read capture and butterfly inputs
  // ==========================================================================

  // Operand sorting
  logic [31:0] sample_a [4];
  logic [31:0] sample_b [4];
  logic [31:0] operand_a [4];
  logic [31:0] operand_b [4];
  logic [31:0] slot_a [SLOTS][BUTTERFLIES];
  logic [31:0] slot_b [SLOTS][BUTTERFLIES];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      sample_a[m] = read_data_a[32 * m +: 32] & {32{keep[m >> 1]}};
      sample_b[m] = read_data_b[32 * m +: 32] & {32{keep[2 + (m >> 1)]}};
    end
    if (pass_ten) begin
      operand_a = '{sample_a[0], sample_a[1], sample_b[0], sample_b[1]};
      operand_b = '{sample_a[2], sample_a[3], sample_b[2], sample_b[3]};
    end else if (pass_eleven) begin
      operand_a = '{sample_a[0], sample_a[2], sample_b[0], sample_b[2]};
      operand_b = '{sample_a[1], sample_a[3], sample_b[1], sample_b[3]};
    end else begin
      operand_a = sample_a;
      operand_b = sample_b;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (read_history[3]) begin
      for (int i = 0; i < SLOTS; i++) begin
        for (int u = 0; u < BUTTERFLIES; u++) begin
          slot_a[i][u] <= operand_a[i * BUTTERFLIES + u];
          slot_b[i][u] <= operand_b[i * BUTTERFLIES + u];
        end
      end
    end else begin
      for (int i = 0; i < SLOTS - 1; i++) begin
        slot_a[i] <= slot_a[i + 1];
        slot_b[i] <= slot_b[i + 1];
      end
    end
  end

  // ==========================================================================
  // Twiddle fetch and register access
  // ==========================================================================

  // fetch_step trails step by one cycle, as the data does. Pass 0 reads both
  // macros on two steps per pair, and later passes read twd0 on the first
  // four steps of each offset.
  logic [11:0] fetch_step;
  logic        fetch_even;
  logic        fetch_odd;
  logic [10:0] exponent_even;
  logic [10:0] exponent_odd;
  logic [1:0]  entry_even;
  logic [1:0]  entry_odd;
  fold_t       fold_even;
  fold_t       fold_odd;
  logic [11:0] offset_mask;
  logic [10:0] later_exponent;
  logic [10:0] offset_base;

  always_ff @(posedge clk) begin
    fetch_step <= step;
  end

  // Exponents of later passes
  assign offset_base = (SLOTS == 4) ? {fetch_step[10:2], 2'b00} : {fetch_step[9:2], 3'b000};

  always_comb begin
    offset_mask    = 12'hffc;
    later_exponent = '0;
    for (int p = 1; p < FFT_PASSES; p++) begin
      if (pass == 4'(p)) begin
        offset_mask    = 12'(((SLOTS << p) - 1) & ~3);
        later_exponent = offset_base | 11'(32'(fetch_step[1:0]) << p);
      end
    end
  end

  always_comb begin
    if (first_pass && SLOTS == 4) begin
      fetch_even    = busy && fetch_step[1] && (fetch_step < 12'(BODY_STEPS));
      fetch_odd     = fetch_even;
      exponent_even = {fetch_step[10:2], fetch_step[0], 1'b0};
      exponent_odd  = {fetch_step[10:2], fetch_step[0], 1'b1};
      entry_even     = {fetch_step[0], 1'b0};
      entry_odd      = {fetch_step[0], 1'b1};
    end else if (first_pass) begin
      fetch_even    = busy && (fetch_step >= 12'd2) && (fetch_step <= 12'(BODY_STEPS + 1));
      fetch_odd     = fetch_even;
      exponent_even = 11'({fetch_step, 1'b0} - 13'd4);
      exponent_odd  = 11'({fetch_step, 1'b0} - 13'd3);
      entry_even     = {fetch_step[0], 1'b0};
      entry_odd      = {fetch_step[0], 1'b1};
    end else begin
      fetch_even    = busy && (fetch_step < 12'(BODY_STEPS)) &&
                      ((fetch_step & offset_mask) == 12'd0);
      fetch_odd     = 1'b0;
      exponent_even = later_exponent;
      exponent_odd  = later_exponent;
      entry_even     = fetch_step[1:0];
      entry_odd      = fetch_step[1:0];
    end
    fold_even = fold(exponent_even);
    fold_odd  = fold(exponent_odd);
  end

  // Register access
  logic        pending;
  logic        pending_write;
  logic [8:0]  pending_index;
  logic        access_even;
  logic        access_odd;
  logic [1:0]  access_history;
  logic        access_macro;
  logic [1:0]  fetch_even_history;
  logic [1:0]  fetch_odd_history;
  // Packed: synthesis merges both stages of an unpacked history into one
  // word named after the first, which the rtl check takes for recoded state
  logic [1:0][1:0] entry_even_history;
  logic [1:0][1:0] entry_odd_history;
  fold_t [1:0]     fold_even_history;
  fold_t [1:0]     fold_odd_history;

  assign access_even = pending && !pending_index[0] && !fetch_even;
  assign access_odd  = pending && pending_index[0] && !fetch_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending            <= 1'b0;
      twd0_ce            <= 1'b0;
      twd0_we            <= 1'b0;
      twd1_ce            <= 1'b0;
      twd1_we            <= 1'b0;
      access_history     <= '0;
      fetch_even_history <= '0;
      fetch_odd_history  <= '0;
      twd_ack            <= 1'b0;
    end else begin
      if (twd_req) begin
        pending <= 1'b1;
      end else if (access_even || access_odd) begin
        pending <= 1'b0;
      end
      twd0_ce            <= fetch_even || access_even;
      twd0_we            <= access_even && pending_write;
      twd1_ce            <= fetch_odd || access_odd;
      twd1_we            <= access_odd && pending_write;
      access_history     <= {access_history[0], access_even || access_odd};
      fetch_even_history <= {fetch_even_history[0], fetch_even};
      fetch_odd_history  <= {fetch_odd_history[0], fetch_odd};
      twd_ack            <= access_history[1];
    end
  end

  always_ff @(posedge clk) begin
    if (twd_req) begin
      pending_write <= twd_write;
      pending_index <= twd_index;
      twd0_wd       <= twd_wdata;
    end
    twd0_addr            <= fetch_even ? fold_even.entry[8:1] : pending_index[8:1];
    twd1_addr            <= fetch_odd ? fold_odd.entry[8:1] : pending_index[8:1];
    access_macro         <= pending_index[0];
    entry_even_history[0] <= entry_even;
    entry_even_history[1] <= entry_even_history[0];
    entry_odd_history[0]  <= entry_odd;
    entry_odd_history[1]  <= entry_odd_history[0];
    fold_even_history[0] <= fold_even;
    fold_even_history[1] <= fold_even_history[0];
    fold_odd_history[0]  <= fold_odd;
    fold_odd_history[1]  <= fold_odd_history[0];
    if (access_history[1]) begin
      twd_rdata <= access_macro ? twd1_rd : twd0_rd;
    end
  end

  assign twd1_wd = twd0_wd;

  // Fetched entries wait in next_table until their offset reaches the
  // multipliers, where they bypass held_table for the first pair.
  table_word_t next_table [4];
  logic [47:0] encoded [4];
  logic [47:0] held_table [4];
  logic [47:0] unit_twiddle [BUTTERFLIES];

  always_ff @(posedge datapath_clk) begin
    for (int m = 0; m < 4; m++) begin
      if (fetch_even_history[1] && entry_even_history[1] == 2'(m)) begin
        next_table[m] <= {fold_even_history[1].swap, fold_even_history[1].negate,
                          fold_even_history[1].diagonal, twd0_rd};
      end else if (fetch_odd_history[1] && entry_odd_history[1] == 2'(m)) begin
        next_table[m] <= {fold_odd_history[1].swap, fold_odd_history[1].negate,
                          fold_odd_history[1].diagonal, twd1_rd};
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      encoded[m] = encode(next_table[m]);
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int u = 0; u < BUTTERFLIES; u++) begin
        if (read_history[5 + i]) begin
          if (first_history[5 + i]) begin
            unit_twiddle[u]                 <= encoded[i * BUTTERFLIES + u];
            held_table[i * BUTTERFLIES + u] <= encoded[i * BUTTERFLIES + u];
          end else begin
            unit_twiddle[u] <= held_table[i * BUTTERFLIES + u];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Butterflies
  // ==========================================================================

  logic [31:0] unit_sum [BUTTERFLIES];
  logic [31:0] unit_product [BUTTERFLIES];

  for (genvar u = 0; u < BUTTERFLIES; u++) begin : g_unit
    bw_fft_butterfly u_butterfly (
      .clk         (datapath_clk),
      .shift       (shift),
      .a           (slot_a[0][u]),
      .b           (slot_b[0][u]),
      .twiddle_cos (unit_twiddle[u][47:24]),
      .twiddle_sin (unit_twiddle[u][23:0]),
      .sum         (unit_sum[u]),
      .product     (unit_product[u])
    );
  end

  // ==========================================================================
  // Write-back and peak
  // ==========================================================================

  // Result sorting
  logic [31:0]      result_a [4];
  logic [31:0]      result_b [4];
  logic [SLOTS-1:0] result_slot;

  assign result_slot = read_history[9 +: SLOTS];

  // In passes 10 and 11 butterflies 0 and 1 fill word a, and 2 and 3 word b
  always_ff @(posedge datapath_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int u = 0; u < BUTTERFLIES; u++) begin
        if (result_slot[i]) begin
          if (pass_ten && i * BUTTERFLIES + u < 2) begin
            result_a[(i * BUTTERFLIES + u) % 2]     <= unit_sum[u];
            result_a[(i * BUTTERFLIES + u) % 2 + 2] <= unit_product[u];
          end else if (pass_ten) begin
            result_b[(i * BUTTERFLIES + u) % 2]     <= unit_sum[u];
            result_b[(i * BUTTERFLIES + u) % 2 + 2] <= unit_product[u];
          end else if (pass_eleven && i * BUTTERFLIES + u < 2) begin
            result_a[2 * ((i * BUTTERFLIES + u) % 2)]     <= unit_sum[u];
            result_a[2 * ((i * BUTTERFLIES + u) % 2) + 1] <= unit_product[u];
          end else if (pass_eleven) begin
            result_b[2 * ((i * BUTTERFLIES + u) % 2)]     <= unit_sum[u];
            result_b[2 * ((i * BUTTERFLIES + u) % 2) + 1] <= unit_product[u];
          end else begin
            result_a[i * BUTTERFLIES + u] <= unit_sum[u];
            result_b[i * BUTTERFLIES + u] <= unit_product[u];
          end
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      for (int m = 0; m < 4; m++) begin
        bank_wd[k][32 * m +: 32] = write_select_a[k] ? result_a[m] : result_b[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      large_seen <= 1'b0;
      huge_seen  <= 1'b0;
    end else if (pass_end || launch) begin
      large_seen <= 1'b0;
      huge_seen  <= 1'b0;
    end else if (result_slot != '0) begin
      for (int u = 0; u < BUTTERFLIES; u++) begin
        for (int part = 0; part < 2; part++) begin
          if (above(unit_sum[u][16 * part +: 16], 16'(PEAK_SHIFT0)) ||
              above(unit_product[u][16 * part +: 16], 16'(PEAK_SHIFT0))) begin
            large_seen <= 1'b1;
          end
          if (above(unit_sum[u][16 * part +: 16], 16'(PEAK_SHIFT1)) ||
              above(unit_product[u][16 * part +: 16], 16'(PEAK_SHIFT1))) begin
            huge_seen <= 1'b1;
          end
        end
      end
    end
  end

endmodule
