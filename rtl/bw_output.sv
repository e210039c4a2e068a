// ============================================================================
// bw_output.sv
// Cyclic prefix, bit-reversed read-out and output scaling
// ============================================================================

module bw_output
  import bw_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Configuration
  input  logic [15:0]             gain,
  input  logic [4:0]              shift,

  // Buffer table and air symbol from bw_buffer_ctrl
  input  logic [BUFFERS-1:0][2:0]          buf_state,
  input  logic [BUFFERS-1:0][TAG_BITS-1:0] buf_tag,
  input  logic [BUFFERS-1:0][4:0]          buf_exponent,
  input  logic [TAG_BITS-1:0]     air_tag,
  input  logic [3:0]              air_symbol,
  input  logic                    air_loaded,
  input  logic                    air_advance,
  input  logic                    timer_replaced,
  input  logic                    restart,
  output logic                    out_start,
  output logic                    out_free,
  output logic [1:0]              out_buf,

  // Bank reads; the sample arrives three cycles after the request
  output logic [1:0]              bank_buf,
  output logic [BANKS-1:0][7:0]   bank_addr,
  output logic [BANKS-1:0]        bank_ce,
  output logic [1:0]              read_bank,
  output logic [1:0]              read_sample,
  input  logic [31:0]             read_data,

  // Core side of the sample FIFO
  output logic                    push,
  output logic [32:0]             push_data,
  input  logic                    fifo_room,
  input  logic                    skip,
  input  logic                    window_missed,
  output logic                    flush_req,
  input  logic                    flush_ack,
  output logic                    next_long,
  input  logic                    lane_in_reset,

  // Counter events
  output logic                    count_sym_abandoned,
  output logic                    count_underflow
);

  localparam logic [2:0] BUFFER_READY = 3'd3;

  localparam int SEQ_BITS    = 5;
  localparam int PIPE_STAGES = 9;
  localparam int PUSH_STAGE  = PIPE_STAGES - 1;
  localparam int SHIFT_MAX   = 41;
  localparam int FIRST_WAIT  = 127;

  typedef enum logic [2:0] {
    MODE_IDLE,
    MODE_HOLD,
    MODE_FLUSH_WAIT,
    MODE_FLUSH_REQ,
    MODE_FLUSH_END,
    MODE_SEEK,
    MODE_WRITE
  } mode_t;

  // Kept in its own code: recoded one-hot, the state register loses the
  // names that the rtl check pairs it by
  (* fsm_encoding = "none" *) mode_t mode;
  mode_t mode_next;

  // ==========================================================================
  // Symbol P
  // ==========================================================================

  logic [TAG_BITS-1:0] sym_tag;
  logic [3:0]          sym_id;
  logic                sym_long;
  logic [1:0]          settle;
  logic                set_next;
  logic                from_air;
  logic                set_pending;
  logic                pending_air;
  logic [TAG_BITS-1:0] sym_tag_plus;
  logic [3:0]          sym_id_plus;
  logic [TAG_BITS-1:0] air_tag_plus;
  logic [3:0]          air_id_plus;
  logic [TAG_BITS-1:0] next_tag;
  logic [3:0]          next_id;

  function automatic logic [TAG_BITS-1:0] tag_plus(input logic [TAG_BITS-1:0] tag);
    tag_plus = (tag == TAG_BITS'(TAG_MODULUS - 1)) ? '0 : tag + 1'b1;
  endfunction

  function automatic logic [3:0] id_plus(input logic [3:0] id);
    id_plus = (id == 4'd13) ? 4'd0 : id + 4'd1;
  endfunction

  // P+1 and A+1 are registered to keep the increment off the path from the
  // last push. The copy of A+1 lags by a cycle, which settle covers.
  always_ff @(posedge clk) begin
    sym_tag_plus <= tag_plus(sym_tag);
    sym_id_plus  <= id_plus(sym_id);
    air_tag_plus <= tag_plus(air_tag);
    air_id_plus  <= id_plus(air_symbol);
  end

  // P moves on to P+1 after a symbol, or to A+1 otherwise. The move is
  // applied a cycle after the decision, which comes late in the cycle.
  assign next_tag = pending_air ? air_tag_plus : sym_tag_plus;
  assign next_id  = pending_air ? air_id_plus : sym_id_plus;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_pending <= 1'b0;
      pending_air <= 1'b1;
    end else begin
      set_pending <= set_next;
      pending_air <= from_air;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_tag  <= '0;
      sym_id   <= 4'd0;
      sym_long <= 1'b0;
    end else if (set_pending) begin
      sym_tag  <= next_tag;
      sym_id   <= next_id;
      sym_long <= next_id == 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || set_next || air_advance || restart) begin
      settle <= 2'd3;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  // A first sample and a flush wait for FIRST_WAIT cycles after A advances.
  // The lane's window for A starts 8 smp_clk edges (73 cycles) after the
  // strobe, and it must have started before the next symbol's first sample
  // can reach the FIFO head, or before the flush can cut the window on air.
  logic [6:0] first_wait;
  logic       first_open;

  always_ff @(posedge clk) begin
    if (!rst_n || air_advance || restart) begin
      first_wait <= 7'(FIRST_WAIT);
      first_open <= 1'b0;
    end else if (first_wait != 7'd0) begin
      first_wait <= first_wait - 7'd1;
      first_open <= first_wait == 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_long <= 1'b0;
    end else begin
      next_long <= air_symbol == 4'd13;
    end
  end

  // ==========================================================================
  // Tag distances to A
  // ==========================================================================

  // The flags lag A by two cycles and a decision on P by three, so every
  // decision on them waits for settle after a change of either.
  logic signed [TAG_BITS:0] sym_distance;
  logic signed [TAG_BITS:0] buf_distance [BUFFERS];
  logic [BUFFERS-1:0]       buf_match_early;
  logic [BUFFERS-1:0]       buf_match;
  logic [BUFFERS-1:0]       buf_after;
  logic                     sym_after;
  logic                     sym_equal;

  function automatic logic is_after(input logic signed [TAG_BITS:0] distance);
    is_after = ((distance > 0) && (distance < (TAG_BITS+1)'(TAG_HALF)))
               || (distance < -(TAG_BITS+1)'(TAG_HALF));
  endfunction

  always_ff @(posedge clk) begin
    sym_distance <= $signed({1'b0, sym_tag}) - $signed({1'b0, air_tag});
    for (int b = 0; b < BUFFERS; b++) begin
      buf_distance[b]    <= $signed({1'b0, buf_tag[b]}) - $signed({1'b0, air_tag});
      buf_match_early[b] <= buf_tag[b] == sym_tag;
    end
  end

  always_ff @(posedge clk) begin
    sym_after <= is_after(sym_distance);
    sym_equal <= sym_distance == 0;
    buf_match <= buf_match_early;
    for (int b = 0; b < BUFFERS; b++) begin
      buf_after[b] <= is_after(buf_distance[b]);
    end
  end

  // ==========================================================================
  // Read-out counters
  // ==========================================================================

  logic [1:0]  cur_buf;
  logic        started;
  logic [12:0] issue_index;
  logic [11:0] issue_time;
  logic [12:0] write_index;
  logic [11:0] write_time;
  logic [12:0] sym_length;
  logic [11:0] cp_start;
  logic        start_write;
  logic [1:0]  start_buf;
  logic [PIPE_STAGES-1:0] pipe_valid;
  logic        issue_go;
  logic        leave;
  logic        rewind;
  logic        skip_take;
  logic        advance;
  logic        done;

  assign sym_length = sym_long ? 13'(SYMBOL_LONG) : 13'(SYMBOL_SHORT);
  assign cp_start   = sym_long ? 12'(FFT_POINTS - CP_LONG) : 12'(FFT_POINTS - CP_SHORT);

  // At most two samples in flight, still 225 MS/s, so that a full FIFO costs
  // one wasted bank read per sample rather than a pipeline's worth
  logic few_in_flight;

  assign few_in_flight = (pipe_valid & (pipe_valid - 1'b1)) == '0;

  assign issue_go = (mode == MODE_WRITE) && fifo_room && few_in_flight && (issue_index != sym_length)
                    && !leave && !skip_take;
  assign done     = advance && (write_index == sym_length - 13'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_buf     <= 2'd0;
      started     <= 1'b0;
      issue_index <= 13'd0;
      issue_time  <= 12'd0;
      write_index <= 13'd0;
      write_time  <= 12'd0;
    end else if (start_write) begin
      cur_buf     <= start_buf;
      started     <= 1'b0;
      issue_index <= 13'd0;
      issue_time  <= cp_start;
      write_index <= 13'd0;
      write_time  <= cp_start;
    end else begin
      if (push) begin
        started <= 1'b1;
      end
      if (skip_take) begin
        issue_index <= write_index + 13'd1;
        issue_time  <= write_time + 12'd1;
      end else if (rewind) begin
        issue_index <= write_index;
        issue_time  <= write_time;
      end else if (issue_go) begin
        issue_index <= issue_index + 13'd1;
        issue_time  <= issue_time + 12'd1;
      end
      if (advance) begin
        write_index <= write_index + 13'd1;
        write_time  <= write_time + 12'd1;
      end
    end
  end

  // ==========================================================================
  // Bank requests
  // ==========================================================================

  logic [11:0] bin;
  logic [9:0]  word;

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      bin[k] = issue_time[11 - k];
    end
  end

  assign word = bin[11:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
    end else begin
      for (int m = 0; m < BANKS; m++) begin
        bank_ce[m] <= issue_go && ({^word, word[1]} == 2'(m));
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_buf    <= cur_buf;
    read_bank   <= {^word, word[1]};
    read_sample <= bin[1:0];
    for (int m = 0; m < BANKS; m++) begin
      bank_addr[m] <= word[9:2];
    end
  end

  // ==========================================================================
  // Sample pipeline tags
  // ==========================================================================

  // Packed: as an unpacked array, synthesis merges its stages into one word
  // that the rtl check takes for recoded state
  logic [PIPE_STAGES-1:0][SEQ_BITS-1:0] pipe_seq;
  logic                                 kill;

  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[PIPE_STAGES-2:0], issue_go};
    end
  end

  always_ff @(posedge clk) begin
    pipe_seq[0] <= issue_index[SEQ_BITS-1:0];
    for (int s = 1; s < PIPE_STAGES; s++) begin
      pipe_seq[s] <= pipe_seq[s-1];
    end
  end

  // ==========================================================================
  // Scaling
  // ==========================================================================

  // Shift amount t + 9 of the rounding shift below, clamped where the result
  // no longer changes. SH is delayed to meet the product of the same sample,
  // whose G is taken at the first product stage, so that a GAIN write never
  // pairs the G of one value with the SH of another. E is fixed while its
  // buffer is read.
  logic [4:0]        shift_early;
  logic [4:0]        shift_late;
  logic [4:0]        exponent;
  logic signed [6:0] shift_raw;
  logic [5:0]        shift_amount;

  always_ff @(posedge clk) begin
    shift_early  <= shift;
    shift_late   <= shift_early;
    exponent     <= buf_exponent[cur_buf];
    shift_amount <= (shift_raw < 0) ? 6'd0 : (shift_raw > 7'(SHIFT_MAX)) ? 6'(SHIFT_MAX) : 6'(shift_raw);
  end

  assign shift_raw = 7'sd24 + $signed({2'b0, shift_late}) - $signed({2'b0, exponent});

  logic signed [15:0] sample_in  [2];
  logic signed [16:0] prod_hh    [2];
  logic signed [16:0] prod_hl    [2];
  logic        [15:0] prod_lh    [2];
  logic        [15:0] prod_ll    [2];
  logic signed [17:0] mid        [2];
  logic signed [32:0] outer      [2];
  logic signed [31:0] product    [2];
  logic signed [41:0] shifted    [2];
  logic        [16:0] low_part   [2];
  logic               high_ones  [2];
  logic               high_zeros [2];
  logic               negative   [2];
  logic signed [15:0] half       [2];
  logic signed [15:0] result     [2];

  assign sample_in[0] = read_data[31:16];
  assign sample_in[1] = read_data[15:0];

  // y x G as four 8x8 products, summed over two stages
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      prod_hh[c] <= $signed(sample_in[c][15:8]) * $signed({1'b0, gain[15:8]});
      prod_hl[c] <= $signed(sample_in[c][15:8]) * $signed({1'b0, gain[7:0]});
      prod_lh[c] <= sample_in[c][7:0] * gain[15:8];
      prod_ll[c] <= sample_in[c][7:0] * gain[7:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      mid[c]   <= 18'(prod_hl[c]) + $signed({2'b0, prod_lh[c]});
      outer[c] <= {prod_hh[c], prod_ll[c]};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      product[c] <= 32'(outer[c] + (34'(mid[c]) <<< 8));
    end
  end

  // w = (v x 2^10) >>> (t + 9) keeps one fraction bit for the rounding, and
  // also gives the left shift for t of 0 or less
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      shifted[c] = $signed({product[c], 10'd0}) >>> shift_amount;
    end
  end

  // The shifted value w fits 17 bits when bits 41 to 16 are all equal
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      low_part[c]   <= shifted[c][16:0];
      high_ones[c]  <= &shifted[c][41:16];
      high_zeros[c] <= ~|shifted[c][41:16];
      negative[c]   <= shifted[c][41];
    end
  end

  // Round as (w >>> 1) + w[0], then saturate
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      half[c] = low_part[c][16:1];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!high_ones[c] && !high_zeros[c]) begin
        result[c] <= negative[c] ? -16'sd32768 : 16'sd32767;
      end else if ((half[c] == 16'sd32767) && low_part[c][0]) begin
        result[c] <= 16'sd32767;
      end else begin
        result[c] <= half[c] + $signed({15'd0, low_part[c][0]});
      end
    end
  end

  assign push_data = {!started, result[0], result[1]};

  // ==========================================================================
  // Push and skip
  // ==========================================================================

  logic stop;
  logic sample_here;
  logic first_allowed;
  logic sym_passed;
  logic missed_pending;
  logic missed_now;
  logic abandon;
  logic late_now;

  assign stop          = !air_loaded || lane_in_reset || restart || timer_replaced;
  assign sample_here   = (mode == MODE_WRITE) && pipe_valid[PUSH_STAGE]
                         && (pipe_seq[PUSH_STAGE] == write_index[SEQ_BITS-1:0]);
  assign first_allowed = started || ((settle == 2'd0) && first_open && buf_after[cur_buf]);
  assign sym_passed    = (settle == 2'd0) && !sym_after && !sym_equal;
  assign missed_now    = missed_pending && (settle == 2'd0) && sym_equal;
  assign abandon       = (mode == MODE_WRITE) && started && (sym_passed || missed_now);
  assign late_now      = (mode == MODE_WRITE) && !started && (settle == 2'd0) && !buf_after[cur_buf];
  assign leave         = stop || abandon || late_now;
  assign skip_take     = (mode == MODE_WRITE) && started && skip && !stop && !abandon;

  assign push    = sample_here && fifo_room && first_allowed && !skip_take && !stop && !abandon;
  assign advance = push || skip_take;
  assign rewind  = sample_here && !advance;

  assign out_start = push && !started;

  // Underflow count
  // From a restart, a replaced strobe or an abandon until the flush has
  // ended, the lane still reports the skips of the window that was cut, so
  // they are not counted.
  logic flushing;

  assign flushing        = (mode == MODE_FLUSH_WAIT) || (mode == MODE_FLUSH_REQ) || (mode == MODE_FLUSH_END);
  assign count_underflow = skip && !flushing && !stop && !abandon;

  // A window that started without its first sample is taken as one for A,
  // because it reaches here about 71 cycles after A advances, inside the
  // FIRST_WAIT hold. Only P = A with its first sample written is abandoned,
  // so a late symbol that was never started is counted once, by the sweep.
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      missed_pending <= 1'b0;
    end else if (window_missed) begin
      missed_pending <= 1'b1;
    end else if (settle == 2'd0) begin
      missed_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Mode
  // ==========================================================================

  logic [BUFFERS-1:0] ready_match;
  logic               own_free;
  logic               own_count;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      ready_match[b] = (buf_state[b] == BUFFER_READY) && buf_match[b];
    end
  end

  always_comb begin
    start_buf = 2'd0;
    for (int b = BUFFERS - 1; b >= 0; b--) begin
      if (ready_match[b]) begin
        start_buf = 2'(b);
      end
    end
  end

  always_comb begin
    mode_next   = mode;
    set_next    = 1'b0;
    from_air    = 1'b1;
    start_write = 1'b0;
    own_free    = 1'b0;
    own_count   = 1'b0;
    if (!air_loaded) begin
      mode_next = MODE_IDLE;
    end else if (lane_in_reset) begin
      mode_next = MODE_HOLD;
      own_free  = (mode == MODE_WRITE) && started;
      own_count = own_free;
    end else begin
      case (mode)
        MODE_IDLE: begin
          mode_next = MODE_FLUSH_WAIT;
        end
        MODE_HOLD: begin
          mode_next = MODE_FLUSH_WAIT;
        end
        MODE_FLUSH_WAIT: begin
          if (!flush_ack && first_open) begin
            mode_next = MODE_FLUSH_REQ;
          end
        end
        MODE_FLUSH_REQ: begin
          if (flush_ack) begin
            mode_next = MODE_FLUSH_END;
          end
        end
        MODE_FLUSH_END: begin
          if (!flush_ack) begin
            mode_next = MODE_SEEK;
            set_next  = 1'b1;
          end
        end
        MODE_SEEK: begin
          if (restart || timer_replaced) begin
            mode_next = MODE_FLUSH_WAIT;
          end else if (settle == 2'd0) begin
            if (!sym_after) begin
              set_next = 1'b1;
            end else if ((ready_match != '0) && first_open) begin
              mode_next   = MODE_WRITE;
              start_write = 1'b1;
            end
          end
        end
        MODE_WRITE: begin
          if (restart) begin
            mode_next = MODE_FLUSH_WAIT;
            own_count = started;
          end else if (timer_replaced || abandon) begin
            mode_next = MODE_FLUSH_WAIT;
            own_free  = started;
            own_count = started;
          end else if (done) begin
            mode_next = MODE_SEEK;
            set_next  = 1'b1;
            from_air  = 1'b0;
            own_free  = 1'b1;
          end else if (late_now) begin
            mode_next = MODE_SEEK;
            set_next  = 1'b1;
          end
        end
        default: begin
          mode_next = MODE_IDLE;
        end
      endcase
    end
  end

  assign kill = (mode == MODE_WRITE) && (mode_next != MODE_WRITE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode      <= MODE_IDLE;
      flush_req <= 1'b0;
    end else begin
      mode      <= mode_next;
      flush_req <= mode_next == MODE_FLUSH_REQ;
    end
  end

  // ==========================================================================
  // Buffer release
  // ==========================================================================

  // A READY buffer that A has reached is late. One buffer is freed per cycle,
  // and the sweep pauses after each release and at a restart until the
  // buffer table has taken the change.
  logic [BUFFERS-1:0] late;
  logic [1:0]         late_buf;
  logic               sweep;
  logic [1:0]         sweep_block;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      late[b] = (buf_state[b] == BUFFER_READY) && !buf_after[b];
    end
  end

  always_comb begin
    late_buf = 2'd0;
    for (int b = BUFFERS - 1; b >= 0; b--) begin
      if (late[b]) begin
        late_buf = 2'(b);
      end
    end
  end

  assign sweep = (late != '0) && (settle == 2'd0) && (sweep_block == 2'd0)
                 && !own_free && !out_start && !restart && air_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_block <= 2'd3;
    end else if (sweep || restart) begin
      sweep_block <= 2'd3;
    end else if (sweep_block != 2'd0) begin
      sweep_block <= sweep_block - 2'd1;
    end
  end

  assign out_free            = own_free || sweep;
  assign out_buf             = sweep ? late_buf : cur_buf;
  assign count_sym_abandoned = own_count || sweep;

endmodule
