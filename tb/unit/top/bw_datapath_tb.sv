// ============================================================================
// bw_datapath_tb.sv
// Unit testbench of the ingress datapath of bw_top
// ============================================================================

`timescale 1ps/1ps

module bw_datapath_tb;
  import bw_pkg::*;

  // ==========================================================================
  // Clocks and reset ports
  // ==========================================================================

  int   core_period;
  int   fh_period;
  logic core_clk   = 1'b0;
  logic fh_clk     = 1'b0;
  logic core_rst_n = 1'b0;
  logic fh_rst_n   = 1'b0;

  initial begin
    if (!$value$plusargs("core_period=%d", core_period)) begin
      core_period = 889;
    end
    if (!$value$plusargs("fh_period=%d", fh_period)) begin
      fh_period = 2560;
    end
  end

  initial begin
    #1;
    forever begin
      #(core_period / 2) core_clk = 1'b1;
      #(core_period - core_period / 2) core_clk = 1'b0;
    end
  end

  initial begin
    #7;
    forever begin
      #(fh_period / 2) fh_clk = 1'b1;
      #(fh_period - fh_period / 2) fh_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Datapath as bw_top builds it
  // ==========================================================================

  logic                core_sync_n;
  logic                fh_sync_n;
  logic                core_reset_n;
  logic                fh_reset_n;

  bw_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_sync_n)
  );

  bw_reset_pipe u_core_rst_pipe (
    .clk       (core_clk),
    .rst_n_in  (core_sync_n),
    .rst_n_out (core_reset_n)
  );

  bw_reset_sync u_fh_rst_sync (
    .clk       (fh_clk),
    .rst_n_in  (fh_rst_n),
    .test_mode (1'b0),
    .rst_n_out (fh_sync_n)
  );

  bw_reset_pipe u_fh_rst_pipe (
    .clk       (fh_clk),
    .rst_n_in  (fh_sync_n),
    .rst_n_out (fh_reset_n)
  );

  logic [127:0]        fh_tdata  = '0;
  logic [15:0]         fh_tkeep  = '0;
  logic                fh_tlast  = 1'b0;
  logic                fh_tvalid = 1'b0;
  logic                fh_tready;

  logic                ram_we;
  logic [5:0]          ram_waddr;
  logic [127:0]        ram_wd;
  logic                ram_re;
  logic [5:0]          ram_raddr;
  logic [127:0]        ram_rd;
  logic                beat_valid;
  logic                beat_ready;
  logic [127:0]        beat_data;
  logic [4:0]          beat_bytes;
  logic                beat_last;
  logic                beat_error;
  logic                beat_resync;

  logic [3:0]          ch_enable  = '0;
  logic [3:0][15:0]    eaxc       = '0;
  logic [31:0]         mc_valid   = '0;
  logic [31:0][1:0]    mc_channel = '0;
  logic [31:0][11:0]   mc_section = '0;
  logic [31:0]         mc_csf     = '0;
  logic [31:0][14:0]   mc_scaler  = '0;

  logic                field_sop;
  logic                field_exp;
  logic                field_beat;
  logic                field_eop;
  logic [127:0]        field_data;
  logic [1:0]          field_channel;
  logic [16:0]         field_tag;
  logic [8:0]          field_prb;
  logic [1:0]          field_index;
  logic [4:0]          field_width;
  logic                field_bfp;
  logic                field_mc;
  logic                field_csf;
  logic [14:0]         field_scaler;
  logic                sample_sop;
  logic                sample_beat;
  logic                sample_eop;
  logic [1:0]          sample_channel;
  logic [16:0]         sample_tag;
  logic [8:0]          sample_prb;
  logic [1:0]          sample_index;
  logic [127:0]        sample_data;

  logic [3:0]          fill_sop;
  logic [3:0][16:0]    fill_tag;
  logic [3:0]          fill_valid;
  logic [3:0][8:0]     fill_prb;
  logic [3:0][1:0]     fill_beat;
  logic [3:0][9:0]     fill_word;
  logic [3:0][127:0]   fill_data;
  logic [3:0]          fill_eop;

  logic                count_msg_rx;
  logic                count_msg_drop_format;
  logic                count_msg_drop_eaxc;
  logic                count_sec_drop_format;
  logic                count_sec_drop_noscale;
  logic                count_sec_trunc;

  bw_ingress_fifo u_ingress_fifo (
    .fh_clk     (fh_clk),
    .fh_rst_n   (fh_reset_n),
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .fh_tdata   (fh_tdata),
    .fh_tkeep   (fh_tkeep),
    .fh_tlast   (fh_tlast),
    .fh_tvalid  (fh_tvalid),
    .fh_tready  (fh_tready),
    .ram_we     (ram_we),
    .ram_waddr  (ram_waddr),
    .ram_wd     (ram_wd),
    .ram_re     (ram_re),
    .ram_raddr  (ram_raddr),
    .ram_rd     (ram_rd),
    .out_valid  (beat_valid),
    .out_ready  (beat_ready),
    .out_data   (beat_data),
    .out_bytes  (beat_bytes),
    .out_last   (beat_last),
    .out_error  (beat_error),
    .out_resync (beat_resync)
  );

  bw_fifo_ram_64x64 u_ingress_ram0 (
    .wclk  (fh_clk),
    .we    (ram_we),
    .waddr (ram_waddr),
    .wd    (ram_wd[63:0]),
    .rclk  (core_clk),
    .re    (ram_re),
    .raddr (ram_raddr),
    .rd    (ram_rd[63:0])
  );

  bw_fifo_ram_64x64 u_ingress_ram1 (
    .wclk  (fh_clk),
    .we    (ram_we),
    .waddr (ram_waddr),
    .wd    (ram_wd[127:64]),
    .rclk  (core_clk),
    .re    (ram_re),
    .raddr (ram_raddr),
    .rd    (ram_rd[127:64])
  );

  bw_section_parser u_parser (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .in_valid               (beat_valid),
    .in_ready               (beat_ready),
    .in_data                (beat_data),
    .in_bytes               (beat_bytes),
    .in_last                (beat_last),
    .in_error               (beat_error),
    .in_resync              (beat_resync),
    .ch_enable              (ch_enable),
    .eaxc                   (eaxc),
    .mc_valid               (mc_valid),
    .mc_channel             (mc_channel),
    .mc_section             (mc_section),
    .mc_csf                 (mc_csf),
    .mc_scaler              (mc_scaler),
    .tok_sop                (field_sop),
    .tok_exp                (field_exp),
    .tok_beat               (field_beat),
    .tok_eop                (field_eop),
    .tok_data               (field_data),
    .tok_channel            (field_channel),
    .tok_tag                (field_tag),
    .tok_prb                (field_prb),
    .tok_index              (field_index),
    .tok_width              (field_width),
    .tok_bfp                (field_bfp),
    .tok_mc                 (field_mc),
    .tok_csf                (field_csf),
    .tok_scaler             (field_scaler),
    .count_msg_rx           (count_msg_rx),
    .count_msg_drop_format  (count_msg_drop_format),
    .count_msg_drop_eaxc    (count_msg_drop_eaxc),
    .count_sec_drop_format  (count_sec_drop_format),
    .count_sec_drop_noscale (count_sec_drop_noscale),
    .count_sec_trunc        (count_sec_trunc)
  );

  bw_unpacker u_unpacker (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .tok_sop     (field_sop),
    .tok_exp     (field_exp),
    .tok_beat    (field_beat),
    .tok_eop     (field_eop),
    .tok_data    (field_data),
    .tok_channel (field_channel),
    .tok_tag     (field_tag),
    .tok_prb     (field_prb),
    .tok_index   (field_index),
    .tok_width   (field_width),
    .tok_bfp     (field_bfp),
    .tok_mc      (field_mc),
    .tok_csf     (field_csf),
    .tok_scaler  (field_scaler),
    .out_sop     (sample_sop),
    .out_beat    (sample_beat),
    .out_eop     (sample_eop),
    .out_channel (sample_channel),
    .out_tag     (sample_tag),
    .out_prb     (sample_prb),
    .out_index   (sample_index),
    .out_data    (sample_data)
  );

  bw_reorder u_reorder (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .in_sop     (sample_sop),
    .in_beat    (sample_beat),
    .in_eop     (sample_eop),
    .in_channel (sample_channel),
    .in_tag     (sample_tag),
    .in_prb     (sample_prb),
    .in_index   (sample_index),
    .in_data    (sample_data),
    .fill_sop   (fill_sop),
    .fill_tag   (fill_tag),
    .fill_valid (fill_valid),
    .fill_prb   (fill_prb),
    .fill_beat  (fill_beat),
    .fill_word  (fill_word),
    .fill_data  (fill_data),
    .fill_eop   (fill_eop)
  );

  // ==========================================================================
  // Log
  // ==========================================================================

  int      log_file;
  int      errors = 0;
  longint  core_cycle = 0;
  longint  fh_cycle = 0;

  task automatic fail(input string text);
    errors++;
    $fdisplay(log_file, "X %0d %s", core_cycle, text);
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  localparam int OP_CONFIG     = 0;
  localparam int OP_TABLE      = 1;
  localparam int OP_BEAT       = 2;
  localparam int OP_IDLE       = 3;
  localparam int OP_FH_RESET   = 5;
  localparam int OP_CORE_RESET = 6;
  localparam int OP_END        = 7;

  int      fh_reset_cycles   = 0;
  int      core_reset_cycles = 0;
  int      fh_reset_offset   = 0;
  int      core_reset_offset = 0;
  logic    fh_reset_start    = 1'b0;
  logic    core_reset_start  = 1'b0;

  // Asserted between clock edges, as the ports are asynchronous
  always @(posedge fh_reset_start) begin
    #(fh_reset_offset) fh_rst_n = 1'b0;
    $fdisplay(log_file, "R %0d fh_low", core_cycle);
    repeat (fh_reset_cycles) @(posedge fh_clk);
    #(fh_reset_offset) fh_rst_n = 1'b1;
    $fdisplay(log_file, "R %0d fh_high", core_cycle);
    fh_reset_start = 1'b0;
  end

  always @(posedge core_reset_start) begin
    #(core_reset_offset) core_rst_n = 1'b0;
    $fdisplay(log_file, "R %0d core_low", core_cycle);
    repeat (core_reset_cycles) @(posedge fh_clk);
    #(core_reset_offset) core_rst_n = 1'b1;
    $fdisplay(log_file, "R %0d core_high", core_cycle);
    core_reset_start = 1'b0;
  end

  initial begin
    string          stim_name;
    string          log_name;
    int             stim_file;
    int             fields;
    int             op;
    logic [31:0]    a;
    logic [31:0]    b;
    logic [31:0]    c;
    logic [31:0]    d;
    logic [31:0]    e;
    logic [127:0]   data;
    logic           ready_now;
    logic           abandoned;
    logic           mac_in_packet;

    if (!$value$plusargs("stim=%s", stim_name)) begin
      $fatal(1, "no +stim");
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "no +log");
    end
    stim_file = $fopen(stim_name, "r");
    log_file  = $fopen(log_name, "w");
    if (stim_file == 0 || log_file == 0) begin
      $fatal(1, "cannot open the stimulus or the log");
    end

    abandoned     = 1'b0;
    mac_in_packet = 1'b0;

    // Power-up reset of both domains
    repeat (20) @(posedge fh_clk);
    #300;
    core_rst_n = 1'b1;
    fh_rst_n   = 1'b1;
    repeat (10) @(posedge fh_clk);
    #1;

    forever begin
      fields = $fscanf(stim_file, "%h %h %h %h %h %h %h\n", op, a, b, c, d, e, data);
      if (fields != 7) begin
        fail("stimulus line unreadable");
        op = OP_END;
      end
      case (op)
        OP_CONFIG: begin
          ch_enable = a[3:0];
          eaxc[0]   = b[15:0];
          eaxc[1]   = c[15:0];
          eaxc[2]   = d[15:0];
          eaxc[3]   = e[15:0];
        end

        OP_TABLE: begin
          mc_valid[a]   = b[0];
          mc_channel[a] = c[1:0];
          mc_section[a] = d[11:0];
          mc_csf[a]     = e[15];
          mc_scaler[a]  = e[14:0];
        end

        // Inputs change just after an edge, and fh_tready is read at the
        // falling edge before the one that takes the beat.
        // With b[1] set the MAC sends nothing while fh_rst_n is low and gives
        // up the packet that the reset cut, as its own reset would.
        OP_BEAT: begin
          if (b[1] && !fh_rst_n && mac_in_packet) begin
            abandoned = 1'b1;
          end
          if (b[1] && abandoned) begin
            abandoned     = !b[0];
            mac_in_packet = !b[0];
          end else begin
            while (b[1] && !fh_rst_n) begin
              @(posedge fh_clk);
              #1;
            end
            fh_tdata  = data;
            fh_tkeep  = a[15:0];
            fh_tlast  = b[0];
            fh_tvalid = 1'b1;
            forever begin
              @(negedge fh_clk);
              if (b[1] && !fh_rst_n) begin
                fh_tvalid = 1'b0;
                if (mac_in_packet) begin
                  abandoned     = !b[0];
                  mac_in_packet = !b[0];
                  break;
                end
                while (!fh_rst_n) begin
                  @(posedge fh_clk);
                  #1;
                end
                fh_tvalid = 1'b1;
                continue;
              end
              ready_now = fh_tready;
              @(posedge fh_clk);
              #1;
              if (ready_now) begin
                mac_in_packet = !b[0];
                break;
              end
            end
            fh_tvalid = 1'b0;
          end
        end

        OP_IDLE: begin
          repeat (a) @(posedge fh_clk);
          #1;
        end

        OP_FH_RESET: begin
          fh_reset_cycles = a;
          fh_reset_offset = b;
          fh_reset_start  = 1'b1;
        end

        OP_CORE_RESET: begin
          core_reset_cycles = a;
          core_reset_offset = b;
          core_reset_start  = 1'b1;
        end

        default: begin
          repeat (3000) @(posedge core_clk);
          if (u_ingress_fifo.head_valid) begin
            fail("ingress FIFO not drained at the end");
          end
          foreach (accepted[i]) begin
            if (accepted[i].generation == write_generation) begin
              fail("accepted beat never reached the parser");
              break;
            end
          end
          $fdisplay(log_file, "Z %0d errors %0d accepted %0d", core_cycle, errors, accepted_count);
          $fclose(log_file);
          $finish;
        end
      endcase
    end
  end

  initial begin
    #(200_000_000);
    fail("time-out");
    $fdisplay(log_file, "Z %0d errors %0d timeout", core_cycle, errors);
    $fclose(log_file);
    $finish;
  end

  // ==========================================================================
  // Ingress integrity
  // ==========================================================================

  typedef struct {
    int           generation;
    logic [127:0] data;
    logic         last;
  } accepted_t;

  accepted_t accepted[$];
  int        write_generation = 0;
  int        accepted_count   = 0;
  logic      write_reset_seen = 1'b0;
  int        fh_reset_age     = -1;
  int        core_reset_age   = -1;
  logic      fh_port_previous   = 1'b0;
  logic      core_port_previous = 1'b0;

  // Monitors sample at the falling edge, where every flop output is settled
  // for the rising edge that follows.
  // The rest of a packet cut by a core reset alone is dropped at the port
  logic      port_in_packet = 1'b0;
  logic      drop_rest      = 1'b0;

  always @(negedge fh_clk) begin
    fh_cycle++;
    if (!core_rst_n && fh_rst_n && port_in_packet) begin
      drop_rest = 1'b1;
    end
    if (!fh_rst_n) begin
      port_in_packet = 1'b0;
      drop_rest      = 1'b0;
    end
    if (fh_tvalid && fh_tready) begin
      if (!drop_rest || u_ingress_fifo.write_reset) begin
        accepted.push_back('{write_generation, fh_tdata, fh_tlast});
      end
      if (fh_tlast && !u_ingress_fifo.write_reset) begin
        drop_rest = 1'b0;
      end
      port_in_packet = !fh_tlast;
      accepted_count++;
    end
    if (write_reset_seen && fh_tready) begin
      fail("fh_tready high while the write side is in reset");
    end
    write_reset_seen = u_ingress_fifo.write_reset;
    if (u_ingress_fifo.write_reset) begin
      write_generation = accepted_count + 1;
      // A core reset empties the FIFO before its read side reads again
      if (!u_ingress_fifo.core_rst_n) begin
        while (accepted.size() > 0 && accepted[0].generation != write_generation) begin
          void'(accepted.pop_front());
        end
      end
    end

    // Edges from each reset port falling to fh_tready low
    if (fh_port_previous && !fh_rst_n) begin
      fh_reset_age = 0;
    end
    if (core_port_previous && !core_rst_n) begin
      core_reset_age = 0;
    end
    fh_port_previous   = fh_rst_n;
    core_port_previous = core_rst_n;
    if (fh_reset_age >= 0) begin
      if (!fh_tready) begin
        $fdisplay(log_file, "T %0d fh_reset_to_ready_low %0d", core_cycle, fh_reset_age);
        fh_reset_age = -1;
      end else begin
        fh_reset_age++;
      end
    end
    if (core_reset_age >= 0) begin
      if (!fh_tready) begin
        $fdisplay(log_file, "T %0d core_reset_to_ready_low %0d", core_cycle, core_reset_age);
        core_reset_age = -1;
      end else begin
        core_reset_age++;
      end
    end
  end

  always @(negedge core_clk) begin
    core_cycle++;
    if (beat_resync) begin
      while (accepted.size() > 0 && accepted[0].generation != write_generation) begin
        void'(accepted.pop_front());
      end
      $fdisplay(log_file, "Y %0d resync", core_cycle);
    end
    if (beat_valid && beat_ready) begin
      if (accepted.size() == 0) begin
        fail("beat read that was never accepted");
      end else begin
        if (accepted[0].data != beat_data || accepted[0].last != beat_last) begin
          fail($sformatf("beat read out of order or corrupted: %032h %0d, expected %032h %0d",
                         beat_data, beat_last, accepted[0].data, accepted[0].last));
        end
        void'(accepted.pop_front());
      end
    end
  end

  // ==========================================================================
  // Fill buses and counters
  // ==========================================================================

  always @(negedge core_clk) begin
    for (int n = 0; n < 4; n++) begin
      if (fill_sop[n]) begin
        $fdisplay(log_file, "S %0d %0d %0d", core_cycle, n, fill_tag[n]);
      end
      if (fill_valid[n]) begin
        $fdisplay(log_file, "B %0d %0d %0d %0d %0d %0d %032h", core_cycle, n, fill_prb[n], fill_beat[n],
                  fill_word[n], fill_eop[n], fill_data[n]);
      end else if (fill_eop[n]) begin
        $fdisplay(log_file, "E %0d %0d", core_cycle, n);
      end
    end
    if (count_msg_rx) begin
      $fdisplay(log_file, "K %0d msg_rx", core_cycle);
    end

    // Headers taken by the parser
    if (u_parser.cmd_hdr) begin
      $fdisplay(log_file, "H %0d header", core_cycle);
    end
    if (u_parser.cmd_sec) begin
      $fdisplay(log_file, "G %0d section", core_cycle);
    end
    if (count_msg_drop_format) begin
      $fdisplay(log_file, "K %0d msg_drop_format", core_cycle);
    end
    if (count_msg_drop_eaxc) begin
      $fdisplay(log_file, "K %0d msg_drop_eaxc", core_cycle);
    end
    if (count_sec_drop_format) begin
      $fdisplay(log_file, "K %0d sec_drop_format", core_cycle);
    end
    if (count_sec_drop_noscale) begin
      $fdisplay(log_file, "K %0d sec_drop_noscale", core_cycle);
    end
    if (count_sec_trunc) begin
      $fdisplay(log_file, "K %0d sec_trunc", core_cycle);
    end
  end

endmodule
