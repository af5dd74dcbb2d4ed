// Coefficient lane

module ccm_lane #(
  parameter int LANES = 5,
  parameter int LANE = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             send_valid,
  input  logic [7:0]       send_fraction_x,
  input  logic [7:0]       send_fraction_y,
  input  logic [7:0]       send_fraction_z,
  input  logic [2:0]       send_parity,
  input  logic [7:0][11:0] read_first,
  input  logic [7:0][11:0] read_second,
  output logic             column_valid,
  output logic [11:0]      column_first,
  output logic [11:0]      column_second,
  output logic [11:0]      column_first_copy,
  output logic [11:0]      column_second_copy
);

  // Two phases per pixel below nine lanes. Phase 2 runs only where coefficient
  // LANE + LANES exists, otherwise its read data is tied low and not clocked in.
  localparam bit TWO_PHASES = LANES < 9;
  localparam bit SECOND = TWO_PHASES && (LANE + LANES < 9);
  localparam int LAST = TWO_PHASES ? 15 : 14;

  // Selects are copied for every 4-bit slice of a 12-bit operand, and fractions
  // for every interpolator. A multiplexer bit takes a select and its inverse, so
  // no copy sees more than about 26 loads.
  localparam int SLICES = 3;

  logic [LAST:4] pixel_valid;
  logic [13:7]   stage_enable;
  logic [3:0][SLICES-1:0] phase_second;

  logic address_clk;
  logic memory_clk;
  logic read_clk;
  logic operand_clk;
  logic x_product_clk;
  logic x_result_clk;
  logic y_product_clk;
  logic y_result_clk;
  logic z_product_clk;
  logic z_result_clk;
  logic column_clk;

  logic [7:0] address_fraction_x;
  logic [7:0] address_fraction_y;
  logic [7:0] address_fraction_z;
  logic [2:0] address_parity;

  logic [7:0] memory_fraction_x;
  logic [7:0] memory_fraction_y;
  logic [7:0] memory_fraction_z;
  logic [2:0] memory_parity;

  logic [7:0] read_fraction_x;
  logic [7:0] read_fraction_y;
  logic [7:0] read_fraction_z;
  logic       read_parity_y;
  logic       read_parity_z;
  logic [3:0][SLICES-1:0] read_swap_x;

  logic [7:0][11:0] operand;
  logic [3:0][7:0]  operand_fraction_x;
  logic [7:0]       operand_fraction_y;
  logic [7:0]       operand_fraction_z;
  logic             operand_parity_y;
  logic             operand_parity_z;

  logic [7:0] x_product_fraction_y;
  logic [7:0] x_product_fraction_z;
  logic       x_product_parity_y;
  logic       x_product_parity_z;

  logic [3:0][11:0] x_result;
  logic [1:0][7:0]  x_result_fraction_y;
  logic [7:0]       x_result_fraction_z;
  logic [1:0][SLICES-1:0] x_result_swap_y;
  logic             x_result_parity_z;

  logic [7:0] y_product_fraction_z;
  logic       y_product_parity_z;

  logic [1:0][11:0] y_result;
  logic [7:0]       y_result_fraction_z;
  logic [SLICES-1:0] y_result_swap_z;

  logic [11:0] z_low;
  logic [11:0] z_high;
  logic [11:0] z_result;

  // Track pixels on the free clock
  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_valid <= '0;
    end else begin
      pixel_valid <= {pixel_valid[LAST-1:4], send_valid};
    end
  end

  // Enable each stage for one or both phases
  always_comb begin
    for (int e = 7; e <= 13; e++) begin
      if (SECOND) begin
        stage_enable[e] = pixel_valid[e-1] | pixel_valid[e];
      end else begin
        stage_enable[e] = pixel_valid[e-1];
      end
    end
  end

  // Select phase 2 one cycle after phase 1
  if (SECOND) begin : g_phase
    always_ff @(posedge clk) begin
      if (rst) begin
        phase_second <= '0;
      end else begin
        phase_second <= {(4 * SLICES){pixel_valid[6]}};
      end
    end
  end else begin : g_single_phase
    assign phase_second = '0;
  end

  // Gate the stage clocks
  ccm_clock_gate u_gate_address (
    .clk         (clk),
    .enable      (send_valid),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  ccm_clock_gate u_gate_memory (
    .clk         (clk),
    .enable      (pixel_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  ccm_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (pixel_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  ccm_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (stage_enable[7]),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  ccm_clock_gate u_gate_x_product (
    .clk         (clk),
    .enable      (stage_enable[8]),
    .test_enable (scan_en),
    .gated_clk   (x_product_clk)
  );

  ccm_clock_gate u_gate_x_result (
    .clk         (clk),
    .enable      (stage_enable[9]),
    .test_enable (scan_en),
    .gated_clk   (x_result_clk)
  );

  ccm_clock_gate u_gate_y_product (
    .clk         (clk),
    .enable      (stage_enable[10]),
    .test_enable (scan_en),
    .gated_clk   (y_product_clk)
  );

  ccm_clock_gate u_gate_y_result (
    .clk         (clk),
    .enable      (stage_enable[11]),
    .test_enable (scan_en),
    .gated_clk   (y_result_clk)
  );

  ccm_clock_gate u_gate_z_product (
    .clk         (clk),
    .enable      (stage_enable[12]),
    .test_enable (scan_en),
    .gated_clk   (z_product_clk)
  );

  ccm_clock_gate u_gate_z_result (
    .clk         (clk),
    .enable      (stage_enable[13]),
    .test_enable (scan_en),
    .gated_clk   (z_result_clk)
  );

  ccm_clock_gate u_gate_column (
    .clk         (clk),
    .enable      (pixel_valid[LAST-1]),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  // Carry fractions and parities to the read stage
  always_ff @(posedge address_clk) begin
    address_fraction_x <= send_fraction_x;
    address_fraction_y <= send_fraction_y;
    address_fraction_z <= send_fraction_z;
    address_parity <= send_parity;
  end

  always_ff @(posedge memory_clk) begin
    memory_fraction_x <= address_fraction_x;
    memory_fraction_y <= address_fraction_y;
    memory_fraction_z <= address_fraction_z;
    memory_parity <= address_parity;
  end

  always_ff @(posedge read_clk) begin
    read_fraction_x <= memory_fraction_x;
    read_fraction_y <= memory_fraction_y;
    read_fraction_z <= memory_fraction_z;
    read_parity_y <= memory_parity[1];
    read_parity_z <= memory_parity[2];
    read_swap_x <= {(4 * SLICES){memory_parity[0]}};
  end

  // Select the phase and order x corners
  for (genvar c = 0; c < 4; c++) begin : g_channel
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      logic [3:0] word_low;
      logic [3:0] word_high;
      logic [3:0] ordered_low;
      logic [3:0] ordered_high;

      always_comb begin
        if (phase_second[c][slice]) begin
          word_low = read_second[2*c][4*slice +: 4];
          word_high = read_second[2*c+1][4*slice +: 4];
        end else begin
          word_low = read_first[2*c][4*slice +: 4];
          word_high = read_first[2*c+1][4*slice +: 4];
        end
      end

      ccm_corner_order #(
        .WIDTH (4)
      ) u_order_x (
        .swap     (read_swap_x[c][slice]),
        .in_low   (word_low),
        .in_high  (word_high),
        .out_low  (ordered_low),
        .out_high (ordered_high)
      );

      always_ff @(posedge operand_clk) begin
        operand[2*c][4*slice +: 4] <= ordered_low;
        operand[2*c+1][4*slice +: 4] <= ordered_high;
      end
    end
  end

  // Register lane operands
  always_ff @(posedge operand_clk) begin
    operand_fraction_x <= {4{read_fraction_x}};
    operand_fraction_y <= read_fraction_y;
    operand_fraction_z <= read_fraction_z;
    operand_parity_y <= read_parity_y;
    operand_parity_z <= read_parity_z;
  end

  // Interpolate along x
  for (genvar e = 0; e < 4; e++) begin : g_x
    ccm_lerp u_lerp_x (
      .first_clk  (x_product_clk),
      .second_clk (x_result_clk),
      .low        (operand[2*e]),
      .high       (operand[2*e+1]),
      .fraction   (operand_fraction_x[e]),
      .result     (x_result[e])
    );
  end

  always_ff @(posedge x_product_clk) begin
    x_product_fraction_y <= operand_fraction_y;
    x_product_fraction_z <= operand_fraction_z;
    x_product_parity_y <= operand_parity_y;
    x_product_parity_z <= operand_parity_z;
  end

  always_ff @(posedge x_result_clk) begin
    x_result_fraction_y <= {2{x_product_fraction_y}};
    x_result_fraction_z <= x_product_fraction_z;
    x_result_swap_y <= {(2 * SLICES){x_product_parity_y}};
    x_result_parity_z <= x_product_parity_z;
  end

  // Order y corners and interpolate along y
  for (genvar g = 0; g < 2; g++) begin : g_y
    logic [11:0] ordered_low;
    logic [11:0] ordered_high;

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      ccm_corner_order #(
        .WIDTH (4)
      ) u_order_y (
        .swap     (x_result_swap_y[g][slice]),
        .in_low   (x_result[2*g][4*slice +: 4]),
        .in_high  (x_result[2*g+1][4*slice +: 4]),
        .out_low  (ordered_low[4*slice +: 4]),
        .out_high (ordered_high[4*slice +: 4])
      );
    end

    ccm_lerp u_lerp_y (
      .first_clk  (y_product_clk),
      .second_clk (y_result_clk),
      .low        (ordered_low),
      .high       (ordered_high),
      .fraction   (x_result_fraction_y[g]),
      .result     (y_result[g])
    );
  end

  always_ff @(posedge y_product_clk) begin
    y_product_fraction_z <= x_result_fraction_z;
    y_product_parity_z <= x_result_parity_z;
  end

  always_ff @(posedge y_result_clk) begin
    y_result_fraction_z <= y_product_fraction_z;
    y_result_swap_z <= {SLICES{y_product_parity_z}};
  end

  // Order z corners and interpolate along z
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_z
    ccm_corner_order #(
      .WIDTH (4)
    ) u_order_z (
      .swap     (y_result_swap_z[slice]),
      .in_low   (y_result[0][4*slice +: 4]),
      .in_high  (y_result[1][4*slice +: 4]),
      .out_low  (z_low[4*slice +: 4]),
      .out_high (z_high[4*slice +: 4])
    );
  end

  ccm_lerp u_lerp_z (
    .first_clk  (z_product_clk),
    .second_clk (z_result_clk),
    .low        (z_low),
    .high       (z_high),
    .fraction   (y_result_fraction_z),
    .result     (z_result)
  );

  // Collect the column
  // The column is registered twice, because the matrix takes its coefficient into seven
  // partial-product selectors and each copy serves about half of them.
  if (SECOND) begin : g_hold
    logic        hold_clk;
    logic [11:0] hold_first;

    ccm_clock_gate u_gate_hold (
      .clk         (clk),
      .enable      (pixel_valid[13]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    // Hold phase 1 while phase 2 passes the z stage
    always_ff @(posedge hold_clk) begin
      hold_first <= z_result;
    end

    always_ff @(posedge column_clk) begin
      column_first <= hold_first;
      column_second <= z_result;
      column_first_copy <= hold_first;
      column_second_copy <= z_result;
    end
  end else begin : g_direct
    // Without a phase 2 the z result is taken straight into the column. The next
    // pixel replaces it at the column edge at the earliest, so no hold is needed.
    always_ff @(posedge column_clk) begin
      column_first <= z_result;
      column_first_copy <= z_result;
    end

    assign column_second = '0;
    assign column_second_copy = '0;
  end

  assign column_valid = pixel_valid[LAST];

endmodule
