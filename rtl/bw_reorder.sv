// ============================================================================
// bw_reorder.sv
// PRB to buffer word mapping and channel fill buses
// ============================================================================

module bw_reorder
  import bw_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Samples from the unpacker
  input  logic                 in_sop,
  input  logic                 in_beat,
  input  logic                 in_eop,
  input  logic [1:0]           in_channel,
  input  logic [16:0]          in_tag,
  input  logic [8:0]           in_prb,
  input  logic [1:0]           in_index,
  input  logic [127:0]         in_data,

  // Fill buses, one per channel
  output logic [3:0]           fill_sop,
  output logic [3:0][16:0]     fill_tag,
  output logic [3:0]           fill_valid,
  output logic [3:0][8:0]      fill_prb,
  output logic [3:0][1:0]      fill_beat,
  output logic [3:0][9:0]      fill_word,
  output logic [3:0][127:0]    fill_data,
  output logic [3:0]           fill_eop
);

  // ==========================================================================
  // Word mapping
  // ==========================================================================

  logic [3:0]    map_sop;
  logic [3:0]    map_beat;
  logic [3:0]    map_eop;
  logic [16:0]   map_tag;
  logic [8:0]    map_prb;
  logic [1:0]    map_index;
  logic [9:0]    map_word;
  logic [127:0]  map_data;
  logic [3:0]    select;

  assign select = 4'd1 << in_channel;

  // Bin 12 prb + 4 index - 1638 starts at sample 2 of word 3 prb + index + 614
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_sop  <= 4'd0;
      map_beat <= 4'd0;
      map_eop  <= 4'd0;
    end else begin
      map_sop  <= in_sop ? select : 4'd0;
      map_beat <= in_beat ? select : 4'd0;
      map_eop  <= in_eop ? select : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_sop) begin
      map_tag <= in_tag;
    end

    if (in_beat) begin
      map_prb   <= in_prb;
      map_index <= in_index;
      map_word  <= {1'b0, in_prb} + {in_prb, 1'b0} + {8'd0, in_index} + 10'd614;
      map_data  <= in_data;
    end
  end

  // ==========================================================================
  // Channel registers
  // ==========================================================================

  // Each channel has its own copy, placed above that channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_sop   <= 4'd0;
      fill_valid <= 4'd0;
      fill_eop   <= 4'd0;
    end else begin
      fill_sop   <= map_sop;
      fill_valid <= map_beat;
      fill_eop   <= map_eop;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (map_sop[n]) begin
        fill_tag[n] <= map_tag;
      end

      if (map_beat[n]) begin
        fill_prb[n]  <= map_prb;
        fill_beat[n] <= map_index;
        fill_word[n] <= map_word;
        fill_data[n] <= map_data;
      end
    end
  end

endmodule
