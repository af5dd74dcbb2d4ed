// Colour matrix multiply, round and clamp

module ccm_matrix (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [8:0][11:0] in_coefficient,
  input  logic [8:0][11:0] in_coefficient_copy,
  input  logic [2:0][35:0] in_pixel,
  input  logic             in_enable,
  input  logic [1:0]       in_side,
  output logic             out_valid,
  output logic             out_valid_copy,
  output logic [35:0]      out_pixel,
  output logic [1:0]       out_side
);

  // Each product leaves its tree offset by 4096 * 5461 (the sign handling of
  // its seven rows). Three offsets and the rounding half come to 4352 modulo 2^26.
  localparam logic [25:0] OFFSET = 26'd4352;

  logic product_valid;
  logic product_clk;
  logic output_clk;

  logic [8:0][24:0] product_sum;
  logic [8:0][24:6] product_carry;
  logic [8:0]       product_carry_low;
  logic [35:0]      product_pixel;
  logic [2:0]       product_enable;
  logic [1:0]       product_side;

  // Track pixels on the free clock
  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      out_valid <= 1'b0;
      out_valid_copy <= 1'b0;
    end else begin
      product_valid <= in_valid;
      out_valid <= product_valid;
      out_valid_copy <= product_valid;
    end
  end

  // Gate the stage clocks
  ccm_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  ccm_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Reduce each product to carry-save form
  // Every row is kept positive by inverting its sign bit, so the tree sum is
  // below 2^25 and the carry out of bit 24 is always zero.
  for (genvar k = 0; k < 9; k++) begin : g_product
    localparam int COLOUR = k % 3;

    logic [14:0]      padded;
    logic [6:0]       digit_one;
    logic [6:0]       digit_two;
    logic [6:0]       digit_negative;
    logic [6:0][24:0] row;
    logic [11:0]      factor;
    logic [12:0]      magnitude;
    logic [12:0]      selected;
    logic [24:0]      sum_a;
    logic [24:0]      carry_a;
    logic [24:0]      sum_b;
    logic [24:0]      carry_b;
    logic [24:0]      sum_c;
    logic [24:0]      carry_c;
    logic [24:0]      sum_d;
    logic [24:0]      carry_d;
    logic [24:0]      sum_e;
    logic [24:6]      carry_e;
    logic             carry_e_low;

    // Recode the pixel colour into radix-4 digits
    // A zero digit is never negative, so the signs of digits 1 to 5 come from
    // gates. Digits 0 and 6 reduce to pixel bits 0, 1 and 11, which drive
    // their product's selectors directly, so each matrix row has its own copy
    // of the pixel.
    always_comb begin
      padded = {2'b00, in_pixel[k / 3][12*COLOUR +: 12], 1'b0};
      for (int d = 0; d < 7; d++) begin
        digit_one[d] = padded[2*d+1] ^ padded[2*d];
        digit_two[d] = (padded[2*d+2] & ~padded[2*d+1] & ~padded[2*d]) | (~padded[2*d+2] & padded[2*d+1] & padded[2*d]);
        digit_negative[d] = padded[2*d+2] & ~(padded[2*d+1] & padded[2*d]);
      end
    end

    // Select the partial products
    // Rows 0 to 2 take the coefficient from the column register and rows 3 to 6 from its
    // copy, so that no coefficient bit drives all seven selectors.
    always_comb begin
      for (int d = 0; d < 7; d++) begin
        if (d < 3) begin
          factor = in_coefficient[k];
        end else begin
          factor = in_coefficient_copy[k];
        end
        if (digit_one[d]) begin
          magnitude = {factor[11], factor};
        end else if (digit_two[d]) begin
          magnitude = {factor, 1'b0};
        end else begin
          magnitude = '0;
        end
        if (digit_negative[d]) begin
          selected = ~magnitude;
        end else begin
          selected = magnitude;
        end
        row[d] = 25'({~selected[12], selected[11:0]}) << (2 * d);
        if (d > 0) begin
          row[d][2*d-2] = digit_negative[d-1];
        end
      end
    end

    // Compress seven rows to two
    // Carry bits 5 and 3 to 0 of the last level are zero for every operand pair
    // (checked exhaustively), so they are neither formed nor registered.
    always_comb begin
      sum_a = row[0] ^ row[1] ^ row[2];
      carry_a = {(row[0][23:0] & row[1][23:0]) | (row[0][23:0] & row[2][23:0]) | (row[1][23:0] & row[2][23:0]), 1'b0};
      sum_b = row[3] ^ row[4] ^ row[5];
      carry_b = {(row[3][23:0] & row[4][23:0]) | (row[3][23:0] & row[5][23:0]) | (row[4][23:0] & row[5][23:0]), 1'b0};
      sum_c = sum_a ^ carry_a ^ row[6];
      carry_c = {(sum_a[23:0] & carry_a[23:0]) | (sum_a[23:0] & row[6][23:0]) | (carry_a[23:0] & row[6][23:0]), 1'b0};
      sum_d = sum_c ^ carry_c ^ sum_b;
      carry_d = {(sum_c[23:0] & carry_c[23:0]) | (sum_c[23:0] & sum_b[23:0]) | (carry_c[23:0] & sum_b[23:0]), 1'b0};
      sum_e = sum_d ^ carry_d ^ carry_b;
      carry_e = (sum_d[23:5] & carry_d[23:5]) | (sum_d[23:5] & carry_b[23:5]) | (carry_d[23:5] & carry_b[23:5]);
      carry_e_low = (sum_d[3] & carry_d[3]) | (sum_d[3] & carry_b[3]) | (carry_d[3] & carry_b[3]);
    end

    always_ff @(posedge product_clk) begin
      product_sum[k] <= sum_e;
      product_carry[k] <= carry_e;
      product_carry_low[k] <= carry_e_low;
    end
  end

  // Register pixel, bypass selects and sideband
  always_ff @(posedge product_clk) begin
    product_pixel <= in_pixel[0];
    product_enable <= {3{in_enable}};
    product_side <= in_side;
  end

  // Sum and round each output colour
  for (genvar r = 0; r < 3; r++) begin : g_output
    logic [25:0] term [6];
    logic [25:0] sum_a;
    logic [25:0] carry_a;
    logic [25:0] sum_b;
    logic [25:0] carry_b;
    logic [25:0] sum_c;
    logic [25:0] carry_c;
    logic [25:0] sum_d;
    logic [25:0] carry_d;
    logic [25:0] sum_e;
    logic [25:0] carry_e;
    logic [16:0] rounded;
    logic [11:0] corrected;

    // Compress six vectors and the offset to two
    always_comb begin
      for (int t = 0; t < 3; t++) begin
        term[2*t] = {1'b0, product_sum[3*r+t]};
        term[2*t+1] = {1'b0, product_carry[3*r+t], 1'b0, product_carry_low[3*r+t], 4'b0000};
      end
      sum_a = term[0] ^ term[1] ^ term[2];
      carry_a = {(term[0][24:0] & term[1][24:0]) | (term[0][24:0] & term[2][24:0]) | (term[1][24:0] & term[2][24:0]), 1'b0};
      sum_b = term[3] ^ term[4] ^ OFFSET;
      carry_b = {(term[3][24:0] & term[4][24:0]) | (term[3][24:0] & OFFSET[24:0]) | (term[4][24:0] & OFFSET[24:0]), 1'b0};
      sum_c = sum_a ^ carry_a ^ sum_b;
      carry_c = {(sum_a[24:0] & carry_a[24:0]) | (sum_a[24:0] & sum_b[24:0]) | (carry_a[24:0] & sum_b[24:0]), 1'b0};
      sum_d = sum_c ^ carry_c ^ carry_b;
      carry_d = {(sum_c[24:0] & carry_c[24:0]) | (sum_c[24:0] & carry_b[24:0]) | (carry_c[24:0] & carry_b[24:0]), 1'b0};
      sum_e = sum_d ^ carry_d ^ term[5];
      carry_e = {(sum_d[24:0] & carry_d[24:0]) | (sum_d[24:0] & term[5][24:0]) | (carry_d[24:0] & term[5][24:0]), 1'b0};
      rounded = 17'((sum_e + carry_e) >> 9);
    end

    // Clamp to 0..4095
    always_comb begin
      if (rounded[16]) begin
        corrected = '0;
      end else if (|rounded[15:12]) begin
        corrected = '1;
      end else begin
        corrected = rounded[11:0];
      end
    end

    // Pass the pixel through when disabled
    always_ff @(posedge output_clk) begin
      if (product_enable[r]) begin
        out_pixel[12*r +: 12] <= corrected;
      end else begin
        out_pixel[12*r +: 12] <= product_pixel[12*r +: 12];
      end
    end
  end

  // Carry the sideband
  always_ff @(posedge output_clk) begin
    out_side <= product_side;
  end

endmodule
