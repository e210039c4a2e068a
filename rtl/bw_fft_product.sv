// ============================================================================
// bw_fft_product.sv
// Rounded sum of two Booth products
// ============================================================================

module bw_fft_product (
  input  logic        clk,
  input  logic [16:0] x1,
  input  logic [23:0] y1,
  input  logic [16:0] x2,
  input  logic [23:0] y2,
  output logic [15:0] result
);

  localparam int WIDTH  = 34;
  localparam int DIGITS = 8;
  localparam int ROWS   = 2 * DIGITS + 3;

  // Each partial product is an 18-bit field whose sign bit is inverted, and
  // the -2^17 that this leaves per row is folded into one constant together
  // with the rounding term.
  function automatic logic [WIDTH-1:0] offset_constant();
    logic [WIDTH-1:0] total;
    total = WIDTH'(1) << 14;
    for (int j = 0; j < DIGITS; j++) begin
      total = total - (WIDTH'(2) << (17 + 2 * j));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] OFFSET = offset_constant();

  function automatic logic [WIDTH-1:0] booth_row(
    input logic [16:0] x,
    input logic        one,
    input logic        two,
    input logic        neg,
    input int          digit
  );
    logic [17:0] single;
    logic [17:0] field;
    single = {x[16], x};
    field  = ({18{one}} & single) | ({18{two}} & {single[16:0], 1'b0});
    field  = field ^ {18{neg}};
    return WIDTH'({~field[17], field[16:0]}) << (2 * digit);
  endfunction

  function automatic logic [WIDTH-1:0] neg_row(input logic [7:0] neg);
    logic [WIDTH-1:0] row;
    row = '0;
    for (int j = 0; j < DIGITS; j++) begin
      row[2 * j] = neg[j];
    end
    return row;
  endfunction

  function automatic logic [WIDTH-1:0] csa_sum(
    input logic [WIDTH-1:0] x,
    input logic [WIDTH-1:0] y,
    input logic [WIDTH-1:0] z
  );
    return x ^ y ^ z;
  endfunction

  function automatic logic [WIDTH-1:0] csa_carry(
    input logic [WIDTH-1:0] x,
    input logic [WIDTH-1:0] y,
    input logic [WIDTH-1:0] z
  );
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // ==========================================================================
  // Stage 1: partial products and reduction to three rows
  // ==========================================================================

  logic [WIDTH-1:0] rows    [ROWS];
  logic [WIDTH-1:0] level1  [13];
  logic [WIDTH-1:0] level2  [9];
  logic [WIDTH-1:0] level3  [6];
  logic [WIDTH-1:0] level4  [4];
  logic [WIDTH-1:0] level5  [3];
  logic [WIDTH-1:0] partial [3];

  always_comb begin
    // Rows, from Booth digits {neg, two, one}
    for (int j = 0; j < DIGITS; j++) begin
      rows[j]          = booth_row(x1, y1[j], y1[DIGITS + j], y1[2 * DIGITS + j], j);
      rows[DIGITS + j] = booth_row(x2, y2[j], y2[DIGITS + j], y2[2 * DIGITS + j], j);
    end
    rows[2 * DIGITS]     = neg_row(y1[23:16]);
    rows[2 * DIGITS + 1] = neg_row(y2[23:16]);
    rows[2 * DIGITS + 2] = OFFSET;

    // 19 to 13
    for (int g = 0; g < 6; g++) begin
      level1[2 * g]     = csa_sum(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
      level1[2 * g + 1] = csa_carry(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end
    level1[12] = rows[18];

    // 13 to 9
    for (int g = 0; g < 4; g++) begin
      level2[2 * g]     = csa_sum(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
      level2[2 * g + 1] = csa_carry(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    end
    level2[8] = level1[12];

    // 9 to 6
    for (int g = 0; g < 3; g++) begin
      level3[2 * g]     = csa_sum(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
      level3[2 * g + 1] = csa_carry(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    end

    // 6 to 4
    for (int g = 0; g < 2; g++) begin
      level4[2 * g]     = csa_sum(level3[3 * g], level3[3 * g + 1], level3[3 * g + 2]);
      level4[2 * g + 1] = csa_carry(level3[3 * g], level3[3 * g + 1], level3[3 * g + 2]);
    end

    // 4 to 3
    level5[0] = csa_sum(level4[0], level4[1], level4[2]);
    level5[1] = csa_carry(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
  end

  always_ff @(posedge clk) begin
    partial <= level5;
  end

  // ==========================================================================
  // Stage 2: carry-select addition
  // ==========================================================================

  // Only bits 33:15 of the sum are kept. The upper half is added both ways
  // here and selected by the carry of the lower half in stage 3, which keeps
  // the prefix trees at 17 bits.
  logic [WIDTH-1:0] two_sum;
  logic [WIDTH-1:0] two_carry;
  logic [17:0]      low_total;
  logic [16:0]      high_total;
  logic [16:0]      high_total_plus;
  logic             low_carry;
  logic [1:0]       low_kept;
  logic [16:0]      high_kept;
  logic [16:0]      high_kept_plus;

  // Bit 33 of the sum row is 1 for every input, and synthesis replaces its
  // flop with the constant. Stage 2 takes the constant too, so that the flop
  // is unread in the RTL as well.
  assign two_sum   = csa_sum({1'b1, partial[0][WIDTH-2:0]}, partial[1], partial[2]);
  assign two_carry = csa_carry(partial[0], partial[1], partial[2]);

  bw_fft_adder #(.WIDTH(18)) u_low (
    .a        ({1'b0, two_sum[16:0]}),
    .b        ({1'b0, two_carry[16:0]}),
    .carry_in (1'b0),
    .sum      (low_total)
  );

  bw_fft_adder #(.WIDTH(17)) u_high (
    .a        (two_sum[33:17]),
    .b        (two_carry[33:17]),
    .carry_in (1'b0),
    .sum      (high_total)
  );

  bw_fft_adder #(.WIDTH(17)) u_high_plus (
    .a        (two_sum[33:17]),
    .b        (two_carry[33:17]),
    .carry_in (1'b1),
    .sum      (high_total_plus)
  );

  always_ff @(posedge clk) begin
    low_carry      <= low_total[17];
    low_kept       <= low_total[16:15];
    high_kept      <= high_total;
    high_kept_plus <= high_total_plus;
  end

  // ==========================================================================
  // Stage 3: selection and saturation
  // ==========================================================================

  logic [18:0] scaled;
  logic        overflow;

  assign scaled   = {low_carry ? high_kept_plus : high_kept, low_kept};
  assign overflow = (scaled[18:15] != {4{scaled[15]}});

  always_ff @(posedge clk) begin
    if (overflow) begin
      result <= scaled[18] ? 16'h8000 : 16'h7fff;
    end else begin
      result <= scaled[15:0];
    end
  end

endmodule
