// ============================================================================
// bw_unpacker.sv
// PRB decompression to 16-bit I and Q samples
// ============================================================================

module bw_unpacker
  import bw_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // Aligned fields from the parser
  input  logic          tok_sop,
  input  logic          tok_exp,
  input  logic          tok_beat,
  input  logic          tok_eop,
  input  logic [127:0]  tok_data,
  input  logic [1:0]    tok_channel,
  input  logic [16:0]   tok_tag,
  input  logic [8:0]    tok_prb,
  input  logic [1:0]    tok_index,
  input  logic [4:0]    tok_width,
  input  logic          tok_bfp,
  input  logic          tok_mc,
  input  logic          tok_csf,
  input  logic [14:0]   tok_scaler,

  // Samples to the reorder unit
  output logic          out_sop,
  output logic          out_beat,
  output logic          out_eop,
  output logic [1:0]    out_channel,
  output logic [16:0]   out_tag,
  output logic [8:0]    out_prb,
  output logic [1:0]    out_index,
  output logic [127:0]  out_data
);

  // ==========================================================================
  // Stage 1, field extraction
  // ==========================================================================

  logic [127:0]        stream;
  logic [7:0][15:0]    left_next;
  logic [3:0]          exponent;

  logic                u1_sop;
  logic                u1_beat;
  logic                u1_eop;
  logic [1:0]          u1_channel;
  logic [16:0]         u1_tag;
  logic [8:0]          u1_prb;
  logic [1:0]          u1_index;
  logic [4:0]          u1_width;
  logic                u1_bfp;
  logic                u1_mc;
  logic                u1_csf;
  logic [14:0]         u1_scaler;
  logic [3:0]          u1_exponent;
  logic [7:0][15:0]    u1_left;

  // Byte 0 first, most significant bit first
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      stream[127 - 8 * i -: 8] = tok_data[8 * i +: 8];
    end
  end

  // Code k is left-aligned in a 16-bit field
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 16; j++) begin
        left_next[k][15 - j] = 1'b0;
        for (int w = 1; w <= 16; w++) begin
          if (tok_width == 5'(w) && j < w) begin
            left_next[k][15 - j] = stream[127 - k * w - j];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tok_exp) begin
      exponent <= tok_data[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u1_sop  <= 1'b0;
      u1_beat <= 1'b0;
      u1_eop  <= 1'b0;
    end else begin
      u1_sop  <= tok_sop;
      u1_beat <= tok_beat;
      u1_eop  <= tok_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (tok_sop || tok_beat || tok_eop) begin
      u1_channel  <= tok_channel;
      u1_tag      <= tok_tag;
      u1_prb      <= tok_prb;
      u1_index    <= tok_index;
      u1_width    <= tok_width;
      u1_bfp      <= tok_bfp;
      u1_mc       <= tok_mc;
      u1_csf      <= tok_csf;
      u1_scaler   <= tok_scaler;
      u1_exponent <= exponent;
    end

    if (tok_beat) begin
      u1_left <= left_next;
    end
  end

  // ==========================================================================
  // Stage 2, sign extension
  // ==========================================================================

  logic                u2_sop;
  logic                u2_beat;
  logic                u2_eop;
  logic [1:0]          u2_channel;
  logic [16:0]         u2_tag;
  logic [8:0]          u2_prb;
  logic [1:0]          u2_index;
  logic                u2_bfp;
  logic                u2_mc;
  logic [3:0]          u2_exponent;
  logic [10:0]         u2_mantissa;
  logic signed [5:0]   u2_mc_shift;
  logic [7:0][15:0]    u2_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u2_sop  <= 1'b0;
      u2_beat <= 1'b0;
      u2_eop  <= 1'b0;
    end else begin
      u2_sop  <= u1_sop;
      u2_beat <= u1_beat;
      u2_eop  <= u1_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (u1_sop || u1_beat || u1_eop) begin
      u2_channel  <= u1_channel;
      u2_tag      <= u1_tag;
      u2_prb      <= u1_prb;
      u2_index    <= u1_index;
      u2_bfp      <= u1_bfp;
      u2_mc       <= u1_mc;
      u2_exponent <= u1_exponent;
      u2_mantissa <= u1_scaler[10:0];
      u2_mc_shift <= 6'sd4 - $signed({1'b0, u1_width}) - $signed({2'b0, u1_scaler[14:11]});
    end

    // Modulation compression rebuilds the point as 2c + csf
    if (u1_beat) begin
      for (int k = 0; k < 8; k++) begin
        logic signed [15:0] code;
        code = $signed(u1_left[k]) >>> (5'd16 - u1_width);
        u2_code[k] <= u1_mc ? 16'((code <<< 1) + $signed({15'd0, u1_csf})) : code;
      end
    end
  end

  // ==========================================================================
  // Stage 3, exponent shift or scale
  // ==========================================================================

  logic                u3_sop;
  logic                u3_beat;
  logic                u3_eop;
  logic [1:0]          u3_channel;
  logic [16:0]         u3_tag;
  logic [8:0]          u3_prb;
  logic [1:0]          u3_index;
  logic                u3_mc;
  logic signed [5:0]   u3_mc_shift;
  logic [7:0][16:0]    u3_scaled;
  logic [7:0]          u3_overflow;
  logic [7:0]          u3_negative;
  logic [15:0]         overflow_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u3_sop  <= 1'b0;
      u3_beat <= 1'b0;
      u3_eop  <= 1'b0;
    end else begin
      u3_sop  <= u2_sop;
      u3_beat <= u2_beat;
      u3_eop  <= u2_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (u2_sop || u2_beat || u2_eop) begin
      u3_channel  <= u2_channel;
      u3_tag      <= u2_tag;
      u3_prb      <= u2_prb;
      u3_index    <= u2_index;
      u3_mc       <= u2_mc;
      u3_mc_shift <= u2_mc_shift;
    end

    // A BFP value keeps 16 bits and a flag for the bits shifted out
    if (u2_beat) begin
      for (int k = 0; k < 8; k++) begin
        logic signed [16:0] product;
        logic [15:0]        shifted;
        logic [15:0]        high;
        product        = $signed(u2_code[k][4:0]) * $signed({1'b0, u2_mantissa});
        shifted        = u2_code[k] << (u2_bfp ? u2_exponent : 4'd0);
        high           = u2_code[k] & overflow_mask;
        u3_scaled[k]   <= u2_mc ? 17'(product) : {shifted[15], shifted};
        u3_overflow[k] <= u2_bfp && (high != 16'd0) && (high != overflow_mask);
        u3_negative[k] <= u2_code[k][15];
      end
    end
  end

  assign overflow_mask = 16'hFFFF << (4'd15 - u2_exponent);

  // ==========================================================================
  // Stage 4, scale shift and saturation
  // ==========================================================================

  logic [7:0][15:0]    result;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic signed [19:0] value;
      value = 20'($signed(u3_scaled[k]));
      if (u3_mc_shift >= 0) begin
        value = value <<< u3_mc_shift[1:0];
      end else begin
        value = value >>> (-u3_mc_shift);
      end
      if (!u3_mc) begin
        value = 20'($signed(u3_scaled[k]));
      end
      if (u3_overflow[k]) begin
        result[k] = u3_negative[k] ? 16'h8000 : 16'h7FFF;
      end else if (value > 20'sd32767) begin
        result[k] = 16'h7FFF;
      end else if (value < -20'sd32768) begin
        result[k] = 16'h8000;
      end else begin
        result[k] = value[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_sop  <= 1'b0;
      out_beat <= 1'b0;
      out_eop  <= 1'b0;
    end else begin
      out_sop  <= u3_sop;
      out_beat <= u3_beat;
      out_eop  <= u3_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (u3_sop || u3_beat || u3_eop) begin
      out_channel <= u3_channel;
      out_tag     <= u3_tag;
      out_prb     <= u3_prb;
      out_index   <= u3_index;
    end

    // Sample j holds I in its upper half
    if (u3_beat) begin
      for (int j = 0; j < 4; j++) begin
        out_data[32 * j +: 32] <= {result[2 * j], result[2 * j + 1]};
      end
    end
  end

endmodule
