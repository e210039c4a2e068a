// ============================================================================
// bw_fill_port.sv
// PRB writes with read-modify-write of shared edge words
// ============================================================================

module bw_fill_port
  import bw_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Beats, registered at the channel input
  input  logic                    beat_valid,
  input  logic [8:0]              beat_prb,
  input  logic [1:0]              beat_index,
  input  logic [9:0]              beat_word,
  input  logic [127:0]            beat_data,
  input  logic                    beat_eop,

  // Admission of the section in progress
  input  logic                    adm_valid,
  input  logic                    adm_accept,
  input  logic [1:0]              adm_buf,

  // Buffer events
  input  logic                    clear_valid,
  input  logic [1:0]              clear_buf,
  input  logic                    cut_valid,
  input  logic [1:0]              cut_buf,

  // Bank requests, each bank to its own buffer; read data arrives three
  // cycles after the request
  output logic [BANKS-1:0][1:0]   bank_buf,
  output logic [BANKS-1:0][7:0]   bank_addr,
  output logic [BANKS-1:0]        bank_ce,
  output logic [BANKS-1:0]        bank_we,
  output logic [BANKS-1:0][127:0] bank_wd,
  output logic [1:0]              read_bank,
  input  logic [127:0]            read_data,

  // Results
  output logic                    prb_valid,
  output logic [1:0]              prb_buf,
  output logic [8:0]              prb_index,
  output logic [BUFFERS-1:0][15:0] peak,
  output logic                    count_prb_written,
  output logic                    count_sec_cut
);

  function automatic logic [1:0] bank_of(input logic [9:0] word);
    return {^word, word[1]};
  endfunction

  // Magnitude key: the ones' complement magnitude with the sign below it.
  // Keys order as the magnitudes do, and |x| is key[15:1] + key[0].
  function automatic logic [15:0] magnitude_key(input logic [15:0] value);
    return {value[14:0] ^ {15{value[15]}}, value[15]};
  endfunction

  function automatic logic [15:0] key_max(input logic [15:0] a, input logic [15:0] b);
    return (a > b) ? a : b;
  endfunction

  // ==========================================================================
  // Section in progress
  // ==========================================================================

  logic       section_accept;
  logic [1:0] section_buf;
  logic       section_cut;
  logic       section_counted;

  logic       current_accept;
  logic [1:0] current_buf;
  logic       current_cut;
  logic       current_counted;
  logic       beat_ok;
  logic       beat_late;

  always_comb begin
    if (adm_valid) begin
      current_accept  = adm_accept;
      current_buf     = adm_buf;
      current_cut     = 1'b0;
      current_counted = 1'b0;
    end else begin
      current_accept  = section_accept && !(clear_valid && (clear_buf == section_buf));
      current_buf     = section_buf;
      current_cut     = section_cut;
      current_counted = section_counted;
    end
  end

  // A beat seen in the cycle of cut_valid left the channel pin a cycle before
  // the cut, so it is still taken.
  assign beat_ok   = beat_valid && current_accept && !current_cut;
  assign beat_late = beat_valid && current_accept && current_cut;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      section_accept  <= 1'b0;
      section_buf     <= '0;
      section_cut     <= 1'b0;
      section_counted <= 1'b0;
      count_sec_cut   <= 1'b0;
    end else begin
      section_accept  <= current_accept && !beat_eop;
      section_buf     <= current_buf;
      section_cut     <= current_cut || (cut_valid && (cut_buf == current_buf));
      section_counted <= current_counted || beat_late;
      count_sec_cut   <= beat_late && !current_counted;
    end
  end

  // ==========================================================================
  // PRB assembly
  // ==========================================================================

  logic take0;
  logic take1;
  logic take2;
  logic have0;
  logic have1;

  assign take0 = beat_ok && (beat_index == 2'd0);
  assign take1 = beat_ok && (beat_index == 2'd1) && have0;
  assign take2 = beat_ok && (beat_index == 2'd2) && have1;

  logic [127:0] beat0;
  logic [127:0] beat1;
  logic [127:0] beat2;
  logic [63:0]  edge_low;

  logic [1:0]   prb_buffer;
  logic [8:0]   prb_number;
  logic [9:0]   word0;
  logic [7:0]   address1;
  logic [7:0]   address2;
  logic [9:0]   word3;
  logic [1:0]   bank0;
  logic [1:0]   bank1;
  logic [1:0]   bank2;
  logic [1:0]   bank3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have0 <= 1'b0;
      have1 <= 1'b0;
    end else begin
      have0 <= take0;
      have1 <= take1;
    end
  end

  always_ff @(posedge clk) begin
    if (take0) begin
      beat0      <= beat_data;
      prb_buffer <= current_buf;
      prb_number <= beat_prb;
      word0      <= beat_word;
      address1   <= 8'((beat_word + 10'd1) >> 2);
      address2   <= 8'((beat_word + 10'd2) >> 2);
      word3      <= beat_word + 10'd3;
      bank0      <= bank_of(beat_word);
      bank1      <= bank_of(beat_word + 10'd1);
      bank2      <= bank_of(beat_word + 10'd2);
      bank3      <= bank_of(beat_word + 10'd3);
    end
    if (take1) begin
      beat1    <= beat_data;
      edge_low <= beat0[63:0];
    end
    if (take2) begin
      beat2 <= beat_data;
    end
  end

  // ==========================================================================
  // Edge reads and merges
  // ==========================================================================

  // Edge words are read in the cycles of beats 1 and 2 and written back when
  // their data returns. With PRBs four cycles apart, the write of one PRB's
  // second edge falls in the cycle of the next PRB's first read. If both name
  // the same word, the read is dropped and the write data is forwarded. If
  // they only share a bank, the next PRB reads its edges in the other order.
  // If both of its edges are in that bank, the write waits two cycles for the
  // whole-word writes, which use the other two banks.
  typedef struct packed {
    logic       valid;
    logic       complete;
    logic       upper;
    logic       forward;
    logic [1:0] buffer;
    logic [1:0] bank;
    logic [9:0] word;
  } edge_op_t;

  edge_op_t [2:0] edge_pipe;
  edge_op_t       merge_op;
  edge_op_t       read_op;
  logic           merge_active;
  logic [127:0]   merge_base;
  logic [127:0]   merge_data;
  logic [127:0]   forward_data;

  assign merge_op     = edge_pipe[2];
  assign merge_active = merge_op.valid && merge_op.complete
                        && !(clear_valid && (clear_buf == merge_op.buffer));
  assign merge_base   = merge_op.forward ? forward_data : read_data;
  assign merge_data   = merge_op.upper ? {merge_base[127:64], beat2[127:64]}
                                       : {edge_low, merge_base[63:0]};

  logic conflict_lower;
  logic conflict_upper;
  logic same_lower;
  logic same_upper;
  logic swap_now;
  logic forward_now;
  logic defer_now;
  logic swapped;

  assign conflict_lower = merge_active && (merge_op.bank == bank0);
  assign conflict_upper = merge_active && (merge_op.bank == bank3);
  assign same_lower     = conflict_lower && (merge_op.buffer == prb_buffer) && (merge_op.word == word0);
  assign same_upper     = conflict_upper && (merge_op.buffer == prb_buffer) && (merge_op.word == word3);
  assign swap_now       = take1 && conflict_lower && !same_lower && (same_upper || !conflict_upper);
  assign forward_now    = take1 && (same_lower || (conflict_lower && same_upper));
  assign defer_now      = take1 && conflict_lower && !same_lower && conflict_upper && !same_upper;

  // Edge read of this cycle
  always_comb begin
    read_op          = '0;
    read_op.buffer   = prb_buffer;
    if (take1) begin
      read_op.valid    = 1'b1;
      read_op.upper    = swap_now;
      read_op.forward  = forward_now;
      read_op.word     = swap_now ? word3 : word0;
      read_op.bank     = swap_now ? bank3 : bank0;
    end else if (take2) begin
      read_op.valid    = 1'b1;
      read_op.complete = 1'b1;
      read_op.upper    = !swapped;
      read_op.word     = swapped ? word0 : word3;
      read_op.bank     = swapped ? bank0 : bank3;
    end
  end

  edge_op_t [2:0] edge_next;

  always_comb begin
    edge_next[0] = read_op;
    edge_next[1] = edge_pipe[0];
    edge_next[2] = edge_pipe[1];
    if (take2) begin
      edge_next[1].complete = 1'b1;
    end
    for (int s = 0; s < 3; s++) begin
      if (clear_valid && (clear_buf == edge_next[s].buffer)) begin
        edge_next[s].valid = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_pipe <= '0;
      swapped   <= 1'b0;
    end else begin
      edge_pipe <= edge_next;
      if (take1) begin
        swapped <= swap_now;
      end
    end
  end

  // ==========================================================================
  // Whole words and the deferred write
  // ==========================================================================

  logic       whole_write;
  logic [1:0] defer_stage;
  logic [1:0] defer_buffer;
  logic [1:0] defer_bank;
  logic [7:0] defer_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      whole_write <= 1'b0;
      defer_stage <= '0;
    end else begin
      whole_write    <= take2 && !(clear_valid && (clear_buf == prb_buffer));
      defer_stage[0] <= defer_now && !(clear_valid && (clear_buf == merge_op.buffer));
      defer_stage[1] <= defer_stage[0] && !(clear_valid && (clear_buf == defer_buffer));
    end
  end

  always_ff @(posedge clk) begin
    if (forward_now || defer_now) begin
      forward_data <= merge_data;
    end
    if (defer_now) begin
      defer_buffer  <= merge_op.buffer;
      defer_bank    <= merge_op.bank;
      defer_address <= merge_op.word[9:2];
    end
  end

  // ==========================================================================
  // Bank requests
  // ==========================================================================

  logic merge_write;
  logic read_go;

  logic defer_go;
  logic whole_go;

  assign merge_write = merge_active && !defer_now;
  assign defer_go    = defer_stage[1] && !(clear_valid && (clear_buf == defer_buffer));
  assign whole_go    = whole_write && !(clear_valid && (clear_buf == prb_buffer));
  assign read_go     = read_op.valid && !read_op.forward;
  assign read_bank   = read_op.bank;

  always_comb begin
    for (int m = 0; m < BANKS; m++) begin
      bank_buf[m]  = prb_buffer;
      bank_addr[m] = '0;
      bank_ce[m]   = 1'b0;
      bank_we[m]   = 1'b0;
      bank_wd[m]   = '0;
      if (read_go && (read_op.bank == 2'(m))) begin
        bank_ce[m]   = 1'b1;
        bank_addr[m] = read_op.word[9:2];
      end else if (merge_write && (merge_op.bank == 2'(m))) begin
        bank_buf[m]  = merge_op.buffer;
        bank_ce[m]   = 1'b1;
        bank_we[m]   = 1'b1;
        bank_addr[m] = merge_op.word[9:2];
        bank_wd[m]   = merge_data;
      end else if (defer_go && (defer_bank == 2'(m))) begin
        bank_buf[m]  = defer_buffer;
        bank_ce[m]   = 1'b1;
        bank_we[m]   = 1'b1;
        bank_addr[m] = defer_address;
        bank_wd[m]   = forward_data;
      end else if (whole_go && (bank1 == 2'(m))) begin
        bank_ce[m]   = 1'b1;
        bank_we[m]   = 1'b1;
        bank_addr[m] = address1;
        bank_wd[m]   = {beat1[63:0], beat0[127:64]};
      end else if (whole_go && (bank2 == 2'(m))) begin
        bank_ce[m]   = 1'b1;
        bank_we[m]   = 1'b1;
        bank_addr[m] = address2;
        bank_wd[m]   = {beat2[63:0], beat1[127:64]};
      end
    end
  end

  // ==========================================================================
  // PRB report
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prb_valid         <= 1'b0;
      count_prb_written <= 1'b0;
      prb_buf           <= '0;
      prb_index         <= '0;
    end else begin
      prb_valid         <= take2 && !(clear_valid && (clear_buf == prb_buffer));
      count_prb_written <= take2 && !(clear_valid && (clear_buf == prb_buffer));
      prb_buf           <= prb_buffer;
      prb_index         <= prb_number;
    end
  end

  // ==========================================================================
  // Peak magnitude
  // ==========================================================================

  logic [3:0][15:0]         peak_level1;
  logic [1:0][15:0]         peak_level2;
  logic [15:0]              peak_level3;
  logic [15:0]              peak_prb;
  logic [BUFFERS-1:0][15:0] peak_key;
  logic [4:0]               peak_first;
  logic [4:0]               peak_last;
  logic [4:0][1:0]          peak_buffer;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      peak_level1[k] <= key_max(magnitude_key(beat_data[32*k+16 +: 16]),
                                magnitude_key(beat_data[32*k +: 16]));
    end
    peak_level2[0] <= key_max(peak_level1[0], peak_level1[1]);
    peak_level2[1] <= key_max(peak_level1[2], peak_level1[3]);
    peak_level3    <= key_max(peak_level2[0], peak_level2[1]);
    peak_prb       <= peak_first[2] ? peak_level3 : key_max(peak_prb, peak_level3);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_first  <= '0;
      peak_last   <= '0;
      peak_buffer <= '0;
    end else begin
      peak_first[0]  <= take0;
      peak_last[0]   <= take2 && !(clear_valid && (clear_buf == prb_buffer));
      peak_buffer[0] <= prb_buffer;
      for (int s = 1; s < 5; s++) begin
        peak_first[s]  <= peak_first[s - 1];
        peak_last[s]   <= peak_last[s - 1] && !(clear_valid && (clear_buf == peak_buffer[s - 1]));
        peak_buffer[s] <= peak_buffer[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      if (!rst_n || (clear_valid && (clear_buf == 2'(b)))) begin
        peak_key[b] <= '0;
      end else if (peak_last[3] && (peak_buffer[3] == 2'(b))) begin
        peak_key[b] <= key_max(peak_key[b], peak_prb);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      peak[b] = {1'b0, peak_key[b][15:1]} + 16'(peak_key[b][0]);
    end
  end

endmodule
