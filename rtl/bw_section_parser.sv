// ============================================================================
// bw_section_parser.sv
// eCPRI and O-RAN header parsing and byte alignment
// ============================================================================

module bw_section_parser
  import bw_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Beats from the ingress FIFO
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [127:0]       in_data,
  input  logic [4:0]         in_bytes,
  input  logic               in_last,
  input  logic               in_error,
  input  logic               in_resync,

  // Configuration
  input  logic [3:0]         ch_enable,
  input  logic [3:0][15:0]   eaxc,
  input  logic [31:0]        mc_valid,
  input  logic [31:0][1:0]   mc_channel,
  input  logic [31:0][11:0]  mc_section,
  input  logic [31:0]        mc_csf,
  input  logic [31:0][14:0]  mc_scaler,

  // Aligned fields to the unpacker
  output logic               tok_sop,
  output logic               tok_exp,
  output logic               tok_beat,
  output logic               tok_eop,
  output logic [127:0]       tok_data,
  output logic [1:0]         tok_channel,
  output logic [16:0]        tok_tag,
  output logic [8:0]         tok_prb,
  output logic [1:0]         tok_index,
  output logic [4:0]         tok_width,
  output logic               tok_bfp,
  output logic               tok_mc,
  output logic               tok_csf,
  output logic [14:0]        tok_scaler,

  // Counter events
  output logic               count_msg_rx,
  output logic               count_msg_drop_format,
  output logic               count_msg_drop_eaxc,
  output logic               count_sec_drop_format,
  output logic               count_sec_drop_noscale,
  output logic               count_sec_trunc
);

  // Five beats, so that a 49-byte PRB at any offset is complete in the window
  // with one beat to spare for the registered ready
  localparam int SLOTS = 5;

  typedef enum logic [2:0] {
    S_HEAD,
    S_HWAIT,
    S_GAP,
    S_SEC,
    S_SWAIT,
    S_PRB
  } state_t;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Window
  logic [SLOTS-1:0]        slot_valid;
  logic [SLOTS-1:0][127:0] slot_data;
  logic [3:0]          offset;
  logic [6:0]          avail;
  logic                last_taken;
  logic                framing_error;
  logic                dropping;
  logic                ended;
  logic                take;
  logic                place;

  // Availability flags, each for the current value of avail
  logic                avail_ge6;
  logic                avail_ge12;
  logic                avail_ge_prb;

  // Section area flags, one cycle behind area_left
  logic signed [17:0]  area_left;
  logic                area_ge6;
  logic                area_ge_prb;

  // Control
  state_t              state;
  logic [1:0]          slot;
  logic                gap_to_prb;
  logic                section_open;
  logic                suppress;
  logic                resync_section;
  logic                resync_hold;
  logic                resync;
  logic [1:0]          channel;
  logic [16:0]         tag;
  logic [8:0]          prb;
  logic [8:0]          remaining;
  logic [4:0]          width;
  logic                bfp;
  logic                mc;
  logic                csf;
  logic [14:0]         scaler;
  logic [5:0]          prb_bytes;

  // Commands of this cycle
  logic [4:0]          consume;
  logic                cmd_hdr;
  logic                cmd_sec;
  logic                cmd_sop;
  logic                cmd_exp;
  logic                cmd_beat;
  logic                cmd_eop;
  logic                msg_done;
  logic                event_rx;
  logic                event_drop_format;
  logic                event_drop_eaxc;
  logic                event_sec_format;
  logic                event_noscale;
  logic                event_trunc;

  // Extraction stage
  logic                ext_hdr;
  logic                ext_sec;
  logic [127:0]        ext_data;

  // Header pipeline
  logic                h1_valid;
  logic                h1_format_ok;
  logic [3:0]          h1_match;
  logic [15:0]         h1_payload;
  logic [7:0]          h1_frame;
  logic [3:0]          h1_subframe;
  logic                h1_slot;
  logic [5:0]          h1_symbol;
  logic                h2_valid;
  logic                h2_format_ok;
  logic                h2_matched;
  logic [1:0]          h2_channel;
  logic [16:0]         h2_frame_part;
  logic [8:0]          h2_symbol_part;
  logic signed [17:0]  h2_area;
  logic                h3_valid;
  logic                h3_format_ok;
  logic                h3_matched;
  logic [1:0]          h3_channel;
  logic [16:0]         h3_tag;
  logic signed [17:0]  h3_area;

  // Section pipeline
  logic                d1_valid;
  logic                d1_rb;
  logic                d1_sym_inc;
  logic [9:0]          d1_start;
  logic [8:0]          d1_count;
  logic [4:0]          d1_width;
  logic [3:0]          d1_method;
  logic [31:0]         d1_match;
  logic                d2_valid;
  logic                d2_invalid;
  logic [8:0]          d2_start;
  logic [8:0]          d2_count;
  logic [4:0]          d2_width;
  logic                d2_bfp;
  logic                d2_mc;
  logic [5:0]          d2_prb_bytes;
  logic [31:0]         d2_first;
  logic                d2_found;
  logic                d3_valid;
  logic                d3_invalid;
  logic [8:0]          d3_start;
  logic [8:0]          d3_count;
  logic [4:0]          d3_width;
  logic                d3_bfp;
  logic                d3_mc;
  logic [5:0]          d3_prb_bytes;
  logic                d3_found;
  logic                d3_csf;
  logic [14:0]         d3_scaler;

  // ==========================================================================
  // Control
  // ==========================================================================

  assign ended = last_taken || framing_error;

  // A PRB is started only once all of its bytes are in the window, so a
  // reset in its middle lets it finish and ends the message after it. This
  // keeps a partial PRB off the fill bus.
  assign resync = (in_resync || resync_hold) && !(state == S_PRB && slot != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || resync) begin
      resync_hold <= 1'b0;
    end else if (in_resync) begin
      resync_hold <= 1'b1;
    end
  end

  always_comb begin
    consume           = 5'd0;
    cmd_hdr           = 1'b0;
    cmd_sec           = 1'b0;
    cmd_sop           = 1'b0;
    cmd_exp           = 1'b0;
    cmd_beat          = 1'b0;
    cmd_eop           = 1'b0;
    msg_done          = 1'b0;
    event_rx          = 1'b0;
    event_drop_format = 1'b0;
    event_drop_eaxc   = 1'b0;
    event_sec_format  = 1'b0;
    event_noscale     = 1'b0;
    event_trunc       = 1'b0;

    // Header checks finish even when a reset cuts the message behind them,
    // because a message counts once its first 12 bytes have been taken.
    if (h3_valid) begin
      event_rx          = h3_format_ok && h3_matched;
      event_drop_format = !h3_format_ok;
      event_drop_eaxc   = h3_format_ok && !h3_matched;
    end

    if (resync) begin
      // A section whose header was taken ends as truncated, as at fh_tlast
      cmd_eop     = section_open && !suppress;
      event_trunc = (section_open || (state == S_GAP && gap_to_prb)) && !suppress;
    end else if (resync_section && d3_valid) begin
      event_sec_format = d3_invalid;
      event_noscale    = !d3_invalid && d3_mc && !d3_found;
      event_trunc      = !d3_invalid && !(d3_mc && !d3_found);
    end else begin
      case (state)
        S_HEAD: begin
          if (avail_ge12) begin
            cmd_hdr = 1'b1;
            consume = 5'd12;
          end else if (ended) begin
            event_drop_format = 1'b1;
            msg_done          = 1'b1;
          end
        end

        S_HWAIT: begin
          msg_done = h3_valid && !(h3_format_ok && h3_matched);
        end

        S_GAP: begin
          cmd_sop = gap_to_prb && !suppress;
        end

        S_SEC: begin
          if (!area_ge6) begin
            msg_done = 1'b1;
          end else if (avail_ge6) begin
            cmd_sec = 1'b1;
            consume = 5'd6;
          end else if (ended) begin
            event_drop_format = framing_error;
            msg_done          = 1'b1;
          end
        end

        S_SWAIT: begin
          if (d3_valid) begin
            if (d3_invalid) begin
              event_sec_format = 1'b1;
              msg_done         = 1'b1;
            end else begin
              event_noscale = d3_mc && !d3_found;
            end
          end
        end

        S_PRB: begin
          if (slot == 2'd0) begin
            if (!area_ge_prb || (!avail_ge_prb && ended)) begin
              cmd_eop           = !suppress;
              event_drop_format = area_ge_prb && framing_error;
              event_trunc       = !suppress && !(area_ge_prb && framing_error);
              msg_done          = 1'b1;
            end else if (avail_ge_prb) begin
              cmd_exp = bfp && !suppress;
              consume = {4'd0, bfp};
            end
          end else begin
            cmd_beat = !suppress;
            cmd_eop  = !suppress && (slot == 2'd3) && (remaining == 9'd1);
            consume  = width;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // State
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= S_HEAD;
      slot         <= 2'd0;
      gap_to_prb   <= 1'b0;
      section_open <= 1'b0;
      suppress     <= 1'b0;
    end else if (resync || msg_done) begin
      state        <= S_HEAD;
      slot         <= 2'd0;
      gap_to_prb   <= 1'b0;
      section_open <= 1'b0;
      suppress     <= 1'b0;
    end else begin
      case (state)
        S_HEAD: begin
          if (cmd_hdr) begin
            state <= S_HWAIT;
          end
        end

        S_HWAIT: begin
          if (h3_valid) begin
            state      <= S_GAP;
            gap_to_prb <= 1'b0;
          end
        end

        S_GAP: begin
          state        <= gap_to_prb ? S_PRB : S_SEC;
          slot         <= 2'd0;
          section_open <= gap_to_prb;
        end

        S_SEC: begin
          if (cmd_sec) begin
            state <= S_SWAIT;
          end
        end

        S_SWAIT: begin
          if (d3_valid) begin
            state      <= S_GAP;
            gap_to_prb <= 1'b1;
            suppress   <= d3_mc && !d3_found;
          end
        end

        S_PRB: begin
          if (slot == 2'd0) begin
            if (avail_ge_prb) begin
              slot <= 2'd1;
            end
          end else if (slot == 2'd3) begin
            slot <= 2'd0;
            if (remaining == 9'd1) begin
              state        <= S_SEC;
              section_open <= 1'b0;
              suppress     <= 1'b0;
            end
          end else begin
            slot <= slot + 2'd1;
          end
        end

        default: begin
          state <= S_HEAD;
        end
      endcase
    end
  end

  // A section header still in its checks when the message was cut
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resync_section <= 1'b0;
    end else if (resync) begin
      resync_section <= state == S_SWAIT;
    end else if (d3_valid) begin
      resync_section <= 1'b0;
    end
  end

  // Message and section registers
  always_ff @(posedge clk) begin
    if (state == S_HWAIT && h3_valid) begin
      channel <= h3_channel;
      tag     <= h3_tag;
    end

    if (state == S_SWAIT && d3_valid) begin
      prb       <= d3_start;
      remaining <= d3_count;
      width     <= d3_width;
      bfp       <= d3_bfp;
      mc        <= d3_mc;
      csf       <= d3_csf;
      scaler    <= d3_scaler;
      prb_bytes <= d3_prb_bytes;
    end else if (state == S_PRB && slot == 2'd3) begin
      prb       <= prb + 9'd1;
      remaining <= remaining - 9'd1;
    end
  end

  // Section area
  always_ff @(posedge clk) begin
    if (state == S_HWAIT && h3_valid) begin
      area_left <= h3_area;
    end else if (cmd_sec) begin
      area_left <= area_left - 18'sd6;
    end else if (state == S_PRB && slot == 2'd0 && avail_ge_prb && area_ge_prb && !resync) begin
      area_left <= area_left - $signed({12'd0, prb_bytes});
    end
  end

  always_ff @(posedge clk) begin
    area_ge6    <= area_left >= 18'sd6;
    area_ge_prb <= area_left >= $signed({12'd0, prb_bytes});
  end

  // Counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_msg_rx           <= 1'b0;
      count_msg_drop_format  <= 1'b0;
      count_msg_drop_eaxc    <= 1'b0;
      count_sec_drop_format  <= 1'b0;
      count_sec_drop_noscale <= 1'b0;
      count_sec_trunc        <= 1'b0;
    end else begin
      count_msg_rx           <= event_rx;
      count_msg_drop_format  <= event_drop_format;
      count_msg_drop_eaxc    <= event_drop_eaxc;
      count_sec_drop_format  <= event_sec_format;
      count_sec_drop_noscale <= event_noscale;
      count_sec_trunc        <= event_trunc;
    end
  end

  // ==========================================================================
  // Beat window
  // ==========================================================================

  logic [4:0]  offset_sum;
  logic        shift;
  logic [SLOTS-1:0] valid_shifted;
  logic [SLOTS-1:0] place_slot;
  logic [SLOTS-1:0] valid_next;
  logic        clear;
  logic        last_next;
  logic        error_next;
  logic        dropping_next;
  logic [6:0]  avail_next;
  logic [6:0]  avail_guess;
  logic [6:0]  bytes_in;

  assign take       = in_valid && in_ready;
  assign clear      = resync || msg_done;
  assign place      = take && !dropping && !in_error && !clear;
  assign offset_sum = {1'b0, offset} + consume;
  assign shift      = offset_sum[4];

  assign valid_shifted = shift ? {1'b0, slot_valid[SLOTS-1:1]} : slot_valid;
  assign place_slot    = place ? (valid_shifted + 1'b1) & ~valid_shifted : '0;
  assign valid_next    = clear ? '0 : (valid_shifted | place_slot);

  // Drop and end of message
  always_comb begin
    last_next     = last_taken;
    error_next    = framing_error;
    dropping_next = dropping;
    // Either reset empties the FIFO, so the next beat starts a packet
    if (resync) begin
      last_next     = 1'b0;
      error_next    = 1'b0;
      dropping_next = 1'b0;
    end else if (msg_done) begin
      last_next     = 1'b0;
      error_next    = 1'b0;
      dropping_next = !(last_taken || (take && in_last));
    end else if (take) begin
      if (dropping) begin
        if (in_last) begin
          dropping_next = 1'b0;
          last_next     = framing_error;
        end
      end else if (in_error) begin
        error_next    = 1'b1;
        last_next     = in_last;
        dropping_next = !in_last;
      end else begin
        last_next = in_last;
      end
    end
  end

  assign bytes_in   = place ? {2'd0, in_bytes} : 7'd0;
  assign avail_next = clear ? 7'd0 : avail + bytes_in - {2'd0, consume};

  // The flags are computed ahead for the consumption of the one state that
  // leads into a check without a decision (the last beat of a PRB), which
  // keeps avail out of the decision path.
  assign avail_guess = avail + bytes_in - ((state == S_PRB && slot == 2'd3) ? {2'd0, width} : 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid    <= '0;
      offset        <= 4'd0;
      avail         <= 7'd0;
      last_taken    <= 1'b0;
      framing_error <= 1'b0;
      dropping      <= 1'b0;
      in_ready      <= 1'b0;
      avail_ge6     <= 1'b0;
      avail_ge12    <= 1'b0;
      avail_ge_prb  <= 1'b0;
    end else begin
      slot_valid    <= valid_next;
      offset        <= clear ? 4'd0 : offset_sum[3:0];
      avail         <= avail_next;
      last_taken    <= last_next;
      framing_error <= error_next;
      dropping      <= dropping_next;
      in_ready      <= dropping_next || (!(last_next || error_next) && !valid_next[SLOTS-1]);
      avail_ge6     <= !clear && (avail_guess >= 7'd6);
      avail_ge12    <= !clear && (avail_guess >= 7'd12);
      avail_ge_prb  <= !clear && (avail_guess >= {1'b0, prb_bytes});
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (place_slot[i]) begin
        slot_data[i] <= in_data;
      end else if (shift && i < SLOTS - 1) begin
        slot_data[i] <= slot_data[(i + 1) % SLOTS];
      end
    end
  end

  // ==========================================================================
  // Byte aligner
  // ==========================================================================

  logic [255:0] window_pair;
  logic [127:0] aligned;

  assign window_pair = {slot_data[1], slot_data[0]};
  assign aligned     = 128'(window_pair >> {offset, 3'd0});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ext_hdr  <= 1'b0;
      ext_sec  <= 1'b0;
      tok_sop  <= 1'b0;
      tok_exp  <= 1'b0;
      tok_beat <= 1'b0;
      tok_eop  <= 1'b0;
    end else begin
      ext_hdr  <= cmd_hdr;
      ext_sec  <= cmd_sec;
      tok_sop  <= cmd_sop;
      tok_exp  <= cmd_exp;
      tok_beat <= cmd_beat;
      tok_eop  <= cmd_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_hdr || cmd_sec || cmd_exp || cmd_beat) begin
      ext_data <= aligned;
    end

    if (cmd_sop || cmd_exp || cmd_beat || cmd_eop) begin
      tok_channel <= channel;
      tok_tag     <= tag;
      tok_prb     <= prb;
      tok_index   <= slot - 2'd1;
      tok_width   <= width;
      tok_bfp     <= bfp;
      tok_mc      <= mc;
      tok_csf     <= csf;
      tok_scaler  <= scaler;
    end
  end

  assign tok_data = ext_data;

  // ==========================================================================
  // Application header
  // ==========================================================================

  logic [15:0][7:0] hb;

  assign hb = ext_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h1_valid <= 1'b0;
      h2_valid <= 1'b0;
      h3_valid <= 1'b0;
    end else begin
      h1_valid <= ext_hdr;
      h2_valid <= h1_valid;
      h3_valid <= h2_valid;
    end
  end

  // Field checks and eAxC match
  always_ff @(posedge clk) begin
    h1_format_ok <= (hb[0][7:4] == 4'd1)
                    && !hb[0][0]
                    && (hb[1] == 8'd0)
                    && hb[8][7]
                    && (hb[8][6:4] == 3'd1)
                    && (hb[10][7:4] <= 4'd9)
                    && ({hb[10][3:0], hb[11][7:6]} <= 6'd1)
                    && (hb[11][5:0] <= 6'd13);
    for (int n = 0; n < 4; n++) begin
      h1_match[n] <= ch_enable[n] && ({hb[4], hb[5]} == eaxc[n]);
    end
    h1_payload  <= {hb[2], hb[3]};
    h1_frame    <= hb[9];
    h1_subframe <= hb[10][7:4];
    h1_slot     <= hb[11][6];
    h1_symbol   <= hb[11][5:0];
  end

  // Channel and tag terms
  always_ff @(posedge clk) begin
    h2_format_ok   <= h1_format_ok;
    h2_matched     <= |h1_match;
    h2_channel     <= h1_match[0] ? 2'd0 : h1_match[1] ? 2'd1 : h1_match[2] ? 2'd2 : 2'd3;
    h2_frame_part  <= {h1_frame, 8'd0} + {4'd0, h1_frame, 4'd0} + {5'd0, h1_frame, 3'd0};
    h2_symbol_part <= {1'b0, h1_subframe, 4'd0} + {2'd0, h1_subframe, 3'd0} + {3'd0, h1_subframe, 2'd0}
                      + (h1_slot ? 9'd14 : 9'd0) + {3'd0, h1_symbol};
    h2_area        <= $signed({2'd0, h1_payload}) - 18'sd8;
  end

  // Tag sum
  always_ff @(posedge clk) begin
    h3_format_ok <= h2_format_ok;
    h3_matched   <= h2_matched;
    h3_channel   <= h2_channel;
    h3_tag       <= h2_frame_part + {8'd0, h2_symbol_part};
    h3_area      <= h2_area;
  end

  // ==========================================================================
  // Section header
  // ==========================================================================

  logic [11:0] section_id;
  logic [14:0] scaler_pick;

  assign section_id = {hb[0], hb[1][7:4]};

  always_ff @(posedge clk) begin
    if (!rst_n || msg_done) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
      d3_valid <= 1'b0;
    end else begin
      d1_valid <= ext_sec;
      d2_valid <= d1_valid;
      d3_valid <= d2_valid;
    end
  end

  // Fields and table match
  always_ff @(posedge clk) begin
    d1_rb      <= hb[1][3];
    d1_sym_inc <= hb[1][2];
    d1_start   <= {hb[1][1:0], hb[2]};
    d1_count   <= (hb[3] == 8'd0) ? 9'd273 : {1'b0, hb[3]};
    d1_width   <= (hb[4][7:4] == 4'd0) ? 5'd16 : {1'b0, hb[4][7:4]};
    d1_method  <= hb[4][3:0];
    for (int e = 0; e < 32; e++) begin
      d1_match[e] <= mc_valid[e] && (mc_channel[e] == channel) && (mc_section[e] == section_id);
    end
  end

  // Validity and lowest entry
  always_ff @(posedge clk) begin
    d2_invalid   <= d1_rb
                    || d1_sym_inc
                    || ({1'b0, d1_start} + {2'd0, d1_count} > 11'd273)
                    || !((d1_method == 4'd0) || (d1_method == 4'd1) || (d1_method == 4'd4))
                    || ((d1_method == 4'd4) && (d1_width > 5'd4));
    d2_start     <= d1_start[8:0];
    d2_count     <= d1_count;
    d2_width     <= d1_width;
    d2_bfp       <= d1_method == 4'd1;
    d2_mc        <= d1_method == 4'd4;
    d2_prb_bytes <= {d1_width, 1'b0} + {1'b0, d1_width} + {5'd0, d1_method == 4'd1};
    d2_first     <= d1_match & (~d1_match + 32'd1);
    d2_found     <= |d1_match;
  end

  // Table entry
  always_ff @(posedge clk) begin
    d3_invalid   <= d2_invalid;
    d3_start     <= d2_start;
    d3_count     <= d2_count;
    d3_width     <= d2_width;
    d3_bfp       <= d2_bfp;
    d3_mc        <= d2_mc;
    d3_prb_bytes <= d2_prb_bytes;
    d3_found     <= d2_found;
    d3_csf       <= |(d2_first & mc_csf);
    d3_scaler    <= scaler_pick;
  end

  always_comb begin
    scaler_pick = 15'd0;
    for (int e = 0; e < 32; e++) begin
      scaler_pick = scaler_pick | (d2_first[e] ? mc_scaler[e] : 15'd0);
    end
  end

endmodule
