// ============================================================================
// bw_fft_adder.sv
// Kogge-Stone adder with carry in
// ============================================================================

// Written out as a prefix tree because synthesis left the plain sum of the
// multiplier as a carry chain that missed the 1.125 GHz cycle.
module bw_fft_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  function automatic int prefix_levels(input int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = prefix_levels(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] generate_level [LEVELS + 1];
  logic [WIDTH-1:0] propagate_level [LEVELS + 1];

  always_comb begin
    half_sum              = a ^ b;
    generate_level[0]     = a & b;
    propagate_level[0]    = half_sum;
    generate_level[0][0]  = (a[0] & b[0]) | (half_sum[0] & carry_in);

    // Prefix levels
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i >= (1 << level)) begin
          generate_level[level + 1][i]  = generate_level[level][i] |
                                          (propagate_level[level][i] &
                                           generate_level[level][i - (1 << level)]);
          propagate_level[level + 1][i] = propagate_level[level][i] &
                                          propagate_level[level][i - (1 << level)];
        end else begin
          generate_level[level + 1][i]  = generate_level[level][i];
          propagate_level[level + 1][i] = propagate_level[level][i];
        end
      end
    end

    sum = half_sum ^ {generate_level[LEVELS][WIDTH-2:0], carry_in};
  end

endmodule
