// Coefficient lane of release 1.2 beside the speed grade's

module ccm8k_lane_compare_tb #(
  parameter int LANES = 9,
  parameter int LANE = 0,
  parameter int CYCLES = 100000
);

  logic             clk = 1'b0;
  logic             rst;
  logic             send_valid;
  logic [7:0]       send_fraction_x;
  logic [7:0]       send_fraction_y;
  logic [7:0]       send_fraction_z;
  logic [2:0]       send_parity;
  logic [7:0][11:0] read_first;
  logic [7:0][11:0] read_second;

  logic             release_valid;
  logic [11:0]      release_first;
  logic [11:0]      release_second;
  logic [11:0]      release_first_copy;
  logic [11:0]      release_second_copy;
  logic             grade_valid;
  logic [11:0]      grade_first;
  logic [11:0]      grade_second;
  logic [11:0]      grade_first_copy;
  logic [11:0]      grade_second_copy;

  int errors = 0;
  int compared = 0;
  int columns = 0;
  int resets = 0;

  always #5 clk = ~clk;

  ccm_lane #(
    .LANES (LANES),
    .LANE  (LANE)
  ) u_release (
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
    .column_valid       (release_valid),
    .column_first       (release_first),
    .column_second      (release_second),
    .column_first_copy  (release_first_copy),
    .column_second_copy (release_second_copy)
  );

  ccm8k_lane #(
    .LANES (LANES),
    .LANE  (LANE)
  ) u_grade (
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
    .column_valid       (grade_valid),
    .column_first       (grade_first),
    .column_second      (grade_second),
    .column_first_copy  (grade_first_copy),
    .column_second_copy (grade_second_copy)
  );

  function automatic logic [11:0] pick_value();
    case ($urandom_range(0, 7))
      0: return 12'h800;
      1: return 12'h7ff;
      2: return 12'h000;
      3: return 12'hfff;
      default: return 12'($urandom_range(0, 4095));
    endcase
  endfunction

  function automatic logic [7:0] pick_fraction();
    case ($urandom_range(0, 5))
      0: return 8'd0;
      1: return 8'd255;
      2: return 8'd128;
      default: return 8'($urandom_range(0, 255));
    endcase
  endfunction

  // Compare one output where release 1.2 holds a known value
  task automatic compare(string name, logic [11:0] grade, logic [11:0] release_value, int cycle);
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
    $display("ccm8k lane compare: LANES %0d, LANE %0d, %0d cycles", LANES, LANE, CYCLES);
    rst = 1'b1;
    send_valid = 1'b0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #1;

      // Compare every output in every cycle
      if (grade_valid !== release_valid) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH cycle %0d column_valid: grade %b, release %b", cycle, grade_valid, release_valid);
        end
      end
      if (release_valid === 1'b1) begin
        columns++;
      end
      compare("column_first", grade_first, release_first, cycle);
      compare("column_second", grade_second, release_second, cycle);
      compare("column_first_copy", grade_first_copy, release_first_copy, cycle);
      compare("column_second_copy", grade_second_copy, release_second_copy, cycle);

      // Reset now and then, else send pixels at random with random read data
      if (cycle < 3 || $urandom_range(0, 4999) == 0) begin
        rst = 1'b1;
        resets++;
      end else begin
        rst = 1'b0;
      end
      send_valid = $urandom_range(0, 9) < 7;
      send_fraction_x = pick_fraction();
      send_fraction_y = pick_fraction();
      send_fraction_z = pick_fraction();
      send_parity = 3'($urandom_range(0, 7));
      for (int b = 0; b < 8; b++) begin
        read_first[b] = pick_value();
        read_second[b] = pick_value();
      end

      if (cycle % 25000 == 24999) begin
        $display("ccm8k lane compare: %0d cycles, %0d columns, %0d errors", cycle + 1, columns, errors);
      end
    end

    if (errors == 0 && columns > CYCLES / 4) begin
      $display("ccm8k lane compare: PASS (%0d columns, %0d outputs compared, %0d resets)", columns, compared, resets);
    end else begin
      $error("ccm8k lane compare: FAIL (%0d errors, %0d columns, %0d outputs compared)", errors, columns, compared);
    end
    $finish;
  end

endmodule
