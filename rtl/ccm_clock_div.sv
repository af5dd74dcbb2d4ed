// Control clock divider

module ccm_clock_div (
  input  logic clk,
  input  logic core_reset_n,
  input  logic control_reset_n,
  input  logic scan_en,
  output logic ctl_clk,
  output logic control_edge
);

  logic hold;
  logic phase;
  logic phase_copy;

  // Stop the clock low only while both resets are asserted
  assign hold = ~core_reset_n & ~control_reset_n;

  // Toggle every clk cycle
  always_ff @(posedge clk) begin
    if (hold) begin
      phase <= 1'b0;
      phase_copy <= 1'b0;
    end else begin
      phase <= ~phase;
      phase_copy <= ~phase_copy;
    end
  end

  // Pass every second clk pulse
  ccm_clock_gate u_gate (
    .clk         (clk),
    .enable      (phase),
    .test_enable (scan_en),
    .gated_clk   (ctl_clk)
  );

  // A second phase register marks the clk edges that are also ctl_clk edges, to keep the gate
  // enable off the configuration muxes.
  assign control_edge = phase_copy;

endmodule
