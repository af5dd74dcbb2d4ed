// Colour matrix with its inputs as the block drives them

// The lanes give both coefficient copies the same value and the delay line
// gives every matrix row the same pixel, so each is one input here. Release
// 1.2 and the grade take the copies in different places, and unequal copies
// would part them where the block never does.
module ccm8k_matrix_pair (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [8:0][11:0] in_coefficient,
  input  logic [35:0]      in_pixel,
  input  logic             in_enable,
  input  logic [1:0]       in_side,
  input  logic [11:0]      in_clip_level,
  output logic             out_valid,
  output logic             out_valid_copy,
  output logic [35:0]      out_pixel,
  output logic [35:0]      out_clipped,
  output logic [1:0]       out_side
);

  ccm_matrix u_matrix (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .in_valid            (in_valid),
    .in_coefficient      (in_coefficient),
    .in_coefficient_copy (in_coefficient),
    .in_pixel            ({3{in_pixel}}),
    .in_enable           (in_enable),
    .in_side             (in_side),
    .in_clip_level       (in_clip_level),
    .out_valid           (out_valid),
    .out_valid_copy      (out_valid_copy),
    .out_pixel           (out_pixel),
    .out_clipped         (out_clipped),
    .out_side            (out_side)
  );

endmodule
