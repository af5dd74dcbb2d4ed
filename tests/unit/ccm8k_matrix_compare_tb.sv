// Colour matrix of release 1.2 beside the speed grade's

module ccm8k_matrix_compare_tb #(
  parameter int CYCLES = 200000
);

  logic             clk = 1'b0;
  logic             rst;
  logic             in_valid;
  logic [8:0][11:0] in_coefficient;
  logic [35:0]      in_pixel;
  logic             in_enable;
  logic [1:0]       in_side;
  logic [11:0]      in_clip_level;

  logic             release_valid;
  logic             release_valid_copy;
  logic [35:0]      release_pixel;
  logic [35:0]      release_clipped;
  logic [1:0]       release_side;
  logic             grade_valid;
  logic             grade_valid_copy;
  logic [35:0]      grade_pixel;
  logic [35:0]      grade_clipped;
  logic [1:0]       grade_side;

  int errors = 0;
  int compared = 0;
  int outputs = 0;
  int resets = 0;
  int clamped_low = 0;
  int clamped_high = 0;
  int unclamped = 0;

  always #5 clk = ~clk;

  // The lanes give both coefficient copies the same value, and the delay line
  // gives every matrix row the same pixel
  ccm_matrix u_release (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .in_valid            (in_valid),
    .in_coefficient      (in_coefficient),
    .in_coefficient_copy (in_coefficient),
    .in_pixel            ({3{in_pixel}}),
    .in_enable           (in_enable),
    .in_side             (in_side),
    .in_clip_level       (in_clip_level),
    .out_valid           (release_valid),
    .out_valid_copy      (release_valid_copy),
    .out_pixel           (release_pixel),
    .out_clipped         (release_clipped),
    .out_side            (release_side)
  );

  ccm8k_matrix u_grade (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .in_valid            (in_valid),
    .in_coefficient      (in_coefficient),
    .in_coefficient_copy (in_coefficient),
    .in_pixel            ({3{in_pixel}}),
    .in_enable           (in_enable),
    .in_side             (in_side),
    .in_clip_level       (in_clip_level),
    .out_valid           (grade_valid),
    .out_valid_copy      (grade_valid_copy),
    .out_pixel           (grade_pixel),
    .out_clipped         (grade_clipped),
    .out_side            (grade_side)
  );

  // Coefficients and colours at their corners, in ranges that reach both clamps, and at random
  function automatic logic [11:0] pick_coefficient(int style);
    case (style)
      0: return ($urandom_range(0, 1) == 1) ? 12'h7ff : 12'h800;
      1: return 12'(512 + $signed($urandom_range(0, 64)) - 32);
      2: return 12'($signed($urandom_range(0, 1024)) - 512);
      3: begin
        case ($urandom_range(0, 5))
          0: return 12'h000;
          1: return 12'hfff;
          2: return 12'h001;
          3: return 12'h200;
          4: return 12'h7ff;
          default: return 12'h800;
        endcase
      end
      default: return 12'($urandom_range(0, 4095));
    endcase
  endfunction

  function automatic logic [11:0] pick_colour();
    case ($urandom_range(0, 7))
      0: return 12'd0;
      1: return 12'd4095;
      2: return 12'd1;
      3: return 12'd2048;
      default: return 12'($urandom_range(0, 4095));
    endcase
  endfunction

  task automatic compare(string name, logic [35:0] grade, logic [35:0] release_value, int cycle);
    if ($isunknown(release_value)) begin
      return;
    end
    compared++;
    if (grade !== release_value) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH cycle %0d %s: grade %h, release %h", cycle, name, grade, release_value);
      end
    end
  endtask

  initial begin
    int style;
    $display("ccm8k matrix compare: %0d cycles", CYCLES);
    rst = 1'b1;
    in_valid = 1'b0;
    in_clip_level = 12'hfff;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #1;

      // Compare every output in every cycle
      if (grade_valid !== release_valid || grade_valid_copy !== release_valid_copy) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH cycle %0d out_valid: grade %b %b, release %b %b", cycle, grade_valid, grade_valid_copy,
                   release_valid, release_valid_copy);
        end
      end
      if (release_valid === 1'b1) begin
        outputs++;
        for (int r = 0; r < 3; r++) begin
          if (release_pixel[12*r +: 12] == 12'd0) begin
            clamped_low++;
          end
          if (release_pixel[12*r +: 12] == 12'd4095) begin
            clamped_high++;
          end
          if (release_pixel[12*r +: 12] != 12'd0 && release_pixel[12*r +: 12] != 12'd4095) begin
            unclamped++;
          end
        end
      end
      compare("out_pixel", grade_pixel, release_pixel, cycle);
      compare("out_clipped", grade_clipped, release_clipped, cycle);
      compare("out_side", 36'(grade_side), 36'(release_side), cycle);

      // Reset now and then, else offer vectors at random
      if (cycle < 3 || $urandom_range(0, 9999) == 0) begin
        rst = 1'b1;
        resets++;
      end else begin
        rst = 1'b0;
      end
      style = $urandom_range(0, 5);
      in_valid = $urandom_range(0, 9) < 7;
      for (int n = 0; n < 9; n++) begin
        in_coefficient[n] = pick_coefficient(style);
      end
      for (int t = 0; t < 3; t++) begin
        in_pixel[12*t +: 12] = pick_colour();
      end
      in_enable = $urandom_range(0, 9) != 0;
      in_side = 2'($urandom_range(0, 3));
      if ($urandom_range(0, 99) == 0) begin
        in_clip_level = ($urandom_range(0, 1) == 1) ? 12'hfff : 12'($urandom_range(0, 4095));
      end

      if (cycle % 50000 == 49999) begin
        $display("ccm8k matrix compare: %0d cycles, %0d outputs, %0d errors", cycle + 1, outputs, errors);
      end
    end

    $display("ccm8k matrix compare: %0d colours at 0, %0d at 4095, %0d between", clamped_low, clamped_high,
             unclamped);
    if (errors == 0 && outputs > CYCLES / 2 && clamped_low > 0 && clamped_high > 0 && unclamped > CYCLES / 4) begin
      $display("ccm8k matrix compare: PASS (%0d outputs, %0d values compared, %0d resets)", outputs, compared,
               resets);
    end else begin
      $error("ccm8k matrix compare: FAIL (%0d errors, %0d outputs, %0d values compared)", errors, outputs, compared);
    end
    $finish;
  end

endmodule
