// Reset synchronizer

module ccm_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic synced_n
);

  logic first_n;
  logic second_n;

  // Sample the raw reset twice
  always_ff @(posedge clk) begin
    first_n <= reset_n;
    second_n <= first_n;
  end

  // Take the raw port in scan test
  assign synced_n = test_mode ? reset_n : second_n;

endmodule
