// Speed grade interpolator behind the release 1.2 ports

// The unit bench of release 1.2 drives the fraction in the same cycle as the
// operands, so the weights are formed here without a register, in bank order.
module ccm_lerp (
  input  logic               first_clk,
  input  logic               second_clk,
  input  logic signed [11:0] low,
  input  logic signed [11:0] high,
  input  logic        [7:0]  fraction,
  output logic signed [11:0] result
);

  logic [8:0] weight;

  ccm8k_corner_order u_order (
    .swap     (1'b0),
    .fraction (fraction),
    .weight   (weight)
  );

  ccm8k_lerp u_lerp (
    .first_clk  (first_clk),
    .second_clk (second_clk),
    .low        (low),
    .high       (high),
    .weight     ({2{weight}}),
    .result     (result)
  );

endmodule
