// Speed grade interpolator behind its operand registers

module ccm8k_lerp_pair (
  input  logic        clk,
  input  logic [11:0] low,
  input  logic [11:0] high,
  input  logic [7:0]  fraction,
  input  logic        swap,
  output logic [11:0] result
);

  logic [11:0] operand_low;
  logic [11:0] operand_high;
  logic [7:0]  operand_fraction;
  logic        operand_swap;
  logic [8:0]  weight;

  always_ff @(posedge clk) begin
    operand_low <= low;
    operand_high <= high;
    operand_fraction <= fraction;
    operand_swap <= swap;
  end

  // Order the weights
  ccm_corner_order u_order (
    .swap     (operand_swap),
    .fraction (operand_fraction),
    .weight   (weight)
  );

  ccm_lerp u_lerp (
    .first_clk  (clk),
    .second_clk (clk),
    .low        (operand_low),
    .high       (operand_high),
    .weight     ({2{weight}}),
    .result     (result)
  );

endmodule
