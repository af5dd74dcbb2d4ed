// Interpolator unit bench

module ccm_lerp_tb;

  localparam int RANDOM_VECTORS = 20000;

  logic               clk = 1'b0;
  logic signed [11:0] low;
  logic signed [11:0] high;
  logic        [7:0]  fraction;
  logic signed [11:0] result;

  int expected [$];
  int errors = 0;
  int checked = 0;

  ccm_lerp u_dut (
    .first_clk  (clk),
    .second_clk (clk),
    .low        (low),
    .high       (high),
    .fraction   (fraction),
    .result     (result)
  );

  always #5 clk = ~clk;

  function automatic int lerp_reference(int a, int b, int f);
    return a + (((b - a) * f + 128) >>> 8);
  endfunction

  function automatic int pick_value();
    case ($urandom_range(0, 5))
      0: return -2048;
      1: return 2047;
      2: return 0;
      default: return $signed($urandom_range(0, 4095)) - 2048;
    endcase
  endfunction

  function automatic int pick_fraction();
    case ($urandom_range(0, 5))
      0: return 0;
      1: return 255;
      2: return 128;
      default: return $urandom_range(0, 255);
    endcase
  endfunction

  // Apply one vector and queue its expected result
  task automatic apply(int a, int b, int f);
    low = 12'(a);
    high = 12'(b);
    fraction = 8'(f);
    expected.push_back(lerp_reference(a, b, f));
  endtask

  // Compare the result registered at this edge
  task automatic check_result();
    int want;
    if (expected.size() < 2) begin
      return;
    end
    want = expected.pop_front();
    checked++;
    if (result !== 12'(want) || $isunknown(result)) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH vector %0d: result %0d, expected %0d", checked, result, want);
      end
    end
  endtask

  initial begin
    static int corners [4] = '{-2048, 2047, 0, -1};
    static int fractions [6] = '{0, 1, 127, 128, 254, 255};

    $display("ccm_lerp: corner vectors");
    foreach (corners[i]) begin
      foreach (corners[j]) begin
        foreach (fractions[k]) begin
          @(posedge clk);
          #1;
          check_result();
          apply(corners[i], corners[j], fractions[k]);
        end
      end
    end

    $display("ccm_lerp: %0d random vectors", RANDOM_VECTORS);
    for (int n = 0; n < RANDOM_VECTORS; n++) begin
      @(posedge clk);
      #1;
      check_result();
      apply(pick_value(), pick_value(), pick_fraction());
      if (n % 5000 == 4999) begin
        $display("ccm_lerp: %0d vectors checked, %0d errors", checked, errors);
      end
    end

    // Drain the pipeline
    repeat (2) begin
      @(posedge clk);
      #1;
      check_result();
      apply(0, 0, 0);
    end

    if (errors == 0 && checked > RANDOM_VECTORS) begin
      $display("ccm_lerp: PASS (%0d vectors)", checked);
    end else begin
      $error("ccm_lerp: FAIL (%0d errors in %0d vectors)", errors, checked);
    end
    $finish;
  end

endmodule
