// Release 1.2 interpolator behind its operand registers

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
  logic [11:0] ordered_low;
  logic [11:0] ordered_high;

  always_ff @(posedge clk) begin
    operand_low <= low;
    operand_high <= high;
    operand_fraction <= fraction;
    operand_swap <= swap;
  end

  // Order the operands
  ccm_corner_order #(
    .WIDTH (12)
  ) u_order (
    .swap     (operand_swap),
    .in_low   (operand_low),
    .in_high  (operand_high),
    .out_low  (ordered_low),
    .out_high (ordered_high)
  );

  ccm_lerp u_lerp (
    .first_clk  (clk),
    .second_clk (clk),
    .low        (ordered_low),
    .high       (ordered_high),
    .fraction   (operand_fraction),
    .result     (result)
  );

endmodule
