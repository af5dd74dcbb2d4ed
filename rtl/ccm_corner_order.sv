// Corner order swap stage

module ccm_corner_order #(
  parameter int WIDTH = 12
) (
  input  logic             swap,
  input  logic [WIDTH-1:0] in_low,
  input  logic [WIDTH-1:0] in_high,
  output logic [WIDTH-1:0] out_low,
  output logic [WIDTH-1:0] out_high
);

  always_comb begin
    if (swap) begin
      out_low = in_high;
      out_high = in_low;
    end else begin
      out_low = in_low;
      out_high = in_high;
    end
  end

endmodule
