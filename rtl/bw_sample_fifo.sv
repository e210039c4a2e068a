// ============================================================================
// bw_sample_fifo.sv
// Sample FIFO to the DFE lane and lane timing
// ============================================================================

module bw_sample_fifo
  import bw_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    smp_clk,
  input  logic                    smp_rst_n,

  // Core side
  input  logic                    push,
  input  logic [32:0]             push_data,
  output logic                    fifo_room,
  output logic                    skip,
  input  logic                    flush_req,
  output logic                    flush_ack,
  input  logic                    next_long,
  input  logic                    lane_enable,
  output logic                    strobe,
  output logic                    window_missed,
  output logic                    lane_in_reset,

  // Lane side
  input  logic                    dfe_strobe,
  output logic                    dfe_valid,
  output logic [31:0]             dfe_iq
);

  localparam int SETTLE_CYCLES = 3;

  // ==========================================================================
  // Reset crossings
  // ==========================================================================

  logic core_reset_flag;
  logic lane_reset_flag;
  logic core_reset_lane;
  logic lane_reset_core;
  logic core_hold;
  logic lane_hold;

  always_ff @(posedge core_clk) begin
    core_reset_flag <= !core_rst_n;
  end

  always_ff @(posedge smp_clk) begin
    lane_reset_flag <= !smp_rst_n;
  end

  bw_sync u_core_reset_sync (
    .clk (smp_clk),
    .d   (core_reset_flag),
    .q   (core_reset_lane)
  );

  bw_sync u_lane_reset_sync (
    .clk (core_clk),
    .d   (lane_reset_flag),
    .q   (lane_reset_core)
  );

  // Both sides hold their pointers while either reset is seen
  assign core_hold = !core_rst_n || lane_reset_core;
  assign lane_hold = !smp_rst_n || core_reset_lane;

  // The lane events into core_clk are cleared one smp_clk cycle after the
  // reset flag has left, and none is raised in between. The core side then
  // masks the clear however the two crossings differ.
  logic lane_clear;
  logic lane_event_ok;

  assign lane_clear    = lane_reset_flag || core_reset_lane;
  assign lane_event_ok = smp_rst_n && !core_reset_lane;

  assign lane_in_reset = lane_reset_core;

  // ==========================================================================
  // Entries and write side, core_clk
  // ==========================================================================

  logic [32:0] entries [SAMPLE_FIFO_DEPTH];
  logic [4:0]  write_ptr;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray;
  logic [4:0]  read_gray_meta;
  logic [4:0]  read_gray_core;
  logic        stage_valid;
  logic [3:0]  stage_index;
  logic [32:0] stage_data;

  // Pushes are staged for a cycle before the entry write, because push comes
  // late in the cycle from bw_output. The Gray pointer follows the write.
  always_ff @(posedge core_clk) begin
    stage_data  <= push_data;
    stage_index <= write_ptr[3:0];
  end

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= push;
    end
  end

  always_ff @(posedge core_clk) begin
    if (stage_valid) begin
      entries[stage_index] <= stage_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      write_ptr  <= 5'd0;
      write_gray <= 5'd0;
    end else begin
      write_ptr  <= write_ptr + {4'd0, push};
      write_gray <= write_ptr ^ (write_ptr >> 1);
    end
  end

  bw_sync #(.WIDTH(5)) u_read_gray_sync (
    .clk (core_clk),
    .d   (read_gray),
    .q   (read_gray_meta)
  );

  // One flop more than the reset crossing, so that a lane reset is always
  // seen here no later than the pointer that it clears.
  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      read_gray_core <= 5'd0;
    end else begin
      read_gray_core <= read_gray_meta;
    end
  end

  // Room is registered, so it asks for two free entries to cover the pushes
  // of this cycle and the last
  logic [4:0] read_ptr_core;
  logic [4:0] write_level;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      read_ptr_core[k] = ^(read_gray_core >> k);
    end
  end

  assign write_level = write_ptr - read_ptr_core;

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      fifo_room <= 1'b0;
    end else begin
      fifo_room <= write_level <= 5'(SAMPLE_FIFO_DEPTH - 2);
    end
  end

  // ==========================================================================
  // Lane events into core_clk
  // ==========================================================================

  logic       strobe_toggle;
  logic       strobe_toggle_core;
  logic       strobe_seen;
  logic       missed_toggle;
  logic       missed_toggle_core;
  logic       missed_seen;
  logic [1:0] skip_gray;
  logic [1:0] skip_gray_core;
  logic [1:0] skip_seen;
  logic [1:0] settle_count;
  logic       reload;

  bw_sync u_strobe_sync (
    .clk (core_clk),
    .d   (strobe_toggle),
    .q   (strobe_toggle_core)
  );

  bw_sync u_missed_sync (
    .clk (core_clk),
    .d   (missed_toggle),
    .q   (missed_toggle_core)
  );

  bw_sync #(.WIDTH(2)) u_skip_sync (
    .clk (core_clk),
    .d   (skip_gray),
    .q   (skip_gray_core)
  );

  // Reload window
  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      settle_count <= 2'(SETTLE_CYCLES);
    end else if (settle_count != 2'd0) begin
      settle_count <= settle_count - 2'd1;
    end
  end

  assign reload = core_hold || (settle_count != 2'd0);

  // The copies follow the crossed values during reload, because a reset can
  // move the lane's toggles and skip count without an event behind them.
  always_ff @(posedge core_clk) begin
    strobe_seen <= strobe_toggle_core;
    missed_seen <= missed_toggle_core;
    skip_seen   <= skip_gray_core;
  end

  assign strobe        = !reload && (strobe_toggle_core != strobe_seen);
  assign window_missed = !reload && (missed_toggle_core != missed_seen);
  assign skip          = !reload && (skip_gray_core != skip_seen);

  // ==========================================================================
  // Levels into smp_clk
  // ==========================================================================

  logic enable_core;
  logic enable_lane;
  logic long_lane;
  logic flush_lane;
  logic flush_done;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      enable_core <= 1'b0;
    end else begin
      enable_core <= lane_enable;
    end
  end

  bw_sync u_enable_sync (
    .clk (smp_clk),
    .d   (enable_core),
    .q   (enable_lane)
  );

  bw_sync u_long_sync (
    .clk (smp_clk),
    .d   (next_long),
    .q   (long_lane)
  );

  bw_sync u_flush_req_sync (
    .clk (smp_clk),
    .d   (flush_req),
    .q   (flush_lane)
  );

  bw_sync u_flush_ack_sync (
    .clk (core_clk),
    .d   (flush_done),
    .q   (flush_ack)
  );

  // ==========================================================================
  // Read side, smp_clk
  // ==========================================================================

  logic [4:0]  read_ptr;
  logic [4:0]  read_ptr_next;
  logic [4:0]  write_gray_meta;
  logic [4:0]  write_gray_lane;
  logic        head_valid;
  logic [32:0] head;
  logic        head_first;
  logic        pop;

  bw_sync #(.WIDTH(5)) u_write_gray_sync (
    .clk (smp_clk),
    .d   (write_gray),
    .q   (write_gray_meta)
  );

  // One flop more than the reset crossing, as on the write side
  always_ff @(posedge smp_clk) begin
    if (lane_hold) begin
      write_gray_lane <= 5'd0;
    end else begin
      write_gray_lane <= write_gray_meta;
    end
  end

  assign head_valid = write_gray_lane != read_gray;
  assign head       = entries[read_ptr[3:0]];
  assign head_first = head[32];

  assign read_ptr_next = read_ptr + 5'd1;

  always_ff @(posedge smp_clk) begin
    if (lane_hold) begin
      read_ptr  <= 5'd0;
      read_gray <= 5'd0;
    end else if (pop) begin
      read_ptr  <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
    end
  end

  // ==========================================================================
  // Strobe and window start
  // ==========================================================================

  logic                   lane_active;
  logic                   strobe_last;
  logic                   strobe_accept;
  logic [DFE_DELAY-1:0]   start_line;
  logic [DFE_DELAY-1:0]   long_line;
  logic                   window_start;
  logic                   window_long;

  // Strobes count from the cycle after the lane leaves reset, so that the
  // toggle never moves inside the core side's reload window.
  always_ff @(posedge smp_clk) begin
    if (lane_hold) begin
      lane_active <= 1'b0;
      strobe_last <= 1'b0;
    end else begin
      lane_active <= enable_lane;
      strobe_last <= dfe_strobe;
    end
  end

  assign strobe_accept = lane_active && enable_lane && dfe_strobe && !strobe_last;

  always_ff @(posedge smp_clk) begin
    if (lane_clear) begin
      strobe_toggle <= 1'b0;
    end else if (strobe_accept && lane_event_ok) begin
      strobe_toggle <= !strobe_toggle;
    end
  end

  always_ff @(posedge smp_clk) begin
    if (lane_hold || !enable_lane) begin
      start_line <= '0;
      long_line  <= '0;
    end else begin
      start_line <= {start_line[DFE_DELAY-2:0], strobe_accept};
      long_line  <= {long_line[DFE_DELAY-2:0], long_lane};
    end
  end

  assign window_start = start_line[DFE_DELAY-1];
  assign window_long  = long_line[DFE_DELAY-1];

  // ==========================================================================
  // Window
  // ==========================================================================

  logic        window_missing;
  logic [12:0] window_left;
  logic        window_later;
  logic        send;
  logic        discard;
  logic        skip_now;

  assign window_later = window_left != 13'd0;

  // Window cycles: first, later and missing
  always_comb begin
    send     = 1'b0;
    discard  = 1'b0;
    skip_now = 1'b0;
    if (flush_lane) begin
      discard = head_valid;
    end else if (window_start) begin
      send    = head_valid && head_first;
      discard = head_valid && !head_first;
    end else if (window_later && !window_missing) begin
      send     = head_valid && !head_first;
      skip_now = !send;
    end else begin
      discard = head_valid && !head_first;
    end
  end

  assign pop = send || discard;

  always_ff @(posedge smp_clk) begin
    if (lane_hold || !enable_lane) begin
      window_missing <= 1'b0;
      window_left    <= 13'd0;
    end else if (window_start) begin
      window_missing <= flush_lane || !send;
      window_left    <= window_long ? 13'(SYMBOL_LONG - 1) : 13'(SYMBOL_SHORT - 1);
    end else if (window_later) begin
      window_left    <= window_left - 13'd1;
      // A flush abandons the window's symbol, so the rest of the window
      // carries zeros and reports no skips to the next symbol.
      if (flush_lane) begin
        window_missing <= 1'b1;
      end
    end else begin
      window_missing <= 1'b0;
    end
  end

  // Lane outputs
  always_ff @(posedge smp_clk) begin
    if (lane_hold || !enable_lane) begin
      dfe_valid <= 1'b0;
      dfe_iq    <= 32'd0;
    end else begin
      dfe_valid <= window_start || window_later;
      dfe_iq    <= send ? head[31:0] : 32'd0;
    end
  end

  // Missing symbol report
  always_ff @(posedge smp_clk) begin
    if (lane_clear) begin
      missed_toggle <= 1'b0;
    end else if (window_start && !send && lane_event_ok) begin
      missed_toggle <= !missed_toggle;
    end
  end

  // Skip count
  always_ff @(posedge smp_clk) begin
    if (lane_clear) begin
      skip_gray <= 2'd0;
    end else if (skip_now && lane_event_ok) begin
      skip_gray <= {skip_gray[0], !skip_gray[1]};
    end
  end

  // ==========================================================================
  // Flush
  // ==========================================================================

  logic [1:0] empty_count;

  always_ff @(posedge smp_clk) begin
    if (lane_hold || !flush_lane) begin
      empty_count <= 2'd0;
      flush_done  <= 1'b0;
    end else if (head_valid) begin
      empty_count <= 2'd0;
    end else if (empty_count != 2'd2) begin
      empty_count <= empty_count + 2'd1;
    end else begin
      flush_done  <= 1'b1;
    end
  end

endmodule
