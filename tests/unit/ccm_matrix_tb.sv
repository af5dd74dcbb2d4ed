// Colour matrix unit bench

module ccm_matrix_tb;

  localparam int VECTORS = 30000;
  localparam int RESET_EDGE = 20000;

  typedef struct {
    int send_edge;
    logic [35:0] pixel;
    logic [1:0] side;
  } result_t;

  logic             clk = 1'b0;
  logic             rst;
  logic             in_valid;
  logic [8:0][11:0] in_coefficient;
  logic [35:0]      in_pixel;
  logic             in_enable;
  logic [1:0]       in_side;
  logic             out_valid;
  logic             out_valid_copy;
  logic [35:0]      out_pixel;
  logic [1:0]       out_side;

  result_t expected [$];
  int errors = 0;
  int sent = 0;
  int checked = 0;
  int dropped = 0;
  int clamped_low = 0;
  int clamped_high = 0;
  int unclamped = 0;

  ccm_matrix u_dut (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .in_valid            (in_valid),
    .in_coefficient      (in_coefficient),
    .in_coefficient_copy (in_coefficient),
    .in_pixel            ({3{in_pixel}}),
    .in_enable           (in_enable),
    .in_side             (in_side),
    .out_valid           (out_valid),
    .out_valid_copy      (out_valid_copy),
    .out_pixel           (out_pixel),
    .out_side            (out_side)
  );

  always #5 clk = ~clk;

  // Apply the matrix formula to one pixel
  function automatic logic [35:0] correct(logic [8:0][11:0] c, logic [35:0] pixel, logic enable);
    logic [35:0] out;
    if (!enable) begin
      return pixel;
    end
    for (int r = 0; r < 3; r++) begin
      longint sum;
      longint value;
      sum = 256;
      for (int t = 0; t < 3; t++) begin
        sum += longint'($signed(c[3*r+t])) * longint'(pixel[12*t +: 12]);
      end
      value = sum >>> 9;
      if (value < 0) begin
        value = 0;
        clamped_low++;
      end else if (value > 4095) begin
        value = 4095;
        clamped_high++;
      end else begin
        unclamped++;
      end
      out[12*r +: 12] = 12'(value);
    end
    return out;
  endfunction

  function automatic logic [11:0] pick_coefficient(int style, int n);
    case (style)
      0: return 12'h800;
      1: return 12'h7ff;
      2: return ($urandom_range(0, 1) == 1) ? 12'h7ff : 12'h800;
      3: return 12'(512 + $signed($urandom_range(0, 64)) - 32);
      4: return (n % 4 == 0) ? 12'd512 : 12'd0;
      5: return (n % 4 == 0) ? 12'd256 : 12'd0;
      6: return 12'((n % 4 == 0 ? 512 : 0) + $signed($urandom_range(0, 256)) - 128);
      7: return 12'($signed($urandom_range(0, 1024)) - 512);
      default: return 12'($urandom_range(0, 4095));
    endcase
  endfunction

  function automatic logic [11:0] pick_component(int style);
    case (style)
      0: return 12'd0;
      1: return 12'd4095;
      default: begin
        case ($urandom_range(0, 5))
          0: return 12'd0;
          1: return 12'd4095;
          default: return 12'($urandom_range(0, 4095));
        endcase
      end
    endcase
  endfunction

  // Compare the output registered at this edge
  task automatic check_output(int edge_number);
    result_t want;
    if (expected.size() > 0 && expected[0].send_edge + 2 < edge_number) begin
      errors++;
      $display("MISSING output for input at edge %0d", expected[0].send_edge);
      void'(expected.pop_front());
    end
    if (out_valid_copy !== out_valid) begin
      errors++;
      $display("COPY MISMATCH at edge %0d: out_valid %b, copy %b", edge_number, out_valid, out_valid_copy);
    end
    if (out_valid !== 1'b1) begin
      if (out_valid !== 1'b0) begin
        errors++;
        $display("UNKNOWN out_valid at edge %0d", edge_number);
      end
      return;
    end
    if (expected.size() == 0) begin
      errors++;
      $display("EXTRA output at edge %0d", edge_number);
      return;
    end
    want = expected.pop_front();
    checked++;
    if (want.send_edge + 2 != edge_number) begin
      errors++;
      $display("LATE output at edge %0d for input at edge %0d", edge_number, want.send_edge);
    end
    if (out_pixel !== want.pixel || out_side !== want.side) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH at edge %0d: pixel %h side %b, expected %h %b",
                 edge_number, out_pixel, out_side, want.pixel, want.side);
      end
    end
  endtask

  initial begin
    int edge_number;
    bit in_reset;
    result_t want;

    $display("ccm_matrix: %0d vectors", VECTORS);
    rst = 1'b1;
    in_valid = 1'b0;
    edge_number = 0;
    in_reset = 1'b1;

    while (sent < VECTORS || expected.size() > 0) begin
      @(posedge clk);
      #1;
      edge_number++;
      check_output(edge_number);

      // Release the first reset, then reset once in mid-traffic
      if (edge_number == 3 || edge_number == RESET_EDGE + 2) begin
        rst = 1'b0;
        in_reset = 1'b0;
      end
      if (edge_number == RESET_EDGE) begin
        $display("ccm_matrix: reset at edge %0d with %0d outputs pending", edge_number, expected.size());
        rst = 1'b1;
        in_reset = 1'b1;
        while (expected.size() > 0 && expected[expected.size() - 1].send_edge + 2 > edge_number) begin
          void'(expected.pop_back());
          dropped++;
        end
      end

      // Offer a vector or unknown inputs
      in_valid = 1'b0;
      in_coefficient = 'x;
      in_pixel = 'x;
      in_enable = 1'bx;
      in_side = 'x;
      if (!in_reset && sent < VECTORS && $urandom_range(0, 4) != 0) begin
        int coefficient_style;
        int pixel_style;
        coefficient_style = $urandom_range(0, 11);
        pixel_style = $urandom_range(0, 5);
        for (int n = 0; n < 9; n++) begin
          in_coefficient[n] = pick_coefficient(coefficient_style, n);
        end
        for (int t = 0; t < 3; t++) begin
          in_pixel[12*t +: 12] = pick_component(pixel_style);
        end
        in_enable = ($urandom_range(0, 9) != 0);
        in_side = 2'($urandom_range(0, 3));
        in_valid = 1'b1;
        want.send_edge = edge_number;
        want.pixel = correct(in_coefficient, in_pixel, in_enable);
        want.side = in_side;
        expected.push_back(want);
        sent++;
        if (sent % 10000 == 0) begin
          $display("ccm_matrix: %0d vectors sent, %0d checked, %0d errors", sent, checked, errors);
        end
      end

      if (edge_number > VECTORS * 4) begin
        errors++;
        $display("TIMEOUT at edge %0d", edge_number);
        break;
      end
    end

    $display("ccm_matrix: %0d outputs clamped at 0, %0d at 4095, %0d unclamped", clamped_low, clamped_high, unclamped);
    if (clamped_low == 0 || clamped_high == 0 || unclamped < VECTORS) begin
      errors++;
      $display("ccm_matrix: a clamp or the unclamped range was not exercised enough");
    end
    if (errors == 0 && checked + dropped == VECTORS && checked > 0) begin
      $display("ccm_matrix: PASS (%0d outputs checked, %0d dropped by reset)", checked, dropped);
    end else begin
      $error("ccm_matrix: FAIL (%0d errors, %0d checked, %0d dropped)", errors, checked, dropped);
    end
    $finish;
  end

endmodule
