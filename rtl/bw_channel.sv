// ============================================================================
// bw_channel.sv
// Channel partition: buffers, IFFT engine and DFE lane
// ============================================================================

module bw_channel
  import bw_pkg::*;
(
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         smp_clk,
  input  logic         smp_rst_n,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [CHANNEL_CHAINS-1:0] scan_in,
  output logic [CHANNEL_CHAINS-1:0] scan_out,

  // Sections and PRB beats from bw_reorder
  input  logic         fill_sop,
  input  logic [16:0]  fill_tag,
  input  logic         fill_valid,
  input  logic [8:0]   fill_prb,
  input  logic [1:0]   fill_beat,
  input  logic [9:0]   fill_word,
  input  logic [127:0] fill_data,
  input  logic         fill_eop,

  // Register bus from bw_regs
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic [15:0]  reg_gain,
  input  logic [4:0]   reg_shift,

  // DFE lane
  input  logic         dfe_strobe,
  output logic         dfe_valid,
  output logic [31:0]  dfe_iq,

  // Buffer 0, bank 0
  output logic [7:0]   buf0_0_addr,
  output logic         buf0_0_ce,
  output logic         buf0_0_we,
  output logic [127:0] buf0_0_wd,
  input  logic [127:0] buf0_0_rd,

  // Buffer 0, bank 1
  output logic [7:0]   buf0_1_addr,
  output logic         buf0_1_ce,
  output logic         buf0_1_we,
  output logic [127:0] buf0_1_wd,
  input  logic [127:0] buf0_1_rd,

  // Buffer 0, bank 2
  output logic [7:0]   buf0_2_addr,
  output logic         buf0_2_ce,
  output logic         buf0_2_we,
  output logic [127:0] buf0_2_wd,
  input  logic [127:0] buf0_2_rd,

  // Buffer 0, bank 3
  output logic [7:0]   buf0_3_addr,
  output logic         buf0_3_ce,
  output logic         buf0_3_we,
  output logic [127:0] buf0_3_wd,
  input  logic [127:0] buf0_3_rd,

  // Buffer 1, bank 0
  output logic [7:0]   buf1_0_addr,
  output logic         buf1_0_ce,
  output logic         buf1_0_we,
  output logic [127:0] buf1_0_wd,
  input  logic [127:0] buf1_0_rd,

  // Buffer 1, bank 1
  output logic [7:0]   buf1_1_addr,
  output logic         buf1_1_ce,
  output logic         buf1_1_we,
  output logic [127:0] buf1_1_wd,
  input  logic [127:0] buf1_1_rd,

  // Buffer 1, bank 2
  output logic [7:0]   buf1_2_addr,
  output logic         buf1_2_ce,
  output logic         buf1_2_we,
  output logic [127:0] buf1_2_wd,
  input  logic [127:0] buf1_2_rd,

  // Buffer 1, bank 3
  output logic [7:0]   buf1_3_addr,
  output logic         buf1_3_ce,
  output logic         buf1_3_we,
  output logic [127:0] buf1_3_wd,
  input  logic [127:0] buf1_3_rd,

  // Buffer 2, bank 0
  output logic [7:0]   buf2_0_addr,
  output logic         buf2_0_ce,
  output logic         buf2_0_we,
  output logic [127:0] buf2_0_wd,
  input  logic [127:0] buf2_0_rd,

  // Buffer 2, bank 1
  output logic [7:0]   buf2_1_addr,
  output logic         buf2_1_ce,
  output logic         buf2_1_we,
  output logic [127:0] buf2_1_wd,
  input  logic [127:0] buf2_1_rd,

  // Buffer 2, bank 2
  output logic [7:0]   buf2_2_addr,
  output logic         buf2_2_ce,
  output logic         buf2_2_we,
  output logic [127:0] buf2_2_wd,
  input  logic [127:0] buf2_2_rd,

  // Buffer 2, bank 3
  output logic [7:0]   buf2_3_addr,
  output logic         buf2_3_ce,
  output logic         buf2_3_we,
  output logic [127:0] buf2_3_wd,
  input  logic [127:0] buf2_3_rd,

  // Twiddle table, even exponents
  output logic [7:0]   twd0_addr,
  output logic         twd0_ce,
  output logic         twd0_we,
  output logic [31:0]  twd0_wd,
  input  logic [31:0]  twd0_rd,

  // Twiddle table, odd exponents
  output logic [7:0]   twd1_addr,
  output logic         twd1_ce,
  output logic         twd1_we,
  output logic [31:0]  twd1_wd,
  input  logic [31:0]  twd1_rd
);

  localparam logic [2:0] STATE_FILL      = 3'd1;
  localparam logic [2:0] STATE_TRANSFORM = 3'd2;
  localparam logic [2:0] STATE_READY     = 3'd3;
  localparam logic [2:0] STATE_OUTPUT    = 3'd4;

  localparam int MACROS = BUFFERS * BANKS;

  // ==========================================================================
  // Reset and configuration registers
  // ==========================================================================

  // Registered at the edge before any logic, because the top's share of the
  // cycle leaves too little for the reset fan-out and the gain multiplier.
  logic        core_reset_n;
  logic [15:0] output_gain;
  logic [4:0]  output_shift;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
    output_gain  <= reg_gain;
    output_shift <= reg_shift;
  end


  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic                sop_valid;
  logic [TAG_BITS-1:0] sop_tag;
  logic                beat_valid;
  logic [8:0]          beat_prb;
  logic [1:0]          beat_index;
  logic [9:0]          beat_word;
  logic [127:0]        beat_data;
  logic                beat_eop;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      sop_valid  <= 1'b0;
      beat_valid <= 1'b0;
      beat_eop   <= 1'b0;
    end else begin
      sop_valid  <= fill_sop;
      beat_valid <= fill_valid;
      beat_eop   <= fill_eop;
    end
    sop_tag    <= fill_tag;
    beat_prb   <= fill_prb;
    beat_index <= fill_beat;
    beat_word  <= fill_word;
    beat_data  <= fill_data;
  end

  logic        bus_req;
  logic        bus_write;
  logic [9:0]  bus_addr;
  logic [31:0] bus_wdata;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      bus_req <= 1'b0;
    end else begin
      bus_req <= reg_req;
    end
    bus_write <= reg_write;
    bus_addr  <= reg_addr;
    bus_wdata <= reg_wdata;
  end

  // ==========================================================================
  // Units
  // ==========================================================================

  // Buffer control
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
  logic [23:0]                     air_fields;
  logic                            timer_aligned;
  logic                            count_sec_admit;
  logic                            count_sec_drop;
  logic                            count_strobe_missing;
  logic                            count_strobe_misplaced;
  logic                            count_fill_abandoned;
  logic [1:0]                      count_load_abandoned;

  bw_buffer_ctrl u_buffer_ctrl (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .sop_valid              (sop_valid),
    .sop_tag                (sop_tag),
    .adm_valid              (adm_valid),
    .adm_accept             (adm_accept),
    .adm_buf                (adm_buf),
    .clear_valid            (clear_valid),
    .clear_buf              (clear_buf),
    .cut_valid              (cut_valid),
    .cut_buf                (cut_buf),
    .prb_valid              (prb_valid),
    .prb_buf                (prb_buf),
    .prb_index              (prb_index),
    .xform_start            (xform_start),
    .xform_buf              (xform_buf),
    .xform_map              (xform_map),
    .xform_done             (xform_done),
    .xform_exponent         (xform_exponent),
    .buf_state              (buf_state),
    .buf_tag                (buf_tag),
    .buf_exponent           (buf_exponent),
    .out_start              (out_start),
    .out_free               (out_free),
    .out_buf                (out_buf),
    .air_tag                (air_tag),
    .air_symbol             (air_symbol),
    .air_loaded             (air_loaded),
    .air_advance            (air_advance),
    .timer_replaced         (timer_replaced),
    .restart                (restart),
    .strobe                 (strobe),
    .lane_in_reset          (lane_in_reset),
    .air_load               (air_load),
    .air_fields_in          (bus_wdata[23:0]),
    .air_fields             (air_fields),
    .timer_aligned          (timer_aligned),
    .count_sec_admit        (count_sec_admit),
    .count_sec_drop         (count_sec_drop),
    .count_strobe_missing   (count_strobe_missing),
    .count_strobe_misplaced (count_strobe_misplaced),
    .count_fill_abandoned   (count_fill_abandoned),
    .count_load_abandoned   (count_load_abandoned)
  );

  // Fill port
  logic [BANKS-1:0][1:0]    fill_bank_buf;
  logic [BANKS-1:0][7:0]    fill_bank_addr;
  logic [BANKS-1:0]         fill_bank_ce;
  logic [BANKS-1:0]         fill_bank_we;
  logic [BANKS-1:0][127:0]  fill_bank_wd;
  logic [1:0]               fill_read_bank;
  logic [127:0]             fill_read_data;
  logic [BUFFERS-1:0][15:0] fill_peak;
  logic                     count_prb_written;
  logic                     count_sec_cut;

  bw_fill_port u_fill_port (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .beat_valid        (beat_valid),
    .beat_prb          (beat_prb),
    .beat_index        (beat_index),
    .beat_word         (beat_word),
    .beat_data         (beat_data),
    .beat_eop          (beat_eop),
    .adm_valid         (adm_valid),
    .adm_accept        (adm_accept),
    .adm_buf           (adm_buf),
    .clear_valid       (clear_valid),
    .clear_buf         (clear_buf),
    .cut_valid         (cut_valid),
    .cut_buf           (cut_buf),
    .bank_buf          (fill_bank_buf),
    .bank_addr         (fill_bank_addr),
    .bank_ce           (fill_bank_ce),
    .bank_we           (fill_bank_we),
    .bank_wd           (fill_bank_wd),
    .read_bank         (fill_read_bank),
    .read_data         (fill_read_data),
    .prb_valid         (prb_valid),
    .prb_buf           (prb_buf),
    .prb_index         (prb_index),
    .peak              (fill_peak),
    .count_prb_written (count_prb_written),
    .count_sec_cut     (count_sec_cut)
  );

  // IFFT engine
  logic [BANKS-1:0][7:0]   engine_bank_addr;
  logic [BANKS-1:0]        engine_bank_ce;
  logic [BANKS-1:0]        engine_bank_we;
  logic [BANKS-1:0][127:0] engine_bank_wd;
  logic [1:0]              engine_read_bank_a;
  logic [1:0]              engine_read_bank_b;
  logic [127:0]            engine_read_data_a;
  logic [127:0]            engine_read_data_b;
  logic                    twd_req;
  logic                    twd_ack;
  logic [31:0]             twd_rdata;

  assign twd_req = bus_req && !bus_addr[9];

  bw_fft_engine u_fft_engine (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .start       (xform_start),
    .peak_in     (fill_peak[xform_buf]),
    .written_map (xform_map),
    .done        (xform_done),
    .exponent    (xform_exponent),
    .bank_addr   (engine_bank_addr),
    .bank_ce     (engine_bank_ce),
    .bank_we     (engine_bank_we),
    .bank_wd     (engine_bank_wd),
    .read_bank_a (engine_read_bank_a),
    .read_bank_b (engine_read_bank_b),
    .read_data_a (engine_read_data_a),
    .read_data_b (engine_read_data_b),
    .twd0_addr   (twd0_addr),
    .twd0_ce     (twd0_ce),
    .twd0_we     (twd0_we),
    .twd0_wd     (twd0_wd),
    .twd0_rd     (twd0_rd),
    .twd1_addr   (twd1_addr),
    .twd1_ce     (twd1_ce),
    .twd1_we     (twd1_we),
    .twd1_wd     (twd1_wd),
    .twd1_rd     (twd1_rd),
    .twd_req     (twd_req),
    .twd_write   (bus_write),
    .twd_index   (bus_addr[8:0]),
    .twd_wdata   (bus_wdata),
    .twd_ack     (twd_ack),
    .twd_rdata   (twd_rdata)
  );

  // Output and sample FIFO
  logic [1:0]            output_bank_buf;
  logic [BANKS-1:0][7:0] output_bank_addr;
  logic [BANKS-1:0]      output_bank_ce;
  logic [1:0]            output_read_bank;
  logic [1:0]            output_read_sample;
  logic [31:0]           output_read_data;
  logic                  push;
  logic [32:0]           push_data;
  logic                  fifo_room;
  logic                  skip;
  logic                  window_missed;
  logic                  flush_req;
  logic                  flush_ack;
  logic                  next_long;
  logic                  count_sym_abandoned;
  logic                  count_underflow_event;

  bw_output u_output (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .gain                (output_gain),
    .shift               (output_shift),
    .buf_state           (buf_state),
    .buf_tag             (buf_tag),
    .buf_exponent        (buf_exponent),
    .air_tag             (air_tag),
    .air_symbol          (air_symbol),
    .air_loaded          (air_loaded),
    .air_advance         (air_advance),
    .timer_replaced      (timer_replaced),
    .restart             (restart),
    .out_start           (out_start),
    .out_free            (out_free),
    .out_buf             (out_buf),
    .bank_buf            (output_bank_buf),
    .bank_addr           (output_bank_addr),
    .bank_ce             (output_bank_ce),
    .read_bank           (output_read_bank),
    .read_sample         (output_read_sample),
    .read_data           (output_read_data),
    .push                (push),
    .push_data           (push_data),
    .fifo_room           (fifo_room),
    .skip                (skip),
    .window_missed       (window_missed),
    .flush_req           (flush_req),
    .flush_ack           (flush_ack),
    .next_long           (next_long),
    .lane_in_reset       (lane_in_reset),
    .count_sym_abandoned (count_sym_abandoned),
    .count_underflow     (count_underflow_event)
  );

  bw_sample_fifo u_sample_fifo (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .push          (push),
    .push_data     (push_data),
    .fifo_room     (fifo_room),
    .skip          (skip),
    .flush_req     (flush_req),
    .flush_ack     (flush_ack),
    .next_long     (next_long),
    .lane_enable   (air_loaded),
    .strobe        (strobe),
    .window_missed (window_missed),
    .lane_in_reset (lane_in_reset),
    .dfe_strobe    (dfe_strobe),
    .dfe_valid     (dfe_valid),
    .dfe_iq        (dfe_iq)
  );

  // ==========================================================================
  // Bank ownership and partition output flops
  // ==========================================================================

  // The fill port keeps a buffer through the drain after its cut, until the
  // engine starts on it.
  logic                            engine_run;
  logic                            engine_active;
  logic [BUFFERS-1:0]              fill_owner;
  logic [BUFFERS-1:0]              engine_owner;
  logic [BUFFERS-1:0]              output_owner;
  logic [BUFFERS-1:0][BANKS-1:0]   request_ce;
  logic [BUFFERS-1:0][BANKS-1:0]   request_we;
  logic [BUFFERS-1:0][BANKS-1:0][7:0]   request_addr;
  logic [BUFFERS-1:0][BANKS-1:0][127:0] request_wd;
  logic [BUFFERS-1:0][BANKS-1:0]   macro_ce;
  logic [BUFFERS-1:0][BANKS-1:0]   macro_we;
  logic [BUFFERS-1:0][BANKS-1:0][7:0]   macro_addr;
  logic [BUFFERS-1:0][BANKS-1:0][127:0] macro_wd;
  logic [BUFFERS-1:0][BANKS-1:0][127:0] macro_rd;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || restart || xform_done) begin
      engine_run <= 1'b0;
    end else if (xform_start) begin
      engine_run <= 1'b1;
    end
  end

  assign engine_active = engine_run || xform_start;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      engine_owner[b] = (buf_state[b] == STATE_TRANSFORM) && engine_active && (xform_buf == 2'(b));
      fill_owner[b]   = (buf_state[b] == STATE_FILL)
                        || ((buf_state[b] == STATE_TRANSFORM) && !engine_owner[b]);
      output_owner[b] = (buf_state[b] == STATE_READY) || (buf_state[b] == STATE_OUTPUT);
    end
  end

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      for (int m = 0; m < BANKS; m++) begin
        logic fill_hit;
        logic engine_hit;
        logic output_hit;
        fill_hit   = fill_owner[b] && (fill_bank_buf[m] == 2'(b)) && fill_bank_ce[m];
        engine_hit = engine_owner[b] && engine_bank_ce[m];
        output_hit = output_owner[b] && (output_bank_buf == 2'(b)) && output_bank_ce[m];
        request_ce[b][m]   = fill_hit || engine_hit || output_hit;
        request_we[b][m]   = (fill_hit && fill_bank_we[m]) || (engine_hit && engine_bank_we[m]);
        request_addr[b][m] = ({8{fill_hit}} & fill_bank_addr[m])
                           | ({8{engine_hit}} & engine_bank_addr[m])
                           | ({8{output_hit}} & output_bank_addr[m]);
        request_wd[b][m]   = ({128{fill_hit}} & fill_bank_wd[m])
                           | ({128{engine_hit}} & engine_bank_wd[m]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      macro_ce <= '0;
      macro_we <= '0;
    end else begin
      macro_ce <= request_ce;
      macro_we <= request_we;
    end
    macro_addr <= request_addr;
    macro_wd   <= request_wd;
  end

  // ==========================================================================
  // Read capture
  // ==========================================================================

  // Selects are decoded a cycle ahead into registered one-hot enables, so
  // that the macro output passes only an AND-OR tree before its capture flop.
  logic [1:0]             engine_select_a;
  logic [1:0]             engine_select_b;
  logic [1:0]             engine_select_buf;
  logic [1:0]             fill_select_bank;
  logic [1:0]             fill_select_buf;
  logic [1:0]             output_select_bank;
  logic [1:0]             output_select_sample;
  logic [1:0]             output_select_buf;
  logic [MACROS-1:0]      engine_enable_a;
  logic [MACROS-1:0]      engine_enable_b;
  logic [MACROS-1:0]      fill_enable;
  logic [4*MACROS-1:0]    output_enable;

  always_ff @(posedge core_clk) begin
    engine_select_a      <= engine_read_bank_a;
    engine_select_b      <= engine_read_bank_b;
    engine_select_buf    <= xform_buf;
    fill_select_bank     <= fill_read_bank;
    fill_select_buf      <= fill_bank_buf[fill_read_bank];
    output_select_bank   <= output_read_bank;
    output_select_sample <= output_read_sample;
    output_select_buf    <= output_bank_buf;
    for (int b = 0; b < BUFFERS; b++) begin
      for (int m = 0; m < BANKS; m++) begin
        engine_enable_a[b * BANKS + m] <= (engine_select_buf == 2'(b)) && (engine_select_a == 2'(m));
        engine_enable_b[b * BANKS + m] <= (engine_select_buf == 2'(b)) && (engine_select_b == 2'(m));
        fill_enable[b * BANKS + m]     <= (fill_select_buf == 2'(b)) && (fill_select_bank == 2'(m));
        for (int k = 0; k < 4; k++) begin
          output_enable[(b * BANKS + m) * 4 + k] <= (output_select_buf == 2'(b))
                                                  && (output_select_bank == 2'(m))
                                                  && (output_select_sample == 2'(k));
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    logic [127:0] word_a;
    logic [127:0] word_b;
    logic [127:0] word_fill;
    logic [31:0]  sample;
    word_a    = '0;
    word_b    = '0;
    word_fill = '0;
    sample    = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      for (int m = 0; m < BANKS; m++) begin
        word_a    = word_a    | ({128{engine_enable_a[b * BANKS + m]}} & macro_rd[b][m]);
        word_b    = word_b    | ({128{engine_enable_b[b * BANKS + m]}} & macro_rd[b][m]);
        word_fill = word_fill | ({128{fill_enable[b * BANKS + m]}} & macro_rd[b][m]);
        for (int k = 0; k < 4; k++) begin
          sample = sample | ({32{output_enable[(b * BANKS + m) * 4 + k]}} & macro_rd[b][m][32 * k +: 32]);
        end
      end
    end
    engine_read_data_a <= word_a;
    engine_read_data_b <= word_b;
    fill_read_data     <= word_fill;
    output_read_data   <= sample;
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // PRB_WRITTEN counts only PRBs whose buffer still belongs to the fill
  // port, because a load can free a buffer under a section in flight.
  logic        count_prb_kept;
  logic        count_sym_done;
  logic [15:0] count_admit;
  logic [15:0] count_drop;
  logic [15:0] count_cut;
  logic [15:0] count_prb;
  logic [15:0] count_done;
  logic [15:0] count_missing;
  logic [15:0] count_misplaced;
  logic [15:0] count_underflow;
  logic [15:0] count_abandoned;

  assign count_prb_kept = count_prb_written && fill_owner[prb_buf];
  assign count_sym_done = xform_done && engine_run && (buf_state[xform_buf] == STATE_TRANSFORM);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      count_admit     <= '0;
      count_drop      <= '0;
      count_cut       <= '0;
      count_prb       <= '0;
      count_done      <= '0;
      count_missing   <= '0;
      count_misplaced <= '0;
      count_underflow <= '0;
      count_abandoned <= '0;
    end else begin
      count_admit     <= count_admit     + 16'(count_sec_admit);
      count_drop      <= count_drop      + 16'(count_sec_drop);
      count_cut       <= count_cut       + 16'(count_sec_cut);
      count_prb       <= count_prb       + 16'(count_prb_kept);
      count_done      <= count_done      + 16'(count_sym_done);
      count_missing   <= count_missing   + 16'(count_strobe_missing);
      count_misplaced <= count_misplaced + 16'(count_strobe_misplaced);
      count_underflow <= count_underflow + 16'(count_underflow_event);
      count_abandoned <= count_abandoned + 16'(count_sym_abandoned) + 16'(count_fill_abandoned)
                         + 16'(count_load_abandoned);
    end
  end

  // Longest transform, from the cut to done
  logic        xform_timing;
  logic [15:0] xform_cycles;
  logic [15:0] xform_max;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      xform_timing <= 1'b0;
      xform_cycles <= '0;
      xform_max    <= '0;
    end else if (restart) begin
      xform_timing <= 1'b0;
    end else if (cut_valid) begin
      xform_timing <= 1'b1;
      xform_cycles <= 16'd1;
    end else if (xform_timing) begin
      if (count_sym_done) begin
        xform_timing <= 1'b0;
        if (xform_cycles > xform_max) begin
          xform_max <= xform_cycles;
        end
      end else if (xform_cycles != 16'hFFFF) begin
        xform_cycles <= xform_cycles + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Register bus
  // ==========================================================================

  // Local accesses answer four cycles after the request, so that a load of
  // AIR has been applied before its acknowledge.
  logic        local_req;
  logic [3:0]  local_stage;
  logic [31:0] local_rdata;

  assign local_req = bus_req && bus_addr[9];
  assign air_load  = local_req && bus_write && (bus_addr == 10'h200);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      local_stage <= '0;
    end else begin
      local_stage <= {local_stage[2:0], local_req};
    end
  end

  always_ff @(posedge core_clk) begin
    if (local_req) begin
      case (bus_addr)
        10'h200: local_rdata <= {8'd0, air_fields};
        10'h201: local_rdata <= {30'd0, timer_aligned, air_loaded};
        10'h202: local_rdata <= {16'd0, count_admit};
        10'h203: local_rdata <= {16'd0, count_drop};
        10'h204: local_rdata <= {16'd0, count_cut};
        10'h205: local_rdata <= {16'd0, count_prb};
        10'h206: local_rdata <= {16'd0, count_done};
        10'h207: local_rdata <= {16'd0, count_missing};
        10'h208: local_rdata <= {16'd0, count_misplaced};
        10'h209: local_rdata <= {16'd0, count_underflow};
        10'h20A: local_rdata <= {16'd0, count_abandoned};
        10'h20B: local_rdata <= {16'd0, xform_max};
        default: local_rdata <= '0;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= local_stage[3] || twd_ack;
      if (local_stage[3]) begin
        reg_rdata <= local_rdata;
      end else if (twd_ack) begin
        reg_rdata <= twd_rdata;
      end
    end
  end

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched into the netlist, so the RTL only gates the outputs
  assign scan_out = {CHANNEL_CHAINS{test_mode}} & scan_in;

  // ==========================================================================
  // Macro pins
  // ==========================================================================

  assign buf0_0_addr    = macro_addr[0][0];
  assign buf0_0_ce      = macro_ce[0][0];
  assign buf0_0_we      = macro_we[0][0];
  assign buf0_0_wd      = macro_wd[0][0];
  assign macro_rd[0][0] = buf0_0_rd;

  assign buf0_1_addr    = macro_addr[0][1];
  assign buf0_1_ce      = macro_ce[0][1];
  assign buf0_1_we      = macro_we[0][1];
  assign buf0_1_wd      = macro_wd[0][1];
  assign macro_rd[0][1] = buf0_1_rd;

  assign buf0_2_addr    = macro_addr[0][2];
  assign buf0_2_ce      = macro_ce[0][2];
  assign buf0_2_we      = macro_we[0][2];
  assign buf0_2_wd      = macro_wd[0][2];
  assign macro_rd[0][2] = buf0_2_rd;

  assign buf0_3_addr    = macro_addr[0][3];
  assign buf0_3_ce      = macro_ce[0][3];
  assign buf0_3_we      = macro_we[0][3];
  assign buf0_3_wd      = macro_wd[0][3];
  assign macro_rd[0][3] = buf0_3_rd;

  assign buf1_0_addr    = macro_addr[1][0];
  assign buf1_0_ce      = macro_ce[1][0];
  assign buf1_0_we      = macro_we[1][0];
  assign buf1_0_wd      = macro_wd[1][0];
  assign macro_rd[1][0] = buf1_0_rd;

  assign buf1_1_addr    = macro_addr[1][1];
  assign buf1_1_ce      = macro_ce[1][1];
  assign buf1_1_we      = macro_we[1][1];
  assign buf1_1_wd      = macro_wd[1][1];
  assign macro_rd[1][1] = buf1_1_rd;

  assign buf1_2_addr    = macro_addr[1][2];
  assign buf1_2_ce      = macro_ce[1][2];
  assign buf1_2_we      = macro_we[1][2];
  assign buf1_2_wd      = macro_wd[1][2];
  assign macro_rd[1][2] = buf1_2_rd;

  assign buf1_3_addr    = macro_addr[1][3];
  assign buf1_3_ce      = macro_ce[1][3];
  assign buf1_3_we      = macro_we[1][3];
  assign buf1_3_wd      = macro_wd[1][3];
  assign macro_rd[1][3] = buf1_3_rd;

  assign buf2_0_addr    = macro_addr[2][0];
  assign buf2_0_ce      = macro_ce[2][0];
  assign buf2_0_we      = macro_we[2][0];
  assign buf2_0_wd      = macro_wd[2][0];
  assign macro_rd[2][0] = buf2_0_rd;

  assign buf2_1_addr    = macro_addr[2][1];
  assign buf2_1_ce      = macro_ce[2][1];
  assign buf2_1_we      = macro_we[2][1];
  assign buf2_1_wd      = macro_wd[2][1];
  assign macro_rd[2][1] = buf2_1_rd;

  assign buf2_2_addr    = macro_addr[2][2];
  assign buf2_2_ce      = macro_ce[2][2];
  assign buf2_2_we      = macro_we[2][2];
  assign buf2_2_wd      = macro_wd[2][2];
  assign macro_rd[2][2] = buf2_2_rd;

  assign buf2_3_addr    = macro_addr[2][3];
  assign buf2_3_ce      = macro_ce[2][3];
  assign buf2_3_we      = macro_we[2][3];
  assign buf2_3_wd      = macro_wd[2][3];
  assign macro_rd[2][3] = buf2_3_rd;

endmodule
