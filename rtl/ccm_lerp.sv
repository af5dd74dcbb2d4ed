// Two-stage linear interpolator

module ccm_lerp (
  input  logic               first_clk,
  input  logic               second_clk,
  input  logic signed [11:0] low,
  input  logic signed [11:0] high,
  input  logic        [7:0]  fraction,
  output logic signed [11:0] result
);

  logic signed [12:0] difference;
  logic signed [8:0]  weight;
  logic        [12:0] scaled;
  logic        [11:0] low_reg;
  logic        [11:0] rounded;

  // Form difference and weight
  always_comb begin
    difference = {high[11], high} - {low[11], low};
    weight = {1'b0, fraction};
  end

  // Register product and base
  // Only product bits 19:7 are kept. The result lies between low and high,
  // so it is exact modulo 2^12 and higher product bits cannot change it.
  always_ff @(posedge first_clk) begin
    scaled <= 13'((20'(difference) * 20'(weight)) >> 7);
    low_reg <= low;
  end

  // Round half up
  always_comb begin
    rounded = scaled[12:1] + {11'd0, scaled[0]};
  end

  // Add the base
  always_ff @(posedge second_clk) begin
    result <= low_reg + rounded;
  end

endmodule
