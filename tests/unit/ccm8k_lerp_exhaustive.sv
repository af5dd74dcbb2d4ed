// Release 1.2 and speed grade interpolators on one operand register

module ccm8k_lerp_exhaustive (
  input  logic        clk,
  input  logic [11:0] low,
  input  logic [11:0] high,
  input  logic [7:0]  fraction,
  input  logic        swap,
  output logic [11:0] release_result,
  output logic [11:0] grade_result
);

  logic [11:0] operand_low;
  logic [11:0] operand_high;
  logic [7:0]  operand_fraction;
  logic        operand_swap;
  logic [11:0] ordered_low;
  logic [11:0] ordered_high;
  logic [8:0]  weight;

  always_ff @(posedge clk) begin
    operand_low <= low;
    operand_high <= high;
    operand_fraction <= fraction;
    operand_swap <= swap;
  end

  // Order the operands for release 1.2
  ccm_corner_order #(
    .WIDTH (12)
  ) u_release_order (
    .swap     (operand_swap),
    .in_low   (operand_low),
    .in_high  (operand_high),
    .out_low  (ordered_low),
    .out_high (ordered_high)
  );

  ccm_lerp u_release (
    .first_clk  (clk),
    .second_clk (clk),
    .low        (ordered_low),
    .high       (ordered_high),
    .fraction   (operand_fraction),
    .result     (release_result)
  );

  // Order the weights for the grade
  ccm8k_corner_order u_grade_order (
    .swap     (operand_swap),
    .fraction (operand_fraction),
    .weight   (weight)
  );

  ccm8k_lerp u_grade (
    .first_clk  (clk),
    .second_clk (clk),
    .low        (operand_low),
    .high       (operand_high),
    .weight     ({2{weight}}),
    .result     (grade_result)
  );

endmodule
