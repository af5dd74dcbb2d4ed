// Coefficient lane unit bench

module ccm_lane_tb #(
  parameter int LANES = 5,
  parameter int LANE = 0
);

  localparam bit TWO_PHASES = LANES < 9;
  localparam bit SECOND = TWO_PHASES && (LANE + LANES < 9);
  localparam int LATENCY = TWO_PHASES ? 12 : 11;
  localparam int SPACING = TWO_PHASES ? 2 : 1;
  localparam int PIXELS = 4000;
  localparam int RESET_EDGE = 3000;

  typedef struct {
    int send_edge;
    int parity;
    int fraction [3];
    int corner [8][9];
    int first;
    int second;
  } pixel_t;

  logic             clk = 1'b0;
  logic             rst;
  logic             send_valid;
  logic [7:0]       send_fraction_x;
  logic [7:0]       send_fraction_y;
  logic [7:0]       send_fraction_z;
  logic [2:0]       send_parity;
  logic [7:0][11:0] read_first;
  logic [7:0][11:0] read_second;
  logic             column_valid;
  logic [11:0]      column_first;
  logic [11:0]      column_second;
  logic [11:0]      column_first_copy;
  logic [11:0]      column_second_copy;

  pixel_t in_flight [$];
  pixel_t reading [$];
  int errors = 0;
  int sent = 0;
  int checked = 0;
  int dropped = 0;
  int parity_checked [8];
  int extreme_checked [3][2];

  ccm_lane #(
    .LANES (LANES),
    .LANE  (LANE)
  ) u_dut (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .send_valid         (send_valid),
    .send_fraction_x    (send_fraction_x),
    .send_fraction_y    (send_fraction_y),
    .send_fraction_z    (send_fraction_z),
    .send_parity        (send_parity),
    .read_first         (read_first),
    .read_second        (read_second),
    .column_valid       (column_valid),
    .column_first       (column_first),
    .column_second      (column_second),
    .column_first_copy  (column_first_copy),
    .column_second_copy (column_second_copy)
  );

  always #5 clk = ~clk;

  function automatic int lerp_reference(int a, int b, int f);
    return a + (((b - a) * f + 128) >>> 8);
  endfunction

  // Interpolate one coefficient in corner order
  function automatic int trilinear(pixel_t p, int n);
    int x [4];
    int y [2];
    for (int e = 0; e < 4; e++) begin
      x[e] = lerp_reference(p.corner[2*e][n], p.corner[2*e+1][n], p.fraction[0]);
    end
    for (int g = 0; g < 2; g++) begin
      y[g] = lerp_reference(x[2*g], x[2*g+1], p.fraction[1]);
    end
    return lerp_reference(y[0], y[1], p.fraction[2]);
  endfunction

  function automatic int pick_value(int style);
    case (style)
      0: return ($urandom_range(0, 1) == 1) ? 2047 : -2048;
      1: return $signed($urandom_range(0, 63)) - 32;
      default: begin
        case ($urandom_range(0, 7))
          0: return -2048;
          1: return 2047;
          default: return $signed($urandom_range(0, 4095)) - 2048;
        endcase
      end
    endcase
  endfunction

  function automatic int pick_fraction();
    case ($urandom_range(0, 5))
      0: return 0;
      1: return 255;
      default: return $urandom_range(0, 255);
    endcase
  endfunction

  function automatic pixel_t make_pixel(int edge_number);
    pixel_t p;
    int style;
    style = $urandom_range(0, 3);
    p.send_edge = edge_number;
    p.parity = $urandom_range(0, 7);
    for (int a = 0; a < 3; a++) begin
      p.fraction[a] = pick_fraction();
    end
    for (int d = 0; d < 8; d++) begin
      for (int n = 0; n < 9; n++) begin
        p.corner[d][n] = pick_value(style);
      end
    end
    p.first = trilinear(p, LANE);
    if (SECOND) begin
      p.second = trilinear(p, LANE + LANES);
    end else begin
      p.second = 0;
    end
    return p;
  endfunction

  // Drive the read register as the banks would hold it
  // Bank b holds corner b xor parity. Outside its window the data is unknown.
  task automatic drive_read(int edge_number);
    while (reading.size() > 0 && reading[0].send_edge + 3 + SPACING <= edge_number) begin
      void'(reading.pop_front());
    end
    read_first = 'x;
    read_second = 'x;
    if (reading.size() > 0 && reading[0].send_edge + 3 <= edge_number) begin
      for (int b = 0; b < 8; b++) begin
        read_first[b] = 12'(reading[0].corner[b ^ reading[0].parity][LANE]);
        if (SECOND) begin
          read_second[b] = 12'(reading[0].corner[b ^ reading[0].parity][LANE + LANES]);
        end else begin
          read_second[b] = '0;
        end
      end
    end
  endtask

  // Compare the column registered at this edge
  task automatic check_column(int edge_number);
    pixel_t p;
    if (in_flight.size() > 0 && in_flight[0].send_edge + LATENCY < edge_number) begin
      errors++;
      $display("MISSING column of pixel sent at edge %0d", in_flight[0].send_edge);
      void'(in_flight.pop_front());
    end
    if (column_valid !== 1'b1) begin
      if (column_valid !== 1'b0) begin
        errors++;
        $display("UNKNOWN column_valid at edge %0d", edge_number);
      end
      return;
    end
    if (in_flight.size() == 0) begin
      errors++;
      $display("EXTRA column at edge %0d", edge_number);
      return;
    end
    p = in_flight.pop_front();
    checked++;
    parity_checked[p.parity]++;
    for (int a = 0; a < 3; a++) begin
      if (p.fraction[a] == 0) begin
        extreme_checked[a][0]++;
      end
      if (p.fraction[a] == 255) begin
        extreme_checked[a][1]++;
      end
    end
    if (p.send_edge + LATENCY != edge_number) begin
      errors++;
      $display("LATE column at edge %0d for pixel sent at edge %0d", edge_number, p.send_edge);
    end
    if (column_first !== 12'(p.first) || column_second !== 12'(p.second)) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH at edge %0d: first %0d second %0d, expected %0d %0d (parity %0d, fractions %0d %0d %0d)",
                 edge_number, $signed(column_first), $signed(column_second), p.first, p.second,
                 p.parity, p.fraction[0], p.fraction[1], p.fraction[2]);
      end
    end
    if (column_first_copy !== column_first || column_second_copy !== column_second) begin
      errors++;
      if (errors <= 10) begin
        $display("COPY MISMATCH at edge %0d: copy %h %h, column %h %h",
                 edge_number, column_first_copy, column_second_copy, column_first, column_second);
      end
    end
  endtask

  initial begin
    int edge_number;
    int next_send;
    bit in_reset;
    pixel_t p;

    $display("ccm_lane: LANES %0d, LANE %0d, second phase %0d", LANES, LANE, SECOND);
    rst = 1'b1;
    send_valid = 1'b0;
    read_first = 'x;
    read_second = 'x;
    edge_number = 0;
    next_send = 6;
    in_reset = 1'b1;

    while (sent < PIXELS || in_flight.size() > 0) begin
      @(posedge clk);
      #1;
      edge_number++;
      check_column(edge_number);

      // Release the first reset, then reset once in mid-traffic
      if (edge_number == 4 || edge_number == RESET_EDGE + 3) begin
        rst = 1'b0;
        in_reset = 1'b0;
      end
      if (edge_number == RESET_EDGE) begin
        $display("ccm_lane: reset at edge %0d with %0d pixels in flight", edge_number, in_flight.size());
        rst = 1'b1;
        in_reset = 1'b1;
        while (in_flight.size() > 0 && in_flight[in_flight.size() - 1].send_edge + LATENCY > edge_number) begin
          void'(in_flight.pop_back());
          dropped++;
        end
      end

      // Send a pixel or unknown data
      send_valid = 1'b0;
      send_fraction_x = 'x;
      send_fraction_y = 'x;
      send_fraction_z = 'x;
      send_parity = 'x;
      if (!in_reset && sent < PIXELS && edge_number >= next_send) begin
        p = make_pixel(edge_number);
        send_valid = 1'b1;
        send_fraction_x = 8'(p.fraction[0]);
        send_fraction_y = 8'(p.fraction[1]);
        send_fraction_z = 8'(p.fraction[2]);
        send_parity = 3'(p.parity);
        in_flight.push_back(p);
        reading.push_back(p);
        sent++;
        next_send = edge_number + SPACING;
        if ($urandom_range(0, 3) == 0) begin
          next_send += $urandom_range(1, 3);
        end
        if (sent % 1000 == 0) begin
          $display("ccm_lane: %0d pixels sent, %0d columns checked, %0d errors", sent, checked, errors);
        end
      end
      drive_read(edge_number);

      if (edge_number > PIXELS * 8) begin
        errors++;
        $display("TIMEOUT at edge %0d", edge_number);
        break;
      end
    end

    // Require every corner order and both fraction extremes
    for (int q = 0; q < 8; q++) begin
      if (parity_checked[q] < 100) begin
        errors++;
        $display("COVERAGE parity %0d checked only %0d times", q, parity_checked[q]);
      end
    end
    for (int a = 0; a < 3; a++) begin
      if (extreme_checked[a][0] < 100 || extreme_checked[a][1] < 100) begin
        errors++;
        $display("COVERAGE fraction extremes on axis %0d: %0d at 0, %0d at 255", a, extreme_checked[a][0], extreme_checked[a][1]);
      end
    end
    $display("ccm_lane: columns per parity %0d %0d %0d %0d %0d %0d %0d %0d", parity_checked[0], parity_checked[1],
             parity_checked[2], parity_checked[3], parity_checked[4], parity_checked[5], parity_checked[6], parity_checked[7]);

    if (errors == 0 && checked + dropped == PIXELS && checked > 0) begin
      $display("ccm_lane: PASS (%0d columns checked, %0d dropped by reset)", checked, dropped);
    end else begin
      $error("ccm_lane: FAIL (%0d errors, %0d columns checked, %0d dropped)", errors, checked, dropped);
    end
    $finish;
  end

endmodule
