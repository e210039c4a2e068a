// ============================================================================
// bw_fft_butterfly.sv
// Scaled radix-2 DIF butterfly, five stages
// ============================================================================

module bw_fft_butterfly (
  input  logic        clk,
  input  logic [1:0]  shift,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [23:0] twiddle_cos,
  input  logic [23:0] twiddle_sin,
  output logic [31:0] sum,
  output logic [31:0] product
);

  function automatic logic [15:0] round_shift(input logic [15:0] x, input logic [1:0] sh);
    logic [15:0] result;
    case (sh)
      2'd1:    result = {x[15], x[15:1]} + 16'(x[0]);
      2'd2:    result = {{2{x[15]}}, x[15:2]} + 16'(x[1]);
      default: result = x;
    endcase
    return result;
  endfunction

  function automatic logic [15:0] saturate17(input logic [16:0] x);
    logic [15:0] result;
    if (x[16] != x[15]) begin
      result = x[16] ? 16'h8000 : 16'h7fff;
    end else begin
      result = x[15:0];
    end
    return result;
  endfunction

  // ==========================================================================
  // Stage A: input shift
  // ==========================================================================

  logic [15:0] a_i;
  logic [15:0] a_q;
  logic [15:0] b_i;
  logic [15:0] b_q;

  always_ff @(posedge clk) begin
    a_i <= round_shift(a[31:16], shift);
    a_q <= round_shift(a[15:0], shift);
    b_i <= round_shift(b[31:16], shift);
    b_q <= round_shift(b[15:0], shift);
  end

  // ==========================================================================
  // Stage B: sum and difference
  // ==========================================================================

  logic [16:0] sum_i;
  logic [16:0] sum_q;
  logic [16:0] next_difference_i;
  logic [16:0] next_difference_q;
  logic [16:0] difference_i;
  logic [16:0] difference_q;
  logic [16:0] raw_sum_i;
  logic [16:0] raw_sum_q;
  logic [31:0] sum_delay [3];

  bw_fft_adder #(.WIDTH(17)) u_sum_i (
    .a        ({a_i[15], a_i}),
    .b        ({b_i[15], b_i}),
    .carry_in (1'b0),
    .sum      (sum_i)
  );

  bw_fft_adder #(.WIDTH(17)) u_sum_q (
    .a        ({a_q[15], a_q}),
    .b        ({b_q[15], b_q}),
    .carry_in (1'b0),
    .sum      (sum_q)
  );

  bw_fft_adder #(.WIDTH(17)) u_difference_i (
    .a        ({a_i[15], a_i}),
    .b        (~{b_i[15], b_i}),
    .carry_in (1'b1),
    .sum      (next_difference_i)
  );

  bw_fft_adder #(.WIDTH(17)) u_difference_q (
    .a        ({a_q[15], a_q}),
    .b        (~{b_q[15], b_q}),
    .carry_in (1'b1),
    .sum      (next_difference_q)
  );

  always_ff @(posedge clk) begin
    difference_i <= next_difference_i;
    difference_q <= next_difference_q;
    raw_sum_i    <= sum_i;
    raw_sum_q    <= sum_q;
  end

  // Saturate one stage later, then align with the product stages
  always_ff @(posedge clk) begin
    sum_delay[0] <= {saturate17(raw_sum_i), saturate17(raw_sum_q)};
    sum_delay[1] <= sum_delay[0];
    sum_delay[2] <= sum_delay[1];
  end

  assign sum = sum_delay[2];

  // ==========================================================================
  // Stages M1 to M3: difference times twiddle
  // ==========================================================================

  // Real part uses -sin, which is sin with every neg digit flipped
  logic [23:0] minus_sin;

  assign minus_sin = {~twiddle_sin[23:16], twiddle_sin[15:0]};

  bw_fft_product u_real (
    .clk    (clk),
    .x1     (difference_i),
    .y1     (twiddle_cos),
    .x2     (difference_q),
    .y2     (minus_sin),
    .result (product[31:16])
  );

  bw_fft_product u_imaginary (
    .clk    (clk),
    .x1     (difference_i),
    .y1     (twiddle_sin),
    .x2     (difference_q),
    .y2     (twiddle_cos),
    .result (product[15:0])
  );

endmodule
