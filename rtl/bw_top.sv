// ============================================================================
// bw_top.sv
// Basswood-FHD top level: ingress, unpacking and four channels
// ============================================================================

module bw_top
  import bw_pkg::*;
(
  // Core
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Fronthaul ingress
  input  logic         fh_clk,
  input  logic         fh_rst_n,
  input  logic [127:0] fh_tdata,
  input  logic [15:0]  fh_tkeep,
  input  logic         fh_tlast,
  input  logic         fh_tvalid,
  output logic         fh_tready,

  // Register port
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // DFE lane 0
  input  logic         smp_clk0,
  input  logic         smp_rst_n0,
  input  logic         dfe0_strobe,
  output logic         dfe0_valid,
  output logic [31:0]  dfe0_iq,

  // DFE lane 1
  input  logic         smp_clk1,
  input  logic         smp_rst_n1,
  input  logic         dfe1_strobe,
  output logic         dfe1_valid,
  output logic [31:0]  dfe1_iq,

  // DFE lane 2
  input  logic         smp_clk2,
  input  logic         smp_rst_n2,
  input  logic         dfe2_strobe,
  output logic         dfe2_valid,
  output logic [31:0]  dfe2_iq,

  // DFE lane 3
  input  logic         smp_clk3,
  input  logic         smp_rst_n3,
  input  logic         dfe3_strobe,
  output logic         dfe3_valid,
  output logic [31:0]  dfe3_iq,

  // Test
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clock;
  logic fh_clock;
  logic cfg_clock;
  logic smp_clock0;
  logic smp_clock1;
  logic smp_clock2;
  logic smp_clock3;

  bw_clock_mux u_core_clk_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  bw_clock_mux u_fh_clk_mux (
    .clk_func  (fh_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (fh_clock)
  );

  bw_clock_mux u_cfg_clk_mux (
    .clk_func  (cfg_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_clock)
  );

  bw_clock_mux u_smp_clk_mux0 (
    .clk_func  (smp_clk0),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (smp_clock0)
  );

  bw_clock_mux u_smp_clk_mux1 (
    .clk_func  (smp_clk1),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (smp_clock1)
  );

  bw_clock_mux u_smp_clk_mux2 (
    .clk_func  (smp_clk2),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (smp_clock2)
  );

  bw_clock_mux u_smp_clk_mux3 (
    .clk_func  (smp_clk3),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (smp_clock3)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_sync_n;
  logic fh_sync_n;
  logic cfg_sync_n;
  logic core_sync_cfg_n;
  logic smp_sync_n0;
  logic smp_sync_n1;
  logic smp_sync_n2;
  logic smp_sync_n3;
  logic core_reset_n;
  logic fh_reset_n;
  logic cfg_reset_n;
  logic smp_reset_n0;
  logic smp_reset_n1;
  logic smp_reset_n2;
  logic smp_reset_n3;

  bw_reset_sync u_core_rst_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_sync_n)
  );

  bw_reset_pipe u_core_rst_pipe (
    .clk       (core_clock),
    .rst_n_in  (core_sync_n),
    .rst_n_out (core_reset_n)
  );

  bw_reset_sync u_fh_rst_sync (
    .clk       (fh_clock),
    .rst_n_in  (fh_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fh_sync_n)
  );

  bw_reset_pipe u_fh_rst_pipe (
    .clk       (fh_clock),
    .rst_n_in  (fh_sync_n),
    .rst_n_out (fh_reset_n)
  );

  bw_reset_sync u_cfg_rst_sync (
    .clk       (cfg_clock),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_sync_n)
  );

  bw_reset_pipe u_cfg_rst_pipe (
    .clk       (cfg_clock),
    .rst_n_in  (cfg_sync_n),
    .rst_n_out (cfg_reset_n)
  );

  // core_rst_n on cfg_clk, for the register handshake alone
  bw_reset_sync u_core_rst_cfg_sync (
    .clk       (cfg_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_sync_cfg_n)
  );

  bw_reset_sync u_smp_rst_sync0 (
    .clk       (smp_clock0),
    .rst_n_in  (smp_rst_n0),
    .test_mode (test_mode),
    .rst_n_out (smp_sync_n0)
  );

  bw_reset_pipe u_smp_rst_pipe0 (
    .clk       (smp_clock0),
    .rst_n_in  (smp_sync_n0),
    .rst_n_out (smp_reset_n0)
  );

  bw_reset_sync u_smp_rst_sync1 (
    .clk       (smp_clock1),
    .rst_n_in  (smp_rst_n1),
    .test_mode (test_mode),
    .rst_n_out (smp_sync_n1)
  );

  bw_reset_pipe u_smp_rst_pipe1 (
    .clk       (smp_clock1),
    .rst_n_in  (smp_sync_n1),
    .rst_n_out (smp_reset_n1)
  );

  bw_reset_sync u_smp_rst_sync2 (
    .clk       (smp_clock2),
    .rst_n_in  (smp_rst_n2),
    .test_mode (test_mode),
    .rst_n_out (smp_sync_n2)
  );

  bw_reset_pipe u_smp_rst_pipe2 (
    .clk       (smp_clock2),
    .rst_n_in  (smp_sync_n2),
    .rst_n_out (smp_reset_n2)
  );

  bw_reset_sync u_smp_rst_sync3 (
    .clk       (smp_clock3),
    .rst_n_in  (smp_rst_n3),
    .test_mode (test_mode),
    .rst_n_out (smp_sync_n3)
  );

  bw_reset_pipe u_smp_rst_pipe3 (
    .clk       (smp_clock3),
    .rst_n_in  (smp_sync_n3),
    .rst_n_out (smp_reset_n3)
  );

  // ==========================================================================
  // Ingress FIFO
  // ==========================================================================

  logic          ingress_we;
  logic [5:0]    ingress_waddr;
  logic [127:0]  ingress_wd;
  logic          ingress_re;
  logic [5:0]    ingress_raddr;
  logic [127:0]  ingress_rd;
  logic          beat_valid;
  logic          beat_ready;
  logic [127:0]  beat_data;
  logic [4:0]    beat_bytes;
  logic          beat_last;
  logic          beat_error;
  logic          beat_resync;

  bw_ingress_fifo u_ingress_fifo (
    .fh_clk     (fh_clock),
    .fh_rst_n   (fh_reset_n),
    .core_clk   (core_clock),
    .core_rst_n (core_reset_n),
    .fh_tdata   (fh_tdata),
    .fh_tkeep   (fh_tkeep),
    .fh_tlast   (fh_tlast),
    .fh_tvalid  (fh_tvalid),
    .fh_tready  (fh_tready),
    .ram_we     (ingress_we),
    .ram_waddr  (ingress_waddr),
    .ram_wd     (ingress_wd),
    .ram_re     (ingress_re),
    .ram_raddr  (ingress_raddr),
    .ram_rd     (ingress_rd),
    .out_valid  (beat_valid),
    .out_ready  (beat_ready),
    .out_data   (beat_data),
    .out_bytes  (beat_bytes),
    .out_last   (beat_last),
    .out_error  (beat_error),
    .out_resync (beat_resync)
  );

  bw_fifo_ram_64x64 u_ingress_ram0 (
    .wclk  (fh_clock),
    .we    (ingress_we),
    .waddr (ingress_waddr),
    .wd    (ingress_wd[63:0]),
    .rclk  (core_clock),
    .re    (ingress_re),
    .raddr (ingress_raddr),
    .rd    (ingress_rd[63:0])
  );

  bw_fifo_ram_64x64 u_ingress_ram1 (
    .wclk  (fh_clock),
    .we    (ingress_we),
    .waddr (ingress_waddr),
    .wd    (ingress_wd[127:64]),
    .rclk  (core_clock),
    .re    (ingress_re),
    .raddr (ingress_raddr),
    .rd    (ingress_rd[127:64])
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [3:0]          ch_enable;
  logic [3:0][15:0]    eaxc;
  logic [15:0]         gain;
  logic [4:0]          gain_shift;
  logic [31:0]         mc_valid;
  logic [31:0][1:0]    mc_channel;
  logic [31:0][11:0]   mc_section;
  logic [31:0]         mc_csf;
  logic [31:0][14:0]   mc_scaler;
  logic                count_msg_rx;
  logic                count_msg_drop_format;
  logic                count_msg_drop_eaxc;
  logic                count_sec_drop_format;
  logic                count_sec_drop_noscale;
  logic                count_sec_trunc;
  logic [3:0]          reg_req;
  logic                reg_write;
  logic [9:0]          reg_addr;
  logic [31:0]         reg_wdata;
  logic [3:0]          reg_ack;
  logic [3:0][31:0]    reg_rdata;

  bw_regs u_regs (
    .cfg_clk                (cfg_clock),
    .cfg_rst_n              (cfg_reset_n),
    .core_clk               (core_clock),
    .core_rst_n             (core_reset_n),
    .cfg_rst_fast_n         (cfg_sync_n),
    .core_rst_fast_n        (core_sync_cfg_n),
    .cfg_req                (cfg_req),
    .cfg_write              (cfg_write),
    .cfg_addr               (cfg_addr),
    .cfg_wdata              (cfg_wdata),
    .cfg_ack                (cfg_ack),
    .cfg_rdata              (cfg_rdata),
    .ch_enable              (ch_enable),
    .eaxc                   (eaxc),
    .gain                   (gain),
    .shift                  (gain_shift),
    .mc_valid               (mc_valid),
    .mc_channel             (mc_channel),
    .mc_section             (mc_section),
    .mc_csf                 (mc_csf),
    .mc_scaler              (mc_scaler),
    .count_msg_rx           (count_msg_rx),
    .count_msg_drop_format  (count_msg_drop_format),
    .count_msg_drop_eaxc    (count_msg_drop_eaxc),
    .count_sec_drop_format  (count_sec_drop_format),
    .count_sec_drop_noscale (count_sec_drop_noscale),
    .count_sec_trunc        (count_sec_trunc),
    .reg_req                (reg_req),
    .reg_write              (reg_write),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_ack                (reg_ack),
    .reg_rdata              (reg_rdata)
  );

  // Register bus stage above each slice
  // The bus runs from the register block at the west end across the die, so
  // each channel takes it through a stage of its own. The stage loads only on
  // its channel's request, which also keeps synthesis from merging the four.
  logic [3:0]          slice_req;
  logic [3:0]          slice_write;
  logic [3:0][9:0]     slice_addr;
  logic [3:0][31:0]    slice_wdata;
  logic [3:0]          channel_ack;
  logic [3:0][31:0]    channel_rdata;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      slice_req <= '0;
      reg_ack   <= '0;
    end else begin
      slice_req <= reg_req;
      reg_ack   <= channel_ack;
    end
  end

  always_ff @(posedge core_clock) begin
    for (int n = 0; n < 4; n++) begin
      if (reg_req[n]) begin
        slice_write[n] <= reg_write;
        slice_addr[n]  <= reg_addr;
        slice_wdata[n] <= reg_wdata;
      end
      if (channel_ack[n]) begin
        reg_rdata[n] <= channel_rdata[n];
      end
    end
  end

  // ==========================================================================
  // Parser, unpacker and reorder
  // ==========================================================================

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

  bw_section_parser u_parser (
    .clk                    (core_clock),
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
    .clk         (core_clock),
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
    .clk        (core_clock),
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
  // Scan
  // ==========================================================================

  // The top's own chains are stitched after placement and are empty here
  logic [3:0][CHANNEL_CHAINS-1:0] channel_scan_out;

  always_comb begin
    for (int i = 0; i < TOP_CHAINS; i++) begin
      scan_out[i] = test_mode & scan_in[i];
    end
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < CHANNEL_CHAINS; k++) begin
        scan_out[TOP_CHAINS + CHANNEL_CHAINS * n + k] = test_mode & channel_scan_out[n][k];
      end
    end
  end

  // ==========================================================================
  // Channel macro nets
  // ==========================================================================

  // Channel 0 macro nets
  logic [7:0]   ch0_buf0_0_addr;
  logic         ch0_buf0_0_ce;
  logic         ch0_buf0_0_we;
  logic [127:0] ch0_buf0_0_wd;
  logic [127:0] ch0_buf0_0_rd;
  logic [7:0]   ch0_buf0_1_addr;
  logic         ch0_buf0_1_ce;
  logic         ch0_buf0_1_we;
  logic [127:0] ch0_buf0_1_wd;
  logic [127:0] ch0_buf0_1_rd;
  logic [7:0]   ch0_buf0_2_addr;
  logic         ch0_buf0_2_ce;
  logic         ch0_buf0_2_we;
  logic [127:0] ch0_buf0_2_wd;
  logic [127:0] ch0_buf0_2_rd;
  logic [7:0]   ch0_buf0_3_addr;
  logic         ch0_buf0_3_ce;
  logic         ch0_buf0_3_we;
  logic [127:0] ch0_buf0_3_wd;
  logic [127:0] ch0_buf0_3_rd;
  logic [7:0]   ch0_buf1_0_addr;
  logic         ch0_buf1_0_ce;
  logic         ch0_buf1_0_we;
  logic [127:0] ch0_buf1_0_wd;
  logic [127:0] ch0_buf1_0_rd;
  logic [7:0]   ch0_buf1_1_addr;
  logic         ch0_buf1_1_ce;
  logic         ch0_buf1_1_we;
  logic [127:0] ch0_buf1_1_wd;
  logic [127:0] ch0_buf1_1_rd;
  logic [7:0]   ch0_buf1_2_addr;
  logic         ch0_buf1_2_ce;
  logic         ch0_buf1_2_we;
  logic [127:0] ch0_buf1_2_wd;
  logic [127:0] ch0_buf1_2_rd;
  logic [7:0]   ch0_buf1_3_addr;
  logic         ch0_buf1_3_ce;
  logic         ch0_buf1_3_we;
  logic [127:0] ch0_buf1_3_wd;
  logic [127:0] ch0_buf1_3_rd;
  logic [7:0]   ch0_buf2_0_addr;
  logic         ch0_buf2_0_ce;
  logic         ch0_buf2_0_we;
  logic [127:0] ch0_buf2_0_wd;
  logic [127:0] ch0_buf2_0_rd;
  logic [7:0]   ch0_buf2_1_addr;
  logic         ch0_buf2_1_ce;
  logic         ch0_buf2_1_we;
  logic [127:0] ch0_buf2_1_wd;
  logic [127:0] ch0_buf2_1_rd;
  logic [7:0]   ch0_buf2_2_addr;
  logic         ch0_buf2_2_ce;
  logic         ch0_buf2_2_we;
  logic [127:0] ch0_buf2_2_wd;
  logic [127:0] ch0_buf2_2_rd;
  logic [7:0]   ch0_buf2_3_addr;
  logic         ch0_buf2_3_ce;
  logic         ch0_buf2_3_we;
  logic [127:0] ch0_buf2_3_wd;
  logic [127:0] ch0_buf2_3_rd;
  logic [7:0]   ch0_twd0_addr;
  logic         ch0_twd0_ce;
  logic         ch0_twd0_we;
  logic [31:0]  ch0_twd0_wd;
  logic [31:0]  ch0_twd0_rd;
  logic [7:0]   ch0_twd1_addr;
  logic         ch0_twd1_ce;
  logic         ch0_twd1_we;
  logic [31:0]  ch0_twd1_wd;
  logic [31:0]  ch0_twd1_rd;

  // Channel 1 macro nets
  logic [7:0]   ch1_buf0_0_addr;
  logic         ch1_buf0_0_ce;
  logic         ch1_buf0_0_we;
  logic [127:0] ch1_buf0_0_wd;
  logic [127:0] ch1_buf0_0_rd;
  logic [7:0]   ch1_buf0_1_addr;
  logic         ch1_buf0_1_ce;
  logic         ch1_buf0_1_we;
  logic [127:0] ch1_buf0_1_wd;
  logic [127:0] ch1_buf0_1_rd;
  logic [7:0]   ch1_buf0_2_addr;
  logic         ch1_buf0_2_ce;
  logic         ch1_buf0_2_we;
  logic [127:0] ch1_buf0_2_wd;
  logic [127:0] ch1_buf0_2_rd;
  logic [7:0]   ch1_buf0_3_addr;
  logic         ch1_buf0_3_ce;
  logic         ch1_buf0_3_we;
  logic [127:0] ch1_buf0_3_wd;
  logic [127:0] ch1_buf0_3_rd;
  logic [7:0]   ch1_buf1_0_addr;
  logic         ch1_buf1_0_ce;
  logic         ch1_buf1_0_we;
  logic [127:0] ch1_buf1_0_wd;
  logic [127:0] ch1_buf1_0_rd;
  logic [7:0]   ch1_buf1_1_addr;
  logic         ch1_buf1_1_ce;
  logic         ch1_buf1_1_we;
  logic [127:0] ch1_buf1_1_wd;
  logic [127:0] ch1_buf1_1_rd;
  logic [7:0]   ch1_buf1_2_addr;
  logic         ch1_buf1_2_ce;
  logic         ch1_buf1_2_we;
  logic [127:0] ch1_buf1_2_wd;
  logic [127:0] ch1_buf1_2_rd;
  logic [7:0]   ch1_buf1_3_addr;
  logic         ch1_buf1_3_ce;
  logic         ch1_buf1_3_we;
  logic [127:0] ch1_buf1_3_wd;
  logic [127:0] ch1_buf1_3_rd;
  logic [7:0]   ch1_buf2_0_addr;
  logic         ch1_buf2_0_ce;
  logic         ch1_buf2_0_we;
  logic [127:0] ch1_buf2_0_wd;
  logic [127:0] ch1_buf2_0_rd;
  logic [7:0]   ch1_buf2_1_addr;
  logic         ch1_buf2_1_ce;
  logic         ch1_buf2_1_we;
  logic [127:0] ch1_buf2_1_wd;
  logic [127:0] ch1_buf2_1_rd;
  logic [7:0]   ch1_buf2_2_addr;
  logic         ch1_buf2_2_ce;
  logic         ch1_buf2_2_we;
  logic [127:0] ch1_buf2_2_wd;
  logic [127:0] ch1_buf2_2_rd;
  logic [7:0]   ch1_buf2_3_addr;
  logic         ch1_buf2_3_ce;
  logic         ch1_buf2_3_we;
  logic [127:0] ch1_buf2_3_wd;
  logic [127:0] ch1_buf2_3_rd;
  logic [7:0]   ch1_twd0_addr;
  logic         ch1_twd0_ce;
  logic         ch1_twd0_we;
  logic [31:0]  ch1_twd0_wd;
  logic [31:0]  ch1_twd0_rd;
  logic [7:0]   ch1_twd1_addr;
  logic         ch1_twd1_ce;
  logic         ch1_twd1_we;
  logic [31:0]  ch1_twd1_wd;
  logic [31:0]  ch1_twd1_rd;

  // Channel 2 macro nets
  logic [7:0]   ch2_buf0_0_addr;
  logic         ch2_buf0_0_ce;
  logic         ch2_buf0_0_we;
  logic [127:0] ch2_buf0_0_wd;
  logic [127:0] ch2_buf0_0_rd;
  logic [7:0]   ch2_buf0_1_addr;
  logic         ch2_buf0_1_ce;
  logic         ch2_buf0_1_we;
  logic [127:0] ch2_buf0_1_wd;
  logic [127:0] ch2_buf0_1_rd;
  logic [7:0]   ch2_buf0_2_addr;
  logic         ch2_buf0_2_ce;
  logic         ch2_buf0_2_we;
  logic [127:0] ch2_buf0_2_wd;
  logic [127:0] ch2_buf0_2_rd;
  logic [7:0]   ch2_buf0_3_addr;
  logic         ch2_buf0_3_ce;
  logic         ch2_buf0_3_we;
  logic [127:0] ch2_buf0_3_wd;
  logic [127:0] ch2_buf0_3_rd;
  logic [7:0]   ch2_buf1_0_addr;
  logic         ch2_buf1_0_ce;
  logic         ch2_buf1_0_we;
  logic [127:0] ch2_buf1_0_wd;
  logic [127:0] ch2_buf1_0_rd;
  logic [7:0]   ch2_buf1_1_addr;
  logic         ch2_buf1_1_ce;
  logic         ch2_buf1_1_we;
  logic [127:0] ch2_buf1_1_wd;
  logic [127:0] ch2_buf1_1_rd;
  logic [7:0]   ch2_buf1_2_addr;
  logic         ch2_buf1_2_ce;
  logic         ch2_buf1_2_we;
  logic [127:0] ch2_buf1_2_wd;
  logic [127:0] ch2_buf1_2_rd;
  logic [7:0]   ch2_buf1_3_addr;
  logic         ch2_buf1_3_ce;
  logic         ch2_buf1_3_we;
  logic [127:0] ch2_buf1_3_wd;
  logic [127:0] ch2_buf1_3_rd;
  logic [7:0]   ch2_buf2_0_addr;
  logic         ch2_buf2_0_ce;
  logic         ch2_buf2_0_we;
  logic [127:0] ch2_buf2_0_wd;
  logic [127:0] ch2_buf2_0_rd;
  logic [7:0]   ch2_buf2_1_addr;
  logic         ch2_buf2_1_ce;
  logic         ch2_buf2_1_we;
  logic [127:0] ch2_buf2_1_wd;
  logic [127:0] ch2_buf2_1_rd;
  logic [7:0]   ch2_buf2_2_addr;
  logic         ch2_buf2_2_ce;
  logic         ch2_buf2_2_we;
  logic [127:0] ch2_buf2_2_wd;
  logic [127:0] ch2_buf2_2_rd;
  logic [7:0]   ch2_buf2_3_addr;
  logic         ch2_buf2_3_ce;
  logic         ch2_buf2_3_we;
  logic [127:0] ch2_buf2_3_wd;
  logic [127:0] ch2_buf2_3_rd;
  logic [7:0]   ch2_twd0_addr;
  logic         ch2_twd0_ce;
  logic         ch2_twd0_we;
  logic [31:0]  ch2_twd0_wd;
  logic [31:0]  ch2_twd0_rd;
  logic [7:0]   ch2_twd1_addr;
  logic         ch2_twd1_ce;
  logic         ch2_twd1_we;
  logic [31:0]  ch2_twd1_wd;
  logic [31:0]  ch2_twd1_rd;

  // Channel 3 macro nets
  logic [7:0]   ch3_buf0_0_addr;
  logic         ch3_buf0_0_ce;
  logic         ch3_buf0_0_we;
  logic [127:0] ch3_buf0_0_wd;
  logic [127:0] ch3_buf0_0_rd;
  logic [7:0]   ch3_buf0_1_addr;
  logic         ch3_buf0_1_ce;
  logic         ch3_buf0_1_we;
  logic [127:0] ch3_buf0_1_wd;
  logic [127:0] ch3_buf0_1_rd;
  logic [7:0]   ch3_buf0_2_addr;
  logic         ch3_buf0_2_ce;
  logic         ch3_buf0_2_we;
  logic [127:0] ch3_buf0_2_wd;
  logic [127:0] ch3_buf0_2_rd;
  logic [7:0]   ch3_buf0_3_addr;
  logic         ch3_buf0_3_ce;
  logic         ch3_buf0_3_we;
  logic [127:0] ch3_buf0_3_wd;
  logic [127:0] ch3_buf0_3_rd;
  logic [7:0]   ch3_buf1_0_addr;
  logic         ch3_buf1_0_ce;
  logic         ch3_buf1_0_we;
  logic [127:0] ch3_buf1_0_wd;
  logic [127:0] ch3_buf1_0_rd;
  logic [7:0]   ch3_buf1_1_addr;
  logic         ch3_buf1_1_ce;
  logic         ch3_buf1_1_we;
  logic [127:0] ch3_buf1_1_wd;
  logic [127:0] ch3_buf1_1_rd;
  logic [7:0]   ch3_buf1_2_addr;
  logic         ch3_buf1_2_ce;
  logic         ch3_buf1_2_we;
  logic [127:0] ch3_buf1_2_wd;
  logic [127:0] ch3_buf1_2_rd;
  logic [7:0]   ch3_buf1_3_addr;
  logic         ch3_buf1_3_ce;
  logic         ch3_buf1_3_we;
  logic [127:0] ch3_buf1_3_wd;
  logic [127:0] ch3_buf1_3_rd;
  logic [7:0]   ch3_buf2_0_addr;
  logic         ch3_buf2_0_ce;
  logic         ch3_buf2_0_we;
  logic [127:0] ch3_buf2_0_wd;
  logic [127:0] ch3_buf2_0_rd;
  logic [7:0]   ch3_buf2_1_addr;
  logic         ch3_buf2_1_ce;
  logic         ch3_buf2_1_we;
  logic [127:0] ch3_buf2_1_wd;
  logic [127:0] ch3_buf2_1_rd;
  logic [7:0]   ch3_buf2_2_addr;
  logic         ch3_buf2_2_ce;
  logic         ch3_buf2_2_we;
  logic [127:0] ch3_buf2_2_wd;
  logic [127:0] ch3_buf2_2_rd;
  logic [7:0]   ch3_buf2_3_addr;
  logic         ch3_buf2_3_ce;
  logic         ch3_buf2_3_we;
  logic [127:0] ch3_buf2_3_wd;
  logic [127:0] ch3_buf2_3_rd;
  logic [7:0]   ch3_twd0_addr;
  logic         ch3_twd0_ce;
  logic         ch3_twd0_we;
  logic [31:0]  ch3_twd0_wd;
  logic [31:0]  ch3_twd0_rd;
  logic [7:0]   ch3_twd1_addr;
  logic         ch3_twd1_ce;
  logic         ch3_twd1_we;
  logic [31:0]  ch3_twd1_wd;
  logic [31:0]  ch3_twd1_rd;

  // ==========================================================================
  // Channel 0
  // ==========================================================================

  bw_channel u_channel0 (
    .core_clk    (core_clock),
    .core_rst_n  (core_reset_n),
    .smp_clk     (smp_clock0),
    .smp_rst_n   (smp_reset_n0),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[12:8]),
    .scan_out    (channel_scan_out[0]),
    .fill_sop    (fill_sop[0]),
    .fill_tag    (fill_tag[0]),
    .fill_valid  (fill_valid[0]),
    .fill_prb    (fill_prb[0]),
    .fill_beat   (fill_beat[0]),
    .fill_word   (fill_word[0]),
    .fill_data   (fill_data[0]),
    .fill_eop    (fill_eop[0]),
    .reg_req     (slice_req[0]),
    .reg_write   (slice_write[0]),
    .reg_addr    (slice_addr[0]),
    .reg_wdata   (slice_wdata[0]),
    .reg_ack     (channel_ack[0]),
    .reg_rdata   (channel_rdata[0]),
    .reg_gain    (gain),
    .reg_shift   (gain_shift),
    .dfe_strobe  (dfe0_strobe),
    .dfe_valid   (dfe0_valid),
    .dfe_iq      (dfe0_iq),
    .buf0_0_addr (ch0_buf0_0_addr),
    .buf0_0_ce   (ch0_buf0_0_ce),
    .buf0_0_we   (ch0_buf0_0_we),
    .buf0_0_wd   (ch0_buf0_0_wd),
    .buf0_0_rd   (ch0_buf0_0_rd),
    .buf0_1_addr (ch0_buf0_1_addr),
    .buf0_1_ce   (ch0_buf0_1_ce),
    .buf0_1_we   (ch0_buf0_1_we),
    .buf0_1_wd   (ch0_buf0_1_wd),
    .buf0_1_rd   (ch0_buf0_1_rd),
    .buf0_2_addr (ch0_buf0_2_addr),
    .buf0_2_ce   (ch0_buf0_2_ce),
    .buf0_2_we   (ch0_buf0_2_we),
    .buf0_2_wd   (ch0_buf0_2_wd),
    .buf0_2_rd   (ch0_buf0_2_rd),
    .buf0_3_addr (ch0_buf0_3_addr),
    .buf0_3_ce   (ch0_buf0_3_ce),
    .buf0_3_we   (ch0_buf0_3_we),
    .buf0_3_wd   (ch0_buf0_3_wd),
    .buf0_3_rd   (ch0_buf0_3_rd),
    .buf1_0_addr (ch0_buf1_0_addr),
    .buf1_0_ce   (ch0_buf1_0_ce),
    .buf1_0_we   (ch0_buf1_0_we),
    .buf1_0_wd   (ch0_buf1_0_wd),
    .buf1_0_rd   (ch0_buf1_0_rd),
    .buf1_1_addr (ch0_buf1_1_addr),
    .buf1_1_ce   (ch0_buf1_1_ce),
    .buf1_1_we   (ch0_buf1_1_we),
    .buf1_1_wd   (ch0_buf1_1_wd),
    .buf1_1_rd   (ch0_buf1_1_rd),
    .buf1_2_addr (ch0_buf1_2_addr),
    .buf1_2_ce   (ch0_buf1_2_ce),
    .buf1_2_we   (ch0_buf1_2_we),
    .buf1_2_wd   (ch0_buf1_2_wd),
    .buf1_2_rd   (ch0_buf1_2_rd),
    .buf1_3_addr (ch0_buf1_3_addr),
    .buf1_3_ce   (ch0_buf1_3_ce),
    .buf1_3_we   (ch0_buf1_3_we),
    .buf1_3_wd   (ch0_buf1_3_wd),
    .buf1_3_rd   (ch0_buf1_3_rd),
    .buf2_0_addr (ch0_buf2_0_addr),
    .buf2_0_ce   (ch0_buf2_0_ce),
    .buf2_0_we   (ch0_buf2_0_we),
    .buf2_0_wd   (ch0_buf2_0_wd),
    .buf2_0_rd   (ch0_buf2_0_rd),
    .buf2_1_addr (ch0_buf2_1_addr),
    .buf2_1_ce   (ch0_buf2_1_ce),
    .buf2_1_we   (ch0_buf2_1_we),
    .buf2_1_wd   (ch0_buf2_1_wd),
    .buf2_1_rd   (ch0_buf2_1_rd),
    .buf2_2_addr (ch0_buf2_2_addr),
    .buf2_2_ce   (ch0_buf2_2_ce),
    .buf2_2_we   (ch0_buf2_2_we),
    .buf2_2_wd   (ch0_buf2_2_wd),
    .buf2_2_rd   (ch0_buf2_2_rd),
    .buf2_3_addr (ch0_buf2_3_addr),
    .buf2_3_ce   (ch0_buf2_3_ce),
    .buf2_3_we   (ch0_buf2_3_we),
    .buf2_3_wd   (ch0_buf2_3_wd),
    .buf2_3_rd   (ch0_buf2_3_rd),
    .twd0_addr   (ch0_twd0_addr),
    .twd0_ce     (ch0_twd0_ce),
    .twd0_we     (ch0_twd0_we),
    .twd0_wd     (ch0_twd0_wd),
    .twd0_rd     (ch0_twd0_rd),
    .twd1_addr   (ch0_twd1_addr),
    .twd1_ce     (ch0_twd1_ce),
    .twd1_we     (ch0_twd1_we),
    .twd1_wd     (ch0_twd1_wd),
    .twd1_rd     (ch0_twd1_rd)
  );

  bw_sram_256x128 u_ch0_buf0_0 (
    .clk  (core_clock),
    .ce   (ch0_buf0_0_ce),
    .we   (ch0_buf0_0_we),
    .addr (ch0_buf0_0_addr),
    .wd   (ch0_buf0_0_wd),
    .rd   (ch0_buf0_0_rd)
  );

  bw_sram_256x128 u_ch0_buf0_1 (
    .clk  (core_clock),
    .ce   (ch0_buf0_1_ce),
    .we   (ch0_buf0_1_we),
    .addr (ch0_buf0_1_addr),
    .wd   (ch0_buf0_1_wd),
    .rd   (ch0_buf0_1_rd)
  );

  bw_sram_256x128 u_ch0_buf0_2 (
    .clk  (core_clock),
    .ce   (ch0_buf0_2_ce),
    .we   (ch0_buf0_2_we),
    .addr (ch0_buf0_2_addr),
    .wd   (ch0_buf0_2_wd),
    .rd   (ch0_buf0_2_rd)
  );

  bw_sram_256x128 u_ch0_buf0_3 (
    .clk  (core_clock),
    .ce   (ch0_buf0_3_ce),
    .we   (ch0_buf0_3_we),
    .addr (ch0_buf0_3_addr),
    .wd   (ch0_buf0_3_wd),
    .rd   (ch0_buf0_3_rd)
  );

  bw_sram_256x128 u_ch0_buf1_0 (
    .clk  (core_clock),
    .ce   (ch0_buf1_0_ce),
    .we   (ch0_buf1_0_we),
    .addr (ch0_buf1_0_addr),
    .wd   (ch0_buf1_0_wd),
    .rd   (ch0_buf1_0_rd)
  );

  bw_sram_256x128 u_ch0_buf1_1 (
    .clk  (core_clock),
    .ce   (ch0_buf1_1_ce),
    .we   (ch0_buf1_1_we),
    .addr (ch0_buf1_1_addr),
    .wd   (ch0_buf1_1_wd),
    .rd   (ch0_buf1_1_rd)
  );

  bw_sram_256x128 u_ch0_buf1_2 (
    .clk  (core_clock),
    .ce   (ch0_buf1_2_ce),
    .we   (ch0_buf1_2_we),
    .addr (ch0_buf1_2_addr),
    .wd   (ch0_buf1_2_wd),
    .rd   (ch0_buf1_2_rd)
  );

  bw_sram_256x128 u_ch0_buf1_3 (
    .clk  (core_clock),
    .ce   (ch0_buf1_3_ce),
    .we   (ch0_buf1_3_we),
    .addr (ch0_buf1_3_addr),
    .wd   (ch0_buf1_3_wd),
    .rd   (ch0_buf1_3_rd)
  );

  bw_sram_256x128 u_ch0_buf2_0 (
    .clk  (core_clock),
    .ce   (ch0_buf2_0_ce),
    .we   (ch0_buf2_0_we),
    .addr (ch0_buf2_0_addr),
    .wd   (ch0_buf2_0_wd),
    .rd   (ch0_buf2_0_rd)
  );

  bw_sram_256x128 u_ch0_buf2_1 (
    .clk  (core_clock),
    .ce   (ch0_buf2_1_ce),
    .we   (ch0_buf2_1_we),
    .addr (ch0_buf2_1_addr),
    .wd   (ch0_buf2_1_wd),
    .rd   (ch0_buf2_1_rd)
  );

  bw_sram_256x128 u_ch0_buf2_2 (
    .clk  (core_clock),
    .ce   (ch0_buf2_2_ce),
    .we   (ch0_buf2_2_we),
    .addr (ch0_buf2_2_addr),
    .wd   (ch0_buf2_2_wd),
    .rd   (ch0_buf2_2_rd)
  );

  bw_sram_256x128 u_ch0_buf2_3 (
    .clk  (core_clock),
    .ce   (ch0_buf2_3_ce),
    .we   (ch0_buf2_3_we),
    .addr (ch0_buf2_3_addr),
    .wd   (ch0_buf2_3_wd),
    .rd   (ch0_buf2_3_rd)
  );

  bw_sram_256x32 u_ch0_twd0 (
    .clk  (core_clock),
    .ce   (ch0_twd0_ce),
    .we   (ch0_twd0_we),
    .addr (ch0_twd0_addr),
    .wd   (ch0_twd0_wd),
    .rd   (ch0_twd0_rd)
  );

  bw_sram_256x32 u_ch0_twd1 (
    .clk  (core_clock),
    .ce   (ch0_twd1_ce),
    .we   (ch0_twd1_we),
    .addr (ch0_twd1_addr),
    .wd   (ch0_twd1_wd),
    .rd   (ch0_twd1_rd)
  );

  // ==========================================================================
  // Channel 1
  // ==========================================================================

  bw_channel u_channel1 (
    .core_clk    (core_clock),
    .core_rst_n  (core_reset_n),
    .smp_clk     (smp_clock1),
    .smp_rst_n   (smp_reset_n1),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[17:13]),
    .scan_out    (channel_scan_out[1]),
    .fill_sop    (fill_sop[1]),
    .fill_tag    (fill_tag[1]),
    .fill_valid  (fill_valid[1]),
    .fill_prb    (fill_prb[1]),
    .fill_beat   (fill_beat[1]),
    .fill_word   (fill_word[1]),
    .fill_data   (fill_data[1]),
    .fill_eop    (fill_eop[1]),
    .reg_req     (slice_req[1]),
    .reg_write   (slice_write[1]),
    .reg_addr    (slice_addr[1]),
    .reg_wdata   (slice_wdata[1]),
    .reg_ack     (channel_ack[1]),
    .reg_rdata   (channel_rdata[1]),
    .reg_gain    (gain),
    .reg_shift   (gain_shift),
    .dfe_strobe  (dfe1_strobe),
    .dfe_valid   (dfe1_valid),
    .dfe_iq      (dfe1_iq),
    .buf0_0_addr (ch1_buf0_0_addr),
    .buf0_0_ce   (ch1_buf0_0_ce),
    .buf0_0_we   (ch1_buf0_0_we),
    .buf0_0_wd   (ch1_buf0_0_wd),
    .buf0_0_rd   (ch1_buf0_0_rd),
    .buf0_1_addr (ch1_buf0_1_addr),
    .buf0_1_ce   (ch1_buf0_1_ce),
    .buf0_1_we   (ch1_buf0_1_we),
    .buf0_1_wd   (ch1_buf0_1_wd),
    .buf0_1_rd   (ch1_buf0_1_rd),
    .buf0_2_addr (ch1_buf0_2_addr),
    .buf0_2_ce   (ch1_buf0_2_ce),
    .buf0_2_we   (ch1_buf0_2_we),
    .buf0_2_wd   (ch1_buf0_2_wd),
    .buf0_2_rd   (ch1_buf0_2_rd),
    .buf0_3_addr (ch1_buf0_3_addr),
    .buf0_3_ce   (ch1_buf0_3_ce),
    .buf0_3_we   (ch1_buf0_3_we),
    .buf0_3_wd   (ch1_buf0_3_wd),
    .buf0_3_rd   (ch1_buf0_3_rd),
    .buf1_0_addr (ch1_buf1_0_addr),
    .buf1_0_ce   (ch1_buf1_0_ce),
    .buf1_0_we   (ch1_buf1_0_we),
    .buf1_0_wd   (ch1_buf1_0_wd),
    .buf1_0_rd   (ch1_buf1_0_rd),
    .buf1_1_addr (ch1_buf1_1_addr),
    .buf1_1_ce   (ch1_buf1_1_ce),
    .buf1_1_we   (ch1_buf1_1_we),
    .buf1_1_wd   (ch1_buf1_1_wd),
    .buf1_1_rd   (ch1_buf1_1_rd),
    .buf1_2_addr (ch1_buf1_2_addr),
    .buf1_2_ce   (ch1_buf1_2_ce),
    .buf1_2_we   (ch1_buf1_2_we),
    .buf1_2_wd   (ch1_buf1_2_wd),
    .buf1_2_rd   (ch1_buf1_2_rd),
    .buf1_3_addr (ch1_buf1_3_addr),
    .buf1_3_ce   (ch1_buf1_3_ce),
    .buf1_3_we   (ch1_buf1_3_we),
    .buf1_3_wd   (ch1_buf1_3_wd),
    .buf1_3_rd   (ch1_buf1_3_rd),
    .buf2_0_addr (ch1_buf2_0_addr),
    .buf2_0_ce   (ch1_buf2_0_ce),
    .buf2_0_we   (ch1_buf2_0_we),
    .buf2_0_wd   (ch1_buf2_0_wd),
    .buf2_0_rd   (ch1_buf2_0_rd),
    .buf2_1_addr (ch1_buf2_1_addr),
    .buf2_1_ce   (ch1_buf2_1_ce),
    .buf2_1_we   (ch1_buf2_1_we),
    .buf2_1_wd   (ch1_buf2_1_wd),
    .buf2_1_rd   (ch1_buf2_1_rd),
    .buf2_2_addr (ch1_buf2_2_addr),
    .buf2_2_ce   (ch1_buf2_2_ce),
    .buf2_2_we   (ch1_buf2_2_we),
    .buf2_2_wd   (ch1_buf2_2_wd),
    .buf2_2_rd   (ch1_buf2_2_rd),
    .buf2_3_addr (ch1_buf2_3_addr),
    .buf2_3_ce   (ch1_buf2_3_ce),
    .buf2_3_we   (ch1_buf2_3_we),
    .buf2_3_wd   (ch1_buf2_3_wd),
    .buf2_3_rd   (ch1_buf2_3_rd),
    .twd0_addr   (ch1_twd0_addr),
    .twd0_ce     (ch1_twd0_ce),
    .twd0_we     (ch1_twd0_we),
    .twd0_wd     (ch1_twd0_wd),
    .twd0_rd     (ch1_twd0_rd),
    .twd1_addr   (ch1_twd1_addr),
    .twd1_ce     (ch1_twd1_ce),
    .twd1_we     (ch1_twd1_we),
    .twd1_wd     (ch1_twd1_wd),
    .twd1_rd     (ch1_twd1_rd)
  );

  bw_sram_256x128 u_ch1_buf0_0 (
    .clk  (core_clock),
    .ce   (ch1_buf0_0_ce),
    .we   (ch1_buf0_0_we),
    .addr (ch1_buf0_0_addr),
    .wd   (ch1_buf0_0_wd),
    .rd   (ch1_buf0_0_rd)
  );

  bw_sram_256x128 u_ch1_buf0_1 (
    .clk  (core_clock),
    .ce   (ch1_buf0_1_ce),
    .we   (ch1_buf0_1_we),
    .addr (ch1_buf0_1_addr),
    .wd   (ch1_buf0_1_wd),
    .rd   (ch1_buf0_1_rd)
  );

  bw_sram_256x128 u_ch1_buf0_2 (
    .clk  (core_clock),
    .ce   (ch1_buf0_2_ce),
    .we   (ch1_buf0_2_we),
    .addr (ch1_buf0_2_addr),
    .wd   (ch1_buf0_2_wd),
    .rd   (ch1_buf0_2_rd)
  );

  bw_sram_256x128 u_ch1_buf0_3 (
    .clk  (core_clock),
    .ce   (ch1_buf0_3_ce),
    .we   (ch1_buf0_3_we),
    .addr (ch1_buf0_3_addr),
    .wd   (ch1_buf0_3_wd),
    .rd   (ch1_buf0_3_rd)
  );

  bw_sram_256x128 u_ch1_buf1_0 (
    .clk  (core_clock),
    .ce   (ch1_buf1_0_ce),
    .we   (ch1_buf1_0_we),
    .addr (ch1_buf1_0_addr),
    .wd   (ch1_buf1_0_wd),
    .rd   (ch1_buf1_0_rd)
  );

  bw_sram_256x128 u_ch1_buf1_1 (
    .clk  (core_clock),
    .ce   (ch1_buf1_1_ce),
    .we   (ch1_buf1_1_we),
    .addr (ch1_buf1_1_addr),
    .wd   (ch1_buf1_1_wd),
    .rd   (ch1_buf1_1_rd)
  );

  bw_sram_256x128 u_ch1_buf1_2 (
    .clk  (core_clock),
    .ce   (ch1_buf1_2_ce),
    .we   (ch1_buf1_2_we),
    .addr (ch1_buf1_2_addr),
    .wd   (ch1_buf1_2_wd),
    .rd   (ch1_buf1_2_rd)
  );

  bw_sram_256x128 u_ch1_buf1_3 (
    .clk  (core_clock),
    .ce   (ch1_buf1_3_ce),
    .we   (ch1_buf1_3_we),
    .addr (ch1_buf1_3_addr),
    .wd   (ch1_buf1_3_wd),
    .rd   (ch1_buf1_3_rd)
  );

  bw_sram_256x128 u_ch1_buf2_0 (
    .clk  (core_clock),
    .ce   (ch1_buf2_0_ce),
    .we   (ch1_buf2_0_we),
    .addr (ch1_buf2_0_addr),
    .wd   (ch1_buf2_0_wd),
    .rd   (ch1_buf2_0_rd)
  );

  bw_sram_256x128 u_ch1_buf2_1 (
    .clk  (core_clock),
    .ce   (ch1_buf2_1_ce),
    .we   (ch1_buf2_1_we),
    .addr (ch1_buf2_1_addr),
    .wd   (ch1_buf2_1_wd),
    .rd   (ch1_buf2_1_rd)
  );

  bw_sram_256x128 u_ch1_buf2_2 (
    .clk  (core_clock),
    .ce   (ch1_buf2_2_ce),
    .we   (ch1_buf2_2_we),
    .addr (ch1_buf2_2_addr),
    .wd   (ch1_buf2_2_wd),
    .rd   (ch1_buf2_2_rd)
  );

  bw_sram_256x128 u_ch1_buf2_3 (
    .clk  (core_clock),
    .ce   (ch1_buf2_3_ce),
    .we   (ch1_buf2_3_we),
    .addr (ch1_buf2_3_addr),
    .wd   (ch1_buf2_3_wd),
    .rd   (ch1_buf2_3_rd)
  );

  bw_sram_256x32 u_ch1_twd0 (
    .clk  (core_clock),
    .ce   (ch1_twd0_ce),
    .we   (ch1_twd0_we),
    .addr (ch1_twd0_addr),
    .wd   (ch1_twd0_wd),
    .rd   (ch1_twd0_rd)
  );

  bw_sram_256x32 u_ch1_twd1 (
    .clk  (core_clock),
    .ce   (ch1_twd1_ce),
    .we   (ch1_twd1_we),
    .addr (ch1_twd1_addr),
    .wd   (ch1_twd1_wd),
    .rd   (ch1_twd1_rd)
  );

  // ==========================================================================
  // Channel 2
  // ==========================================================================

  bw_channel u_channel2 (
    .core_clk    (core_clock),
    .core_rst_n  (core_reset_n),
    .smp_clk     (smp_clock2),
    .smp_rst_n   (smp_reset_n2),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[22:18]),
    .scan_out    (channel_scan_out[2]),
    .fill_sop    (fill_sop[2]),
    .fill_tag    (fill_tag[2]),
    .fill_valid  (fill_valid[2]),
    .fill_prb    (fill_prb[2]),
    .fill_beat   (fill_beat[2]),
    .fill_word   (fill_word[2]),
    .fill_data   (fill_data[2]),
    .fill_eop    (fill_eop[2]),
    .reg_req     (slice_req[2]),
    .reg_write   (slice_write[2]),
    .reg_addr    (slice_addr[2]),
    .reg_wdata   (slice_wdata[2]),
    .reg_ack     (channel_ack[2]),
    .reg_rdata   (channel_rdata[2]),
    .reg_gain    (gain),
    .reg_shift   (gain_shift),
    .dfe_strobe  (dfe2_strobe),
    .dfe_valid   (dfe2_valid),
    .dfe_iq      (dfe2_iq),
    .buf0_0_addr (ch2_buf0_0_addr),
    .buf0_0_ce   (ch2_buf0_0_ce),
    .buf0_0_we   (ch2_buf0_0_we),
    .buf0_0_wd   (ch2_buf0_0_wd),
    .buf0_0_rd   (ch2_buf0_0_rd),
    .buf0_1_addr (ch2_buf0_1_addr),
    .buf0_1_ce   (ch2_buf0_1_ce),
    .buf0_1_we   (ch2_buf0_1_we),
    .buf0_1_wd   (ch2_buf0_1_wd),
    .buf0_1_rd   (ch2_buf0_1_rd),
    .buf0_2_addr (ch2_buf0_2_addr),
    .buf0_2_ce   (ch2_buf0_2_ce),
    .buf0_2_we   (ch2_buf0_2_we),
    .buf0_2_wd   (ch2_buf0_2_wd),
    .buf0_2_rd   (ch2_buf0_2_rd),
    .buf0_3_addr (ch2_buf0_3_addr),
    .buf0_3_ce   (ch2_buf0_3_ce),
    .buf0_3_we   (ch2_buf0_3_we),
    .buf0_3_wd   (ch2_buf0_3_wd),
    .buf0_3_rd   (ch2_buf0_3_rd),
    .buf1_0_addr (ch2_buf1_0_addr),
    .buf1_0_ce   (ch2_buf1_0_ce),
    .buf1_0_we   (ch2_buf1_0_we),
    .buf1_0_wd   (ch2_buf1_0_wd),
    .buf1_0_rd   (ch2_buf1_0_rd),
    .buf1_1_addr (ch2_buf1_1_addr),
    .buf1_1_ce   (ch2_buf1_1_ce),
    .buf1_1_we   (ch2_buf1_1_we),
    .buf1_1_wd   (ch2_buf1_1_wd),
    .buf1_1_rd   (ch2_buf1_1_rd),
    .buf1_2_addr (ch2_buf1_2_addr),
    .buf1_2_ce   (ch2_buf1_2_ce),
    .buf1_2_we   (ch2_buf1_2_we),
    .buf1_2_wd   (ch2_buf1_2_wd),
    .buf1_2_rd   (ch2_buf1_2_rd),
    .buf1_3_addr (ch2_buf1_3_addr),
    .buf1_3_ce   (ch2_buf1_3_ce),
    .buf1_3_we   (ch2_buf1_3_we),
    .buf1_3_wd   (ch2_buf1_3_wd),
    .buf1_3_rd   (ch2_buf1_3_rd),
    .buf2_0_addr (ch2_buf2_0_addr),
    .buf2_0_ce   (ch2_buf2_0_ce),
    .buf2_0_we   (ch2_buf2_0_we),
    .buf2_0_wd   (ch2_buf2_0_wd),
    .buf2_0_rd   (ch2_buf2_0_rd),
    .buf2_1_addr (ch2_buf2_1_addr),
    .buf2_1_ce   (ch2_buf2_1_ce),
    .buf2_1_we   (ch2_buf2_1_we),
    .buf2_1_wd   (ch2_buf2_1_wd),
    .buf2_1_rd   (ch2_buf2_1_rd),
    .buf2_2_addr (ch2_buf2_2_addr),
    .buf2_2_ce   (ch2_buf2_2_ce),
    .buf2_2_we   (ch2_buf2_2_we),
    .buf2_2_wd   (ch2_buf2_2_wd),
    .buf2_2_rd   (ch2_buf2_2_rd),
    .buf2_3_addr (ch2_buf2_3_addr),
    .buf2_3_ce   (ch2_buf2_3_ce),
    .buf2_3_we   (ch2_buf2_3_we),
    .buf2_3_wd   (ch2_buf2_3_wd),
    .buf2_3_rd   (ch2_buf2_3_rd),
    .twd0_addr   (ch2_twd0_addr),
    .twd0_ce     (ch2_twd0_ce),
    .twd0_we     (ch2_twd0_we),
    .twd0_wd     (ch2_twd0_wd),
    .twd0_rd     (ch2_twd0_rd),
    .twd1_addr   (ch2_twd1_addr),
    .twd1_ce     (ch2_twd1_ce),
    .twd1_we     (ch2_twd1_we),
    .twd1_wd     (ch2_twd1_wd),
    .twd1_rd     (ch2_twd1_rd)
  );

  bw_sram_256x128 u_ch2_buf0_0 (
    .clk  (core_clock),
    .ce   (ch2_buf0_0_ce),
    .we   (ch2_buf0_0_we),
    .addr (ch2_buf0_0_addr),
    .wd   (ch2_buf0_0_wd),
    .rd   (ch2_buf0_0_rd)
  );

  bw_sram_256x128 u_ch2_buf0_1 (
    .clk  (core_clock),
    .ce   (ch2_buf0_1_ce),
    .we   (ch2_buf0_1_we),
    .addr (ch2_buf0_1_addr),
    .wd   (ch2_buf0_1_wd),
    .rd   (ch2_buf0_1_rd)
  );

  bw_sram_256x128 u_ch2_buf0_2 (
    .clk  (core_clock),
    .ce   (ch2_buf0_2_ce),
    .we   (ch2_buf0_2_we),
    .addr (ch2_buf0_2_addr),
    .wd   (ch2_buf0_2_wd),
    .rd   (ch2_buf0_2_rd)
  );

  bw_sram_256x128 u_ch2_buf0_3 (
    .clk  (core_clock),
    .ce   (ch2_buf0_3_ce),
    .we   (ch2_buf0_3_we),
    .addr (ch2_buf0_3_addr),
    .wd   (ch2_buf0_3_wd),
    .rd   (ch2_buf0_3_rd)
  );

  bw_sram_256x128 u_ch2_buf1_0 (
    .clk  (core_clock),
    .ce   (ch2_buf1_0_ce),
    .we   (ch2_buf1_0_we),
    .addr (ch2_buf1_0_addr),
    .wd   (ch2_buf1_0_wd),
    .rd   (ch2_buf1_0_rd)
  );

  bw_sram_256x128 u_ch2_buf1_1 (
    .clk  (core_clock),
    .ce   (ch2_buf1_1_ce),
    .we   (ch2_buf1_1_we),
    .addr (ch2_buf1_1_addr),
    .wd   (ch2_buf1_1_wd),
    .rd   (ch2_buf1_1_rd)
  );

  bw_sram_256x128 u_ch2_buf1_2 (
    .clk  (core_clock),
    .ce   (ch2_buf1_2_ce),
    .we   (ch2_buf1_2_we),
    .addr (ch2_buf1_2_addr),
    .wd   (ch2_buf1_2_wd),
    .rd   (ch2_buf1_2_rd)
  );

  bw_sram_256x128 u_ch2_buf1_3 (
    .clk  (core_clock),
    .ce   (ch2_buf1_3_ce),
    .we   (ch2_buf1_3_we),
    .addr (ch2_buf1_3_addr),
    .wd   (ch2_buf1_3_wd),
    .rd   (ch2_buf1_3_rd)
  );

  bw_sram_256x128 u_ch2_buf2_0 (
    .clk  (core_clock),
    .ce   (ch2_buf2_0_ce),
    .we   (ch2_buf2_0_we),
    .addr (ch2_buf2_0_addr),
    .wd   (ch2_buf2_0_wd),
    .rd   (ch2_buf2_0_rd)
  );

  bw_sram_256x128 u_ch2_buf2_1 (
    .clk  (core_clock),
    .ce   (ch2_buf2_1_ce),
    .we   (ch2_buf2_1_we),
    .addr (ch2_buf2_1_addr),
    .wd   (ch2_buf2_1_wd),
    .rd   (ch2_buf2_1_rd)
  );

  bw_sram_256x128 u_ch2_buf2_2 (
    .clk  (core_clock),
    .ce   (ch2_buf2_2_ce),
    .we   (ch2_buf2_2_we),
    .addr (ch2_buf2_2_addr),
    .wd   (ch2_buf2_2_wd),
    .rd   (ch2_buf2_2_rd)
  );

  bw_sram_256x128 u_ch2_buf2_3 (
    .clk  (core_clock),
    .ce   (ch2_buf2_3_ce),
    .we   (ch2_buf2_3_we),
    .addr (ch2_buf2_3_addr),
    .wd   (ch2_buf2_3_wd),
    .rd   (ch2_buf2_3_rd)
  );

  bw_sram_256x32 u_ch2_twd0 (
    .clk  (core_clock),
    .ce   (ch2_twd0_ce),
    .we   (ch2_twd0_we),
    .addr (ch2_twd0_addr),
    .wd   (ch2_twd0_wd),
    .rd   (ch2_twd0_rd)
  );

  bw_sram_256x32 u_ch2_twd1 (
    .clk  (core_clock),
    .ce   (ch2_twd1_ce),
    .we   (ch2_twd1_we),
    .addr (ch2_twd1_addr),
    .wd   (ch2_twd1_wd),
    .rd   (ch2_twd1_rd)
  );

  // ==========================================================================
  // Channel 3
  // ==========================================================================

  bw_channel u_channel3 (
    .core_clk    (core_clock),
    .core_rst_n  (core_reset_n),
    .smp_clk     (smp_clock3),
    .smp_rst_n   (smp_reset_n3),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[27:23]),
    .scan_out    (channel_scan_out[3]),
    .fill_sop    (fill_sop[3]),
    .fill_tag    (fill_tag[3]),
    .fill_valid  (fill_valid[3]),
    .fill_prb    (fill_prb[3]),
    .fill_beat   (fill_beat[3]),
    .fill_word   (fill_word[3]),
    .fill_data   (fill_data[3]),
    .fill_eop    (fill_eop[3]),
    .reg_req     (slice_req[3]),
    .reg_write   (slice_write[3]),
    .reg_addr    (slice_addr[3]),
    .reg_wdata   (slice_wdata[3]),
    .reg_ack     (channel_ack[3]),
    .reg_rdata   (channel_rdata[3]),
    .reg_gain    (gain),
    .reg_shift   (gain_shift),
    .dfe_strobe  (dfe3_strobe),
    .dfe_valid   (dfe3_valid),
    .dfe_iq      (dfe3_iq),
    .buf0_0_addr (ch3_buf0_0_addr),
    .buf0_0_ce   (ch3_buf0_0_ce),
    .buf0_0_we   (ch3_buf0_0_we),
    .buf0_0_wd   (ch3_buf0_0_wd),
    .buf0_0_rd   (ch3_buf0_0_rd),
    .buf0_1_addr (ch3_buf0_1_addr),
    .buf0_1_ce   (ch3_buf0_1_ce),
    .buf0_1_we   (ch3_buf0_1_we),
    .buf0_1_wd   (ch3_buf0_1_wd),
    .buf0_1_rd   (ch3_buf0_1_rd),
    .buf0_2_addr (ch3_buf0_2_addr),
    .buf0_2_ce   (ch3_buf0_2_ce),
    .buf0_2_we   (ch3_buf0_2_we),
    .buf0_2_wd   (ch3_buf0_2_wd),
    .buf0_2_rd   (ch3_buf0_2_rd),
    .buf0_3_addr (ch3_buf0_3_addr),
    .buf0_3_ce   (ch3_buf0_3_ce),
    .buf0_3_we   (ch3_buf0_3_we),
    .buf0_3_wd   (ch3_buf0_3_wd),
    .buf0_3_rd   (ch3_buf0_3_rd),
    .buf1_0_addr (ch3_buf1_0_addr),
    .buf1_0_ce   (ch3_buf1_0_ce),
    .buf1_0_we   (ch3_buf1_0_we),
    .buf1_0_wd   (ch3_buf1_0_wd),
    .buf1_0_rd   (ch3_buf1_0_rd),
    .buf1_1_addr (ch3_buf1_1_addr),
    .buf1_1_ce   (ch3_buf1_1_ce),
    .buf1_1_we   (ch3_buf1_1_we),
    .buf1_1_wd   (ch3_buf1_1_wd),
    .buf1_1_rd   (ch3_buf1_1_rd),
    .buf1_2_addr (ch3_buf1_2_addr),
    .buf1_2_ce   (ch3_buf1_2_ce),
    .buf1_2_we   (ch3_buf1_2_we),
    .buf1_2_wd   (ch3_buf1_2_wd),
    .buf1_2_rd   (ch3_buf1_2_rd),
    .buf1_3_addr (ch3_buf1_3_addr),
    .buf1_3_ce   (ch3_buf1_3_ce),
    .buf1_3_we   (ch3_buf1_3_we),
    .buf1_3_wd   (ch3_buf1_3_wd),
    .buf1_3_rd   (ch3_buf1_3_rd),
    .buf2_0_addr (ch3_buf2_0_addr),
    .buf2_0_ce   (ch3_buf2_0_ce),
    .buf2_0_we   (ch3_buf2_0_we),
    .buf2_0_wd   (ch3_buf2_0_wd),
    .buf2_0_rd   (ch3_buf2_0_rd),
    .buf2_1_addr (ch3_buf2_1_addr),
    .buf2_1_ce   (ch3_buf2_1_ce),
    .buf2_1_we   (ch3_buf2_1_we),
    .buf2_1_wd   (ch3_buf2_1_wd),
    .buf2_1_rd   (ch3_buf2_1_rd),
    .buf2_2_addr (ch3_buf2_2_addr),
    .buf2_2_ce   (ch3_buf2_2_ce),
    .buf2_2_we   (ch3_buf2_2_we),
    .buf2_2_wd   (ch3_buf2_2_wd),
    .buf2_2_rd   (ch3_buf2_2_rd),
    .buf2_3_addr (ch3_buf2_3_addr),
    .buf2_3_ce   (ch3_buf2_3_ce),
    .buf2_3_we   (ch3_buf2_3_we),
    .buf2_3_wd   (ch3_buf2_3_wd),
    .buf2_3_rd   (ch3_buf2_3_rd),
    .twd0_addr   (ch3_twd0_addr),
    .twd0_ce     (ch3_twd0_ce),
    .twd0_we     (ch3_twd0_we),
    .twd0_wd     (ch3_twd0_wd),
    .twd0_rd     (ch3_twd0_rd),
    .twd1_addr   (ch3_twd1_addr),
    .twd1_ce     (ch3_twd1_ce),
    .twd1_we     (ch3_twd1_we),
    .twd1_wd     (ch3_twd1_wd),
    .twd1_rd     (ch3_twd1_rd)
  );

  bw_sram_256x128 u_ch3_buf0_0 (
    .clk  (core_clock),
    .ce   (ch3_buf0_0_ce),
    .we   (ch3_buf0_0_we),
    .addr (ch3_buf0_0_addr),
    .wd   (ch3_buf0_0_wd),
    .rd   (ch3_buf0_0_rd)
  );

  bw_sram_256x128 u_ch3_buf0_1 (
    .clk  (core_clock),
    .ce   (ch3_buf0_1_ce),
    .we   (ch3_buf0_1_we),
    .addr (ch3_buf0_1_addr),
    .wd   (ch3_buf0_1_wd),
    .rd   (ch3_buf0_1_rd)
  );

  bw_sram_256x128 u_ch3_buf0_2 (
    .clk  (core_clock),
    .ce   (ch3_buf0_2_ce),
    .we   (ch3_buf0_2_we),
    .addr (ch3_buf0_2_addr),
    .wd   (ch3_buf0_2_wd),
    .rd   (ch3_buf0_2_rd)
  );

  bw_sram_256x128 u_ch3_buf0_3 (
    .clk  (core_clock),
    .ce   (ch3_buf0_3_ce),
    .we   (ch3_buf0_3_we),
    .addr (ch3_buf0_3_addr),
    .wd   (ch3_buf0_3_wd),
    .rd   (ch3_buf0_3_rd)
  );

  bw_sram_256x128 u_ch3_buf1_0 (
    .clk  (core_clock),
    .ce   (ch3_buf1_0_ce),
    .we   (ch3_buf1_0_we),
    .addr (ch3_buf1_0_addr),
    .wd   (ch3_buf1_0_wd),
    .rd   (ch3_buf1_0_rd)
  );

  bw_sram_256x128 u_ch3_buf1_1 (
    .clk  (core_clock),
    .ce   (ch3_buf1_1_ce),
    .we   (ch3_buf1_1_we),
    .addr (ch3_buf1_1_addr),
    .wd   (ch3_buf1_1_wd),
    .rd   (ch3_buf1_1_rd)
  );

  bw_sram_256x128 u_ch3_buf1_2 (
    .clk  (core_clock),
    .ce   (ch3_buf1_2_ce),
    .we   (ch3_buf1_2_we),
    .addr (ch3_buf1_2_addr),
    .wd   (ch3_buf1_2_wd),
    .rd   (ch3_buf1_2_rd)
  );

  bw_sram_256x128 u_ch3_buf1_3 (
    .clk  (core_clock),
    .ce   (ch3_buf1_3_ce),
    .we   (ch3_buf1_3_we),
    .addr (ch3_buf1_3_addr),
    .wd   (ch3_buf1_3_wd),
    .rd   (ch3_buf1_3_rd)
  );

  bw_sram_256x128 u_ch3_buf2_0 (
    .clk  (core_clock),
    .ce   (ch3_buf2_0_ce),
    .we   (ch3_buf2_0_we),
    .addr (ch3_buf2_0_addr),
    .wd   (ch3_buf2_0_wd),
    .rd   (ch3_buf2_0_rd)
  );

  bw_sram_256x128 u_ch3_buf2_1 (
    .clk  (core_clock),
    .ce   (ch3_buf2_1_ce),
    .we   (ch3_buf2_1_we),
    .addr (ch3_buf2_1_addr),
    .wd   (ch3_buf2_1_wd),
    .rd   (ch3_buf2_1_rd)
  );

  bw_sram_256x128 u_ch3_buf2_2 (
    .clk  (core_clock),
    .ce   (ch3_buf2_2_ce),
    .we   (ch3_buf2_2_we),
    .addr (ch3_buf2_2_addr),
    .wd   (ch3_buf2_2_wd),
    .rd   (ch3_buf2_2_rd)
  );

  bw_sram_256x128 u_ch3_buf2_3 (
    .clk  (core_clock),
    .ce   (ch3_buf2_3_ce),
    .we   (ch3_buf2_3_we),
    .addr (ch3_buf2_3_addr),
    .wd   (ch3_buf2_3_wd),
    .rd   (ch3_buf2_3_rd)
  );

  bw_sram_256x32 u_ch3_twd0 (
    .clk  (core_clock),
    .ce   (ch3_twd0_ce),
    .we   (ch3_twd0_we),
    .addr (ch3_twd0_addr),
    .wd   (ch3_twd0_wd),
    .rd   (ch3_twd0_rd)
  );

  bw_sram_256x32 u_ch3_twd1 (
    .clk  (core_clock),
    .ce   (ch3_twd1_ce),
    .we   (ch3_twd1_we),
    .addr (ch3_twd1_addr),
    .wd   (ch3_twd1_wd),
    .rd   (ch3_twd1_rd)
  );

endmodule
