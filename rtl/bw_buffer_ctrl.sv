// ============================================================================
// bw_buffer_ctrl.sv
// Buffer rotation, air symbol, symbol timer and admission
// ============================================================================

module bw_buffer_ctrl
  import bw_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Section headers, registered at the channel input
  input  logic                    sop_valid,
  input  logic [TAG_BITS-1:0]     sop_tag,

  // Admission, two cycles after fill_sop at the channel pin
  output logic                    adm_valid,
  output logic                    adm_accept,
  output logic [1:0]              adm_buf,

  // Buffer entering FILL, and cut of a buffer in FILL
  output logic                    clear_valid,
  output logic [1:0]              clear_buf,
  output logic                    cut_valid,
  output logic [1:0]              cut_buf,

  // PRBs written by the fill port
  input  logic                    prb_valid,
  input  logic [1:0]              prb_buf,
  input  logic [8:0]              prb_index,

  // Transform
  output logic                    xform_start,
  output logic [1:0]              xform_buf,
  output logic [PRBS-1:0]         xform_map,
  input  logic                    xform_done,
  input  logic [4:0]              xform_exponent,

  // Buffer table, read by bw_output
  output logic [BUFFERS-1:0][2:0]          buf_state,
  output logic [BUFFERS-1:0][TAG_BITS-1:0] buf_tag,
  output logic [BUFFERS-1:0][4:0]          buf_exponent,
  input  logic                    out_start,
  input  logic                    out_free,
  input  logic [1:0]              out_buf,

  // Air symbol and its events
  output logic [TAG_BITS-1:0]     air_tag,
  output logic [3:0]              air_symbol,
  output logic                    air_loaded,
  output logic                    air_advance,
  output logic                    timer_replaced,
  output logic                    restart,

  // Lane
  input  logic                    strobe,
  input  logic                    lane_in_reset,

  // Register access
  input  logic                    air_load,
  input  logic [23:0]             air_fields_in,
  output logic [23:0]             air_fields,
  output logic                    timer_aligned,

  // Counter events
  output logic                    count_sec_admit,
  output logic                    count_sec_drop,
  output logic                    count_strobe_missing,
  output logic                    count_strobe_misplaced,
  output logic                    count_fill_abandoned,
  output logic [1:0]              count_load_abandoned
);

  localparam logic [2:0] STATE_FREE      = 3'd0;
  localparam logic [2:0] STATE_FILL      = 3'd1;
  localparam logic [2:0] STATE_TRANSFORM = 3'd2;
  localparam logic [2:0] STATE_READY     = 3'd3;
  localparam logic [2:0] STATE_OUTPUT    = 3'd4;

  localparam logic [15:0] CUT_LONG      = 16'(PERIOD_LONG - CUT_LEAD);
  localparam logic [15:0] CUT_SHORT     = 16'(PERIOD_SHORT - CUT_LEAD);
  localparam logic [15:0] OPEN_LONG     = 16'(PERIOD_LONG - STROBE_WINDOW - 1);
  localparam logic [15:0] OPEN_SHORT    = 16'(PERIOD_SHORT - STROBE_WINDOW - 1);
  localparam logic [15:0] REPLACE_LONG  = 16'(PERIOD_LONG + STROBE_WINDOW);
  localparam logic [15:0] REPLACE_SHORT = 16'(PERIOD_SHORT + STROBE_WINDOW);

  localparam logic [TAG_BITS-1:0] TAG_LAST = TAG_BITS'(TAG_MODULUS - 1);

  function automatic logic [TAG_BITS-1:0] tag_increment(input logic [TAG_BITS-1:0] tag);
    return (tag == TAG_LAST) ? '0 : tag + 1'b1;
  endfunction

  function automatic logic [23:0] fields_increment(input logic [23:0] fields);
    logic [7:0] frame;
    logic [3:0] subframe;
    logic [5:0] slot;
    logic [5:0] symbol;
    frame    = fields[23:16];
    subframe = fields[15:12];
    slot     = fields[11:6];
    symbol   = fields[5:0];
    if (symbol >= 6'd13) begin
      symbol = '0;
      if (slot >= 6'd1) begin
        slot = '0;
        if (subframe >= 4'd9) begin
          subframe = '0;
          frame    = frame + 1'b1;
        end else begin
          subframe = subframe + 1'b1;
        end
      end else begin
        slot = slot + 1'b1;
      end
    end else begin
      symbol = symbol + 1'b1;
    end
    return {frame, subframe, slot, symbol};
  endfunction

  // ==========================================================================
  // Load of A
  // ==========================================================================

  // The linear tag of the written fields takes two cycles, and the restart
  // is applied in the third. The channel acknowledges the write later still.
  logic [2:0]          load_stage;
  logic [23:0]         load_fields;
  logic [TAG_BITS-1:0] load_frame_part;
  logic [10:0]         load_slot_part;
  logic [TAG_BITS-1:0] load_tag;
  logic [TAG_BITS-1:0] load_next1;
  logic                load_apply;

  assign load_apply = load_stage[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_stage <= '0;
    end else begin
      load_stage <= {load_stage[1:0], air_load};
    end
  end

  always_ff @(posedge clk) begin
    if (air_load) begin
      load_fields     <= air_fields_in;
      load_frame_part <= (TAG_BITS'(air_fields_in[23:16]) << 8)
                       + (TAG_BITS'(air_fields_in[23:16]) << 4)
                       + (TAG_BITS'(air_fields_in[23:16]) << 3);
      load_slot_part  <= (11'(air_fields_in[15:12]) << 4)
                       + (11'(air_fields_in[15:12]) << 3)
                       + (11'(air_fields_in[15:12]) << 2)
                       + (11'(air_fields_in[11:6]) << 3)
                       + (11'(air_fields_in[11:6]) << 2)
                       + (11'(air_fields_in[11:6]) << 1)
                       + 11'(air_fields_in[5:0]);
    end
    load_tag   <= load_frame_part + TAG_BITS'(load_slot_part);
    load_next1 <= tag_increment(load_tag);
  end

  // ==========================================================================
  // Symbol timer
  // ==========================================================================

  logic [15:0]         timer_pos;
  logic                window_open;
  logic                misplaced_last;
  logic                cut_passed;
  logic [TAG_BITS-1:0] next1_tag;
  logic [TAG_BITS-1:0] next2_tag;

  logic symbol_long;
  logic at_cut;
  logic at_open;
  logic at_replace;
  logic strobe_seen;
  logic strobe_good;
  logic strobe_bad;
  logic replace;
  logic advance;
  logic cut_now;

  assign symbol_long = (air_fields[5:0] == 6'd0);
  assign at_cut      = (timer_pos == (symbol_long ? CUT_LONG : CUT_SHORT));
  assign at_open     = (timer_pos == (symbol_long ? OPEN_LONG : OPEN_SHORT));
  assign at_replace  = (timer_pos == (symbol_long ? REPLACE_LONG : REPLACE_SHORT));

  assign strobe_seen = strobe && air_loaded && !lane_in_reset;
  assign strobe_good = strobe_seen && (!timer_aligned || window_open);
  assign strobe_bad  = strobe_seen && timer_aligned && !window_open;
  // The timer keeps A in step through a lane reset, but once the lane is out
  // of reset an unaligned timer waits for the strobe that realigns it
  assign replace     = air_loaded && (timer_aligned || lane_in_reset) && at_replace && !strobe_good;
  assign advance     = (strobe_good || replace) && !load_apply;
  assign cut_now     = air_loaded && at_cut && !cut_passed && !advance && !load_apply;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_pos      <= '0;
      window_open    <= 1'b0;
      timer_aligned  <= 1'b0;
      misplaced_last <= 1'b0;
      cut_passed     <= 1'b0;
    end else if (load_apply) begin
      timer_pos      <= '0;
      window_open    <= 1'b0;
      timer_aligned  <= 1'b0;
      misplaced_last <= 1'b0;
      cut_passed     <= 1'b0;
    end else if (!air_loaded) begin
      timer_pos      <= '0;
    end else begin
      // An unaligned timer waits at P + 64 for the strobe that realigns it
      if (strobe_good) begin
        timer_pos <= '0;
      end else if (replace) begin
        timer_pos <= 16'(STROBE_WINDOW);
      end else if (!at_replace) begin
        timer_pos <= timer_pos + 1'b1;
      end

      if (advance) begin
        window_open <= 1'b0;
      end else if (at_open) begin
        window_open <= 1'b1;
      end else if (at_replace) begin
        window_open <= 1'b0;
      end

      if (lane_in_reset || (strobe_bad && misplaced_last)) begin
        timer_aligned <= 1'b0;
      end else if (strobe_good) begin
        timer_aligned <= 1'b1;
      end

      if (strobe_good) begin
        misplaced_last <= 1'b0;
      end else if (strobe_bad) begin
        misplaced_last <= 1'b1;
      end

      if (advance) begin
        cut_passed <= 1'b0;
      end else if (at_cut) begin
        cut_passed <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Air symbol counter
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      air_loaded <= 1'b0;
      air_tag    <= '0;
      next1_tag  <= '0;
      next2_tag  <= '0;
      air_fields <= '0;
    end else if (load_apply) begin
      air_loaded <= 1'b1;
      air_tag    <= load_tag;
      next1_tag  <= load_next1;
      next2_tag  <= tag_increment(load_next1);
      air_fields <= load_fields;
    end else if (advance) begin
      air_tag    <= next1_tag;
      next1_tag  <= next2_tag;
      next2_tag  <= tag_increment(next2_tag);
      air_fields <= fields_increment(air_fields);
    end
  end

  assign air_symbol = air_fields[3:0];

  // A FILL buffer that an advance of A frees (rule 6)
  logic [BUFFERS-1:0] leaving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      air_advance            <= 1'b0;
      timer_replaced         <= 1'b0;
      restart                <= 1'b0;
      count_strobe_missing   <= 1'b0;
      count_strobe_misplaced <= 1'b0;
      count_fill_abandoned   <= 1'b0;
    end else begin
      air_advance            <= advance;
      timer_replaced         <= replace && !load_apply;
      restart                <= load_apply;
      count_strobe_missing   <= replace && !lane_in_reset && !load_apply;
      count_strobe_misplaced <= strobe_bad && !load_apply;
      count_fill_abandoned   <= leaving != '0;
    end
  end

  // ==========================================================================
  // Allocation and admission
  // ==========================================================================

  logic [BUFFERS-1:0] is_free;
  logic [BUFFERS-1:0] is_fill;
  logic [BUFFERS-1:0] holds_next1;
  logic [BUFFERS-1:0] sop_match;
  logic               two_free;
  logic [1:0]         first_free;
  logic [1:0]         second_free;
  logic [1:0]         match_buf;
  logic [1:0]         fill_next1_buf;

  // An unaligned strobe can advance A before the cut of A+1. That buffer is
  // freed rather than cut, because its symbol is already on air.
  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      is_free[b]     = (buf_state[b] == STATE_FREE);
      is_fill[b]     = (buf_state[b] == STATE_FILL);
      holds_next1[b] = !is_free[b] && (buf_tag[b] == next1_tag);
      leaving[b]     = advance && is_fill[b] && holds_next1[b];
      sop_match[b]   = is_fill[b] && (buf_tag[b] == sop_tag) && !leaving[b];
    end
  end

  // Lowest FREE buffer first
  always_comb begin
    first_free  = 2'd0;
    second_free = 2'd0;
    two_free    = 1'b0;
    if (is_free[0]) begin
      first_free  = 2'd0;
      second_free = is_free[1] ? 2'd1 : 2'd2;
      two_free    = is_free[1] || is_free[2];
    end else if (is_free[1]) begin
      first_free  = 2'd1;
      second_free = 2'd2;
      two_free    = is_free[2];
    end else begin
      first_free  = 2'd2;
    end
  end

  always_comb begin
    match_buf = 2'd0;
    fill_next1_buf = 2'd0;
    for (int b = BUFFERS - 1; b >= 0; b--) begin
      if (sop_match[b]) begin
        match_buf = 2'(b);
      end
      if (is_fill[b] && holds_next1[b]) begin
        fill_next1_buf = 2'(b);
      end
    end
  end

  logic rule1;
  logic rule2_want;
  logic rule1_go;
  logic rule2_go;
  logic rule1_match;
  logic accept;
  logic [1:0] accept_buf;
  logic [1:0] rule2_buf;
  logic cut_any;

  // Rule 1 waits one cycle when a section for A+2 takes one of two FREE
  // buffers, so that at most one buffer enters FILL in a cycle.
  assign rule1       = air_loaded && !load_apply && !advance && !cut_passed && !at_cut
                       && (holds_next1 == '0) && (is_free != '0);
  assign rule2_want  = sop_valid && air_loaded && !load_apply && (sop_match == '0)
                       && (sop_tag == next2_tag);
  assign rule1_go    = rule1 && !(rule2_want && two_free);
  assign rule2_go    = rule2_want && (rule1 ? two_free : (is_free != '0));
  assign rule2_buf   = rule1 ? second_free : first_free;
  assign rule1_match = rule1_go && (sop_tag == next1_tag);

  assign accept     = sop_valid && air_loaded && !load_apply
                      && ((sop_match != '0) || rule1_match || rule2_go);
  assign accept_buf = (sop_match != '0) ? match_buf :
                      rule1_match       ? first_free : rule2_buf;

  assign cut_any = cut_now && ((is_fill & holds_next1) != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adm_valid       <= 1'b0;
      adm_accept      <= 1'b0;
      adm_buf         <= '0;
      count_sec_admit <= 1'b0;
      count_sec_drop  <= 1'b0;
      clear_valid     <= 1'b0;
      clear_buf       <= '0;
      cut_valid       <= 1'b0;
      cut_buf         <= '0;
    end else begin
      adm_valid       <= sop_valid;
      adm_accept      <= accept;
      adm_buf         <= accept_buf;
      count_sec_admit <= accept;
      count_sec_drop  <= sop_valid && !accept;
      clear_valid     <= rule1_go || rule2_go;
      clear_buf       <= rule1_go ? first_free : rule2_buf;
      cut_valid       <= cut_any;
      cut_buf         <= fill_next1_buf;
    end
  end

  // ==========================================================================
  // Buffer table
  // ==========================================================================

  logic [BUFFERS-1:0][PRBS-1:0] written_map;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      if (!rst_n) begin
        buf_state[b]    <= STATE_FREE;
        buf_tag[b]      <= '0;
        buf_exponent[b] <= '0;
      end else if (load_apply) begin
        buf_state[b]    <= STATE_FREE;
      end else begin
        if (rule1_go && (first_free == 2'(b))) begin
          buf_state[b] <= STATE_FILL;
          buf_tag[b]   <= next1_tag;
        end else if (rule2_go && (rule2_buf == 2'(b))) begin
          buf_state[b] <= STATE_FILL;
          buf_tag[b]   <= next2_tag;
        end else if (leaving[b]) begin
          buf_state[b] <= STATE_FREE;
        end else if (cut_any && (fill_next1_buf == 2'(b))) begin
          buf_state[b] <= STATE_TRANSFORM;
        end else if (xform_done && (xform_buf == 2'(b)) && (buf_state[b] == STATE_TRANSFORM)) begin
          buf_state[b]    <= STATE_READY;
          buf_exponent[b] <= xform_exponent;
        end else if (out_free && (out_buf == 2'(b))
                     && ((buf_state[b] == STATE_READY) || (buf_state[b] == STATE_OUTPUT))) begin
          buf_state[b] <= STATE_FREE;
        end else if (out_start && (out_buf == 2'(b)) && (buf_state[b] == STATE_READY)) begin
          buf_state[b] <= STATE_OUTPUT;
        end
      end
    end
  end

  // Written maps
  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      if ((rule1_go && (first_free == 2'(b))) || (rule2_go && (rule2_buf == 2'(b)))) begin
        written_map[b] <= '0;
      end else if (prb_valid && (prb_buf == 2'(b)) && (prb_index < 9'(PRBS))) begin
        written_map[b][prb_index] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Transform start
  // ==========================================================================

  logic [4:0] drain_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
      xform_buf   <= '0;
      xform_start <= 1'b0;
    end else begin
      xform_start <= 1'b0;
      if (load_apply) begin
        drain_count <= '0;
      end else if (cut_any) begin
        drain_count <= 5'(FILL_DRAIN);
        xform_buf   <= fill_next1_buf;
      end else if (drain_count != '0) begin
        drain_count <= drain_count - 1'b1;
        if (drain_count == 5'd1) begin
          xform_start <= (buf_state[xform_buf] == STATE_TRANSFORM);
        end
      end
    end
  end

  assign xform_map = written_map[xform_buf];

  // ==========================================================================
  // Late symbols at a load
  // ==========================================================================

  // A load frees every buffer at once, so a buffer in TRANSFORM or READY
  // that A has already reached would never reach the output's sweep. It is
  // counted here instead, unless the sweep frees it in the same cycle. The
  // tag compare is registered against A and A+1, and the copy for the A of
  // this cycle is taken.
  function automatic logic tag_reached(input logic [TAG_BITS-1:0] tag, input logic [TAG_BITS-1:0] air);
    logic signed [TAG_BITS:0] distance;
    distance    = $signed({1'b0, tag}) - $signed({1'b0, air});
    tag_reached = !(((distance > 0) && (distance < (TAG_BITS+1)'(TAG_HALF)))
                    || (distance < -(TAG_BITS+1)'(TAG_HALF)));
  endfunction

  logic [BUFFERS-1:0] reached_air;
  logic [BUFFERS-1:0] reached_next;
  logic [BUFFERS-1:0] reached;
  logic [BUFFERS-1:0] late_at_load;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      reached_air[b]  <= tag_reached(buf_tag[b], air_tag);
      reached_next[b] <= tag_reached(buf_tag[b], next1_tag);
    end
  end

  assign reached = air_advance ? reached_next : reached_air;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      late_at_load[b] = load_apply && reached[b]
                        && ((buf_state[b] == STATE_TRANSFORM) || (buf_state[b] == STATE_READY))
                        && !(out_free && (out_buf == 2'(b)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_load_abandoned <= 2'd0;
    end else begin
      count_load_abandoned <= 2'(late_at_load[0]) + 2'(late_at_load[1]) + 2'(late_at_load[2]);
    end
  end

endmodule
