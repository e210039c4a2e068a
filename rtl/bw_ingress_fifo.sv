// ============================================================================
// bw_ingress_fifo.sv
// Two-clock ingress FIFO, fh_clk to core_clk
// ============================================================================

module bw_ingress_fifo
  import bw_pkg::*;
(
  input  logic          fh_clk,
  input  logic          fh_rst_n,
  input  logic          core_clk,
  input  logic          core_rst_n,

  // AXI4-Stream slave, fh_clk
  input  logic [127:0]  fh_tdata,
  input  logic [15:0]   fh_tkeep,
  input  logic          fh_tlast,
  input  logic          fh_tvalid,
  output logic          fh_tready,

  // Macros, two 64-bit halves of each beat
  output logic          ram_we,
  output logic [5:0]    ram_waddr,
  output logic [127:0]  ram_wd,
  output logic          ram_re,
  output logic [5:0]    ram_raddr,
  input  logic [127:0]  ram_rd,

  // Beats to the parser, core_clk
  output logic          out_valid,
  input  logic          out_ready,
  output logic [127:0]  out_data,
  output logic [4:0]    out_bytes,
  output logic          out_last,
  output logic          out_error,
  output logic          out_resync
);

  // ==========================================================================
  // Reset crossings
  // ==========================================================================

  logic       core_rst_fh_n;
  logic       fh_rst_core_n;
  logic       write_reset;
  logic       read_reset;
  logic [6:0] read_gray;

  bw_sync u_core_rst_sync (
    .clk (fh_clk),
    .d   (core_rst_n),
    .q   (core_rst_fh_n)
  );

  bw_sync u_fh_rst_sync (
    .clk (core_clk),
    .d   (fh_rst_n),
    .q   (fh_rst_core_n)
  );

  // Each side holds its pointer at zero while either reset is seen
  assign write_reset = !fh_rst_n || !core_rst_fh_n;
  assign read_reset  = !core_rst_n || !fh_rst_core_n;

  // ==========================================================================
  // Write side, fh_clk
  // ==========================================================================

  logic          accept;
  logic          stage_valid;
  logic [127:0]  stage_data;
  logic [15:0]   stage_keep;
  logic          stage_last;
  logic [6:0]    alloc_count;
  logic [6:0]    alloc_next;
  logic [6:0]    write_ptr;
  logic [6:0]    write_ptr_next;
  logic [6:0]    write_gray;
  logic [6:0]    read_gray_meta;
  logic [6:0]    read_gray_fh;
  logic [6:0]    read_ptr_fh;
  logic [6:0]    fill_level;

  assign accept = fh_tvalid && fh_tready;

  // Packet cut by a core reset
  logic          in_packet;
  logic          drop_to_last;
  logic          keep_beat;

  // A core reset alone leaves the MAC in mid-packet, so the rest of that
  // packet is accepted and dropped here rather than parsed as a new message.
  always_ff @(posedge fh_clk) begin
    if (!fh_rst_n) begin
      in_packet    <= 1'b0;
      drop_to_last <= 1'b0;
    end else begin
      if (accept) begin
        in_packet <= !fh_tlast;
      end
      if (write_reset) begin
        drop_to_last <= drop_to_last || in_packet;
      end else if (accept && fh_tlast) begin
        drop_to_last <= 1'b0;
      end
    end
  end

  assign keep_beat = accept && !drop_to_last;

  // Input stage
  always_ff @(posedge fh_clk) begin
    if (write_reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= keep_beat;
    end
  end

  always_ff @(posedge fh_clk) begin
    if (keep_beat) begin
      stage_data <= fh_tdata;
      stage_keep <= fh_tkeep;
      stage_last <= fh_tlast;
    end
  end

  // Beat status
  logic [4:0]  stage_bytes;
  logic        stage_run;
  logic        stage_error;

  always_comb begin
    stage_bytes = 5'd0;
    for (int k = 0; k < 16; k++) begin
      stage_bytes = stage_bytes + {4'd0, stage_keep[k]};
    end
  end

  assign stage_run   = (stage_keep != 16'd0) && ((stage_keep & (stage_keep + 16'd1)) == 16'd0);
  assign stage_error = stage_last ? !stage_run : (stage_keep != 16'hFFFF);

  // Macro write
  assign ram_we    = stage_valid;
  assign ram_waddr = write_ptr[5:0];
  assign ram_wd    = stage_data;

  // Beat status array beside the macros
  logic [6:0] status_array [64];

  always_ff @(posedge fh_clk) begin
    if (stage_valid) begin
      status_array[write_ptr[5:0]] <= {stage_last, stage_bytes, stage_error};
    end
  end

  // Pointers
  assign write_ptr_next = write_ptr + {6'd0, stage_valid};
  assign alloc_next     = alloc_count + {6'd0, keep_beat};

  always_ff @(posedge fh_clk) begin
    if (write_reset) begin
      alloc_count <= 7'd0;
      write_ptr   <= 7'd0;
      write_gray  <= 7'd0;
    end else begin
      alloc_count <= alloc_next;
      write_ptr   <= write_ptr_next;
      write_gray  <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  // Read pointer from core_clk
  bw_sync #(.WIDTH(7)) u_read_gray_sync (
    .clk (fh_clk),
    .d   (read_gray),
    .q   (read_gray_meta)
  );

  // One flop more than the reset crossing, so that a reset of the core side
  // is always seen here before the pointer that it clears.
  always_ff @(posedge fh_clk) begin
    if (write_reset) begin
      read_gray_fh <= 7'd0;
    end else begin
      read_gray_fh <= read_gray_meta;
    end
  end

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      read_ptr_fh[k] = ^(read_gray_fh >> k);
    end
  end

  // Ready
  logic ready_level;

  assign fill_level = alloc_next - read_ptr_fh;

  always_ff @(posedge fh_clk) begin
    if (write_reset) begin
      ready_level <= 1'b0;
    end else begin
      ready_level <= !fill_level[6];
    end
  end

  // The reset terms bypass the ready flop, which would add a cycle to the
  // reset crossing. Both are flop outputs of this clock, so the port still
  // settles early in the cycle.
  assign fh_tready = ready_level && fh_rst_n && core_rst_fh_n;

  // ==========================================================================
  // Read side, core_clk
  // ==========================================================================

  logic [6:0]    read_ptr;
  logic [6:0]    read_ptr_next;
  logic [6:0]    write_gray_meta;
  logic [6:0]    write_gray_core;
  logic          not_empty;
  logic          fetch;
  logic          fetch_pending;
  logic [6:0]    fetch_status;
  logic          pop;
  logic          head_valid;
  logic          skid_valid;
  logic [134:0]  skid_entry;
  logic [134:0]  fetch_entry;
  logic          reset_seen;

  // Write pointer from fh_clk
  bw_sync #(.WIDTH(7)) u_write_gray_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_meta)
  );

  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      write_gray_core <= 7'd0;
    end else begin
      write_gray_core <= write_gray_meta;
    end
  end

  // Fetch
  assign not_empty     = write_gray_core != read_gray;
  assign pop           = out_valid && out_ready;
  assign fetch         = !read_reset && not_empty
                         && ({1'b0, head_valid} + {1'b0, skid_valid} + {1'b0, fetch_pending} - {1'b0, pop} <= 2'd1);
  assign read_ptr_next = read_ptr + {6'd0, fetch};

  assign ram_re    = fetch;
  assign ram_raddr = read_ptr[5:0];

  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      read_ptr      <= 7'd0;
      read_gray     <= 7'd0;
      fetch_pending <= 1'b0;
    end else begin
      read_ptr      <= read_ptr_next;
      read_gray     <= read_ptr_next ^ (read_ptr_next >> 1);
      fetch_pending <= fetch;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fetch) begin
      fetch_status <= status_array[read_ptr[5:0]];
    end
  end

  // Output queue, head and skid
  assign fetch_entry = {fetch_status, ram_rd};

  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= fetch_pending || skid_valid || (head_valid && !pop);
      skid_valid <= skid_valid ? (!pop || fetch_pending) : (fetch_pending && head_valid && !pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!head_valid || pop) begin
      if (skid_valid) begin
        {out_last, out_bytes, out_error, out_data} <= skid_entry;
      end else if (fetch_pending) begin
        {out_last, out_bytes, out_error, out_data} <= fetch_entry;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (fetch_pending && (skid_valid ? pop : (head_valid && !pop))) begin
      skid_entry <= fetch_entry;
    end
  end

  assign out_valid = head_valid;

  // Resynchronization pulse at the start of a reset, which ends the message
  // that the parser holds; the parser is itself reset by core_rst_n
  always_ff @(posedge core_clk) begin
    reset_seen <= read_reset;
    out_resync <= read_reset && !reset_seen;
  end

endmodule
