// Interpolator of release 1.2 beside the speed grade's

module ccm8k_lerp_compare_tb;

  localparam int RANDOM_VECTORS = 200000;

  typedef struct {
    int low;
    int high;
    int fraction;
    int swap;
  } vector_t;

  logic        clk = 1'b0;
  logic        in_valid = 1'b0;
  logic        operand_valid = 1'b0;
  logic        first_valid = 1'b0;
  logic        second_valid = 1'b0;
  logic        operand_clk;
  logic        first_clk;
  logic        second_clk;
  logic [11:0] in_low;
  logic [11:0] in_high;
  logic [7:0]  in_fraction;
  logic        in_swap;

  logic [11:0] release_low;
  logic [11:0] release_high;
  logic [11:0] release_operand_low;
  logic [11:0] release_operand_high;
  logic [7:0]  release_operand_fraction;
  logic [11:0] release_result;

  logic [8:0]  grade_weight;
  logic [11:0] grade_operand_low;
  logic [11:0] grade_operand_high;
  logic [1:0][8:0] grade_operand_weight;
  logic [11:0] grade_result;

  vector_t in_flight [$];
  int errors = 0;
  int checked = 0;
  int compared = 0;
  int sent = 0;

  always #5 clk = ~clk;

  // Track vectors on the free clock
  always_ff @(posedge clk) begin
    operand_valid <= in_valid;
    first_valid <= operand_valid;
    second_valid <= first_valid;
  end

  // Gate the stage clocks as the lane does
  ccm_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (1'b0),
    .gated_clk   (operand_clk)
  );

  ccm_clock_gate u_gate_first (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (1'b0),
    .gated_clk   (first_clk)
  );

  ccm_clock_gate u_gate_second (
    .clk         (clk),
    .enable      (first_valid),
    .test_enable (1'b0),
    .gated_clk   (second_clk)
  );

  // Release 1.2: the corner order swaps the operands
  ccm_corner_order #(
    .WIDTH (12)
  ) u_release_order (
    .swap     (in_swap),
    .in_low   (in_low),
    .in_high  (in_high),
    .out_low  (release_low),
    .out_high (release_high)
  );

  always_ff @(posedge operand_clk) begin
    release_operand_low <= release_low;
    release_operand_high <= release_high;
    release_operand_fraction <= in_fraction;
  end

  ccm_lerp u_release (
    .first_clk  (first_clk),
    .second_clk (second_clk),
    .low        (release_operand_low),
    .high       (release_operand_high),
    .fraction   (release_operand_fraction),
    .result     (release_result)
  );

  // Speed grade: the corner order acts on the weights
  ccm8k_corner_order u_grade_order (
    .swap     (in_swap),
    .fraction (in_fraction),
    .weight   (grade_weight)
  );

  always_ff @(posedge operand_clk) begin
    grade_operand_low <= in_low;
    grade_operand_high <= in_high;
    grade_operand_weight <= {2{grade_weight}};
  end

  ccm8k_lerp u_grade (
    .first_clk  (first_clk),
    .second_clk (second_clk),
    .low        (grade_operand_low),
    .high       (grade_operand_high),
    .weight     (grade_operand_weight),
    .result     (grade_result)
  );

  function automatic int lerp_reference(vector_t v);
    int a;
    int b;
    a = v.swap ? v.high : v.low;
    b = v.swap ? v.low : v.high;
    return a + (((b - a) * v.fraction + 128) >>> 8);
  endfunction

  function automatic int pick_value();
    case ($urandom_range(0, 7))
      0: return -2048;
      1: return 2047;
      2: return 0;
      3: return -1;
      default: return $signed($urandom_range(0, 4095)) - 2048;
    endcase
  endfunction

  // Compare both results every cycle, and with the model where a vector leaves
  task automatic check_cycle();
    vector_t v;
    int want;
    if (!$isunknown(release_result)) begin
      compared++;
      if (grade_result !== release_result) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH cycle %0d: grade %0d, release %0d", compared, $signed(grade_result),
                   $signed(release_result));
        end
      end
    end
    if (second_valid === 1'b1) begin
      v = in_flight.pop_front();
      want = lerp_reference(v);
      checked++;
      if (release_result !== 12'(want) || grade_result !== 12'(want)) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH low %0d high %0d fraction %0d swap %0d: release %0d, grade %0d, expected %0d", v.low,
                   v.high, v.fraction, v.swap, $signed(release_result), $signed(grade_result), want);
        end
      end
    end
  endtask

  // Offer one vector after a random gap, with other operands on the inputs in the gap
  task automatic offer(vector_t v);
    while ($urandom_range(0, 3) == 0) begin
      in_valid = 1'b0;
      in_low = 12'($urandom_range(0, 4095));
      in_high = 12'($urandom_range(0, 4095));
      in_fraction = 8'($urandom_range(0, 255));
      in_swap = 1'($urandom_range(0, 1));
      @(posedge clk);
      #1;
      check_cycle();
    end
    in_valid = 1'b1;
    in_low = 12'(v.low);
    in_high = 12'(v.high);
    in_fraction = 8'(v.fraction);
    in_swap = 1'(v.swap);
    in_flight.push_back(v);
    sent++;
    @(posedge clk);
    #1;
    check_cycle();
  endtask

  initial begin
    static int corners [9] = '{-2048, -2047, -1024, -1, 0, 1, 1023, 2046, 2047};
    vector_t v;

    repeat (2) @(posedge clk);
    #1;

    $display("ccm8k lerp compare: every fraction and corner order on %0d corner pairs", 9 * 9);
    for (int fraction = 0; fraction < 256; fraction++) begin
      for (int swap = 0; swap < 2; swap++) begin
        foreach (corners[i]) begin
          foreach (corners[j]) begin
            v = '{low: corners[i], high: corners[j], fraction: fraction, swap: swap};
            offer(v);
          end
        end
      end
    end
    $display("ccm8k lerp compare: %0d vectors checked, %0d errors", checked, errors);

    $display("ccm8k lerp compare: %0d random vectors", RANDOM_VECTORS);
    for (int n = 0; n < RANDOM_VECTORS; n++) begin
      v = '{low: pick_value(), high: pick_value(), fraction: $urandom_range(0, 255), swap: $urandom_range(0, 1)};
      offer(v);
      if (n % 50000 == 49999) begin
        $display("ccm8k lerp compare: %0d vectors checked, %0d errors", checked, errors);
      end
    end

    // Drain the pipeline
    in_valid = 1'b0;
    repeat (4) begin
      @(posedge clk);
      #1;
      check_cycle();
    end

    if (errors == 0 && checked == sent && in_flight.size() == 0) begin
      $display("ccm8k lerp compare: PASS (%0d vectors, %0d cycles compared)", checked, compared);
    end else begin
      $error("ccm8k lerp compare: FAIL (%0d errors, %0d of %0d vectors checked)", errors, checked, sent);
    end
    $finish;
  end

endmodule
