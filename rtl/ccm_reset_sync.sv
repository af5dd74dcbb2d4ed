// Reset synchronizer

module ccm_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic synced_n
);

  logic first_n;
  logic second_n;
  logic functional_mode;

  // Sample the raw reset twice
  always_ff @(posedge clk) begin
    first_n <= reset_n;
    second_n <= first_n;
  end

  // Take the raw port in scan test
  // The bypass is built from kit cells so that synthesis adds no consensus term,
  // which would let the raw reset past the synchronizer in the functional mode.
  INVx1_ASAP7_75t_L u_mode (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (reset_n),
    .B1 (functional_mode),
    .B2 (second_n),
    .Y  (synced_n)
  );

endmodule
