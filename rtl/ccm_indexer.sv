// Position and luma indexer

module ccm_indexer #(
  parameter int LANES = 5
) (
  input  logic                  clk,
  input  logic [4:0]            reset,
  input  logic                  scan_en,

  input  logic [35:0]           s_axis_tdata,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,
  input  logic                  s_axis_tuser,
  input  logic                  s_axis_tlast,

  input  logic                  credit_available,
  input  logic                  credit_spare,
  output logic                  accept,

  input  logic                  write_waiting,
  output logic                  marker_slot,
  output logic                  marker_send,

  input  logic                  frame_enable,
  input  logic [4:0]            frame_nodes_x,
  input  logic [3:0]            frame_nodes_y,
  input  logic [3:0]            frame_nodes_z,
  input  logic [3:0]            frame_shift_x,
  input  logic [3:0]            frame_shift_y,
  input  logic [3:0]            frame_shift_z,

  output logic                  pixel_valid,
  output logic [35:0]           pixel,
  output logic [1:0]            pixel_side,
  output logic                  pixel_enable,

  output logic [LANES-1:0]      send_valid,
  output logic [LANES-1:0][7:0] send_fraction_x,
  output logic [LANES-1:0][7:0] send_fraction_y,
  output logic [LANES-1:0][7:0] send_fraction_z,
  output logic [LANES-1:0][2:0] send_parity,
  output logic [3:0]            channel_valid,
  output logic [3:0][3:0]       channel_i,
  output logic [3:0][3:0]       channel_j,
  output logic [3:0][3:0]       channel_k
);

  // Number the reset copies
  localparam int RESET_FLOW = 0;
  localparam int RESET_COUNT = 1;
  localparam int RESET_SHADOW = 2;
  localparam int RESET_STAGE = 3;
  localparam int RESET_RANGE = 4;

  // Keep each shift as two one-hot selects, by fours and by ones, so that no shift register bit
  // drives a whole shifter.
  localparam logic [6:0] BY_EIGHT = 7'b100_0001;
  localparam logic [6:0] BY_NINE = 7'b100_0010;

  // Split a shift into its selects
  function automatic logic [6:0] decode(input logic [3:0] shift);
    logic [6:0] select;
    select = '0;
    select[{1'b0, shift[1:0]}] = 1'b1;
    select[3'd4 + {1'b0, shift[3:2]}] = 1'b1;
    return select;
  endfunction

  // Shift right and keep the cell and fraction bits
  function automatic logic [11:0] part(input logic [22:0] value, input logic [6:0] select);
    logic [14:0] coarse;
    logic [11:0] fine;
    coarse = (value[14:0] & {15{select[4]}}) | (value[18:4] & {15{select[5]}});
    coarse = coarse | (value[22:8] & {15{select[6]}});
    fine = (coarse[11:0] & {12{select[0]}}) | (coarse[12:1] & {12{select[1]}});
    fine = fine | (coarse[13:2] & {12{select[2]}}) | (coarse[14:3] & {12{select[3]}});
    return fine;
  endfunction

  // Decide the next slot
  logic free;
  logic take_marker;
  logic credit_ok;

  assign accept = s_axis_tvalid & s_axis_tready;

  if (LANES == 9) begin : g_full_rate
    assign free = 1'b1;
  end else begin : g_half_rate
    assign free = ~accept & ~marker_slot;
  end

  // A waiting grid write takes the next free slot ahead of pixels.
  assign take_marker = free & write_waiting & ~marker_slot;
  assign credit_ok = accept ? credit_spare : credit_available;

  always_ff @(posedge clk) begin
    if (reset[RESET_FLOW]) begin
      s_axis_tready <= 1'b0;
      marker_slot <= 1'b0;
    end else begin
      s_axis_tready <= free & ~take_marker & credit_ok;
      marker_slot <= take_marker;
    end
  end

  // Count columns and rows
  logic [15:0] next_column;
  logic [15:0] next_row;
  logic [15:0] column_step;
  logic [15:0] row_step;

  assign column_step = &next_column ? next_column : next_column + 16'd1;
  assign row_step = &next_row ? next_row : next_row + 16'd1;

  always_ff @(posedge clk) begin
    if (reset[RESET_COUNT]) begin
      next_column <= 16'd0;
      next_row <= 16'd0;
    end else if (accept) begin
      if (s_axis_tlast) begin
        next_column <= 16'd0;
      end else if (s_axis_tuser) begin
        next_column <= 16'd1;
      end else begin
        next_column <= column_step;
      end
      if (s_axis_tuser) begin
        next_row <= {15'd0, s_axis_tlast};
      end else if (s_axis_tlast) begin
        next_row <= row_step;
      end
    end
  end

  // Capture the frame configuration
  logic       shadow_enable;
  logic [6:0] shadow_shift_x;
  logic [6:0] shadow_shift_y;
  logic [3:0] shadow_shift_z;
  logic [3:0] shadow_last_x;
  logic [3:0] shadow_last_y;
  logic [3:0] shadow_last_z;
  logic [3:0] range_x;
  logic [3:0] range_y;
  logic       frame_start;
  logic [3:0] frame_last_x;

  assign frame_start = accept & s_axis_tuser;
  assign frame_last_x = 4'(frame_nodes_x - 5'd2);

  // Clock the shadow only at a frame start, since the start arrives late with the pixel.
  logic shadow_clk;

  ccm_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (frame_start | reset[RESET_RANGE]),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (reset[RESET_SHADOW]) begin
      shadow_enable <= 1'b0;
      shadow_shift_x <= BY_EIGHT;
      shadow_shift_y <= BY_EIGHT;
      shadow_shift_z <= 4'd9;
    end else begin
      shadow_enable <= frame_enable;
      shadow_shift_x <= decode(frame_shift_x);
      shadow_shift_y <= decode(frame_shift_y);
      shadow_shift_z <= frame_shift_z;
    end
  end

  // The range check takes its own copy of each shift, so the one-hot selects drive the shifter alone.
  // The last cells share that reset copy with it, to keep each copy within the load limit.
  always_ff @(posedge shadow_clk) begin
    if (reset[RESET_RANGE]) begin
      range_x <= 4'd8;
      range_y <= 4'd8;
      shadow_last_x <= 4'd14;
      shadow_last_y <= 4'd10;
      shadow_last_z <= 4'd8;
    end else begin
      range_x <= frame_shift_x;
      range_y <= frame_shift_y;
      shadow_last_x <= frame_last_x;
      shadow_last_y <= frame_nodes_y - 4'd2;
      shadow_last_z <= frame_nodes_z - 4'd2;
    end
  end

  // Register the input
  logic        input_clk;
  logic [15:0] column;
  logic [15:0] row;

  ccm_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    pixel <= s_axis_tdata;
    pixel_side <= {s_axis_tlast, s_axis_tuser};
    pixel_enable <= s_axis_tuser ? frame_enable : shadow_enable;
    column <= s_axis_tuser ? 16'd0 : next_column;
    row <= s_axis_tuser ? 16'd0 : next_row;
  end

  // Pass the valid and marker bits
  logic valid_first;
  logic valid_second;
  logic marker_entry;
  logic marker_first;
  logic marker_second;

  always_ff @(posedge clk) begin
    if (reset[RESET_FLOW]) begin
      pixel_valid <= 1'b0;
      valid_first <= 1'b0;
      valid_second <= 1'b0;
      marker_entry <= 1'b0;
      marker_first <= 1'b0;
      marker_second <= 1'b0;
      marker_send <= 1'b0;
    end else begin
      pixel_valid <= accept;
      valid_first <= pixel_valid;
      valid_second <= valid_first;
      marker_entry <= marker_slot;
      marker_first <= marker_entry;
      marker_second <= marker_first;
      marker_send <= marker_second;
    end
  end

  // Copy the configuration as the frame start moves on
  logic [6:0] stage_shift_z;
  logic [3:0] stage_last_x;
  logic [3:0] stage_last_y;
  logic [3:0] stage_last_z;
  logic [3:0] range_z;

  always_ff @(posedge clk) begin
    if (reset[RESET_STAGE]) begin
      range_z <= 4'd9;
      stage_shift_z <= BY_NINE;
      stage_last_x <= 4'd14;
      stage_last_y <= 4'd10;
      stage_last_z <= 4'd8;
    end else if (pixel_valid & pixel_side[0]) begin
      range_z <= shadow_shift_z;
      stage_shift_z <= decode(shadow_shift_z);
      stage_last_x <= shadow_last_x;
      stage_last_y <= shadow_last_y;
      stage_last_z <= shadow_last_z;
    end
  end

  // Find luma, column and row cells
  logic [11:0] luma_sum;
  logic [11:0] column_part;
  logic [11:0] row_part;

  assign luma_sum = 12'(({2'd0, pixel[11:0]} + {1'd0, pixel[23:12], 1'd0} + {2'd0, pixel[35:24]}) >> 2);
  assign column_part = part({column[14:0], 8'd0}, shadow_shift_x);
  assign row_part = part({row[14:0], 8'd0}, shadow_shift_y);

  logic        first_clk;
  logic [11:0] luma;
  logic [3:0]  cell_x;
  logic [3:0]  cell_y;
  logic        over_x;
  logic        over_y;
  logic [7:0]  part_x;
  logic [7:0]  part_y;

  ccm_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (pixel_valid),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    luma <= luma_sum;
    cell_x <= column_part[11:8];
    cell_y <= row_part[11:8];
    over_x <= |(column[15:4] >> range_x);
    over_y <= |(row[15:4] >> range_y);
    part_x <= column_part[7:0];
    part_y <= row_part[7:0];
  end

  // Find the luma cell and clamp
  logic [11:0] luma_part;
  logic        over_z;
  logic [3:0]  clamped_x;
  logic [3:0]  clamped_y;
  logic [3:0]  clamped_z;
  logic [7:0]  clamped_part_x;
  logic [7:0]  clamped_part_y;
  logic [7:0]  clamped_part_z;

  assign luma_part = part({3'd0, luma, 8'd0}, stage_shift_z);
  assign over_z = |(luma[11:4] >> range_z);

  always_comb begin
    clamped_x = cell_x;
    clamped_part_x = part_x;
    if (over_x | (cell_x > stage_last_x)) begin
      clamped_x = stage_last_x;
      clamped_part_x = 8'd255;
    end
    clamped_y = cell_y;
    clamped_part_y = part_y;
    if (over_y | (cell_y > stage_last_y)) begin
      clamped_y = stage_last_y;
      clamped_part_y = 8'd255;
    end
    clamped_z = luma_part[11:8];
    clamped_part_z = luma_part[7:0];
    if (over_z | (luma_part[11:8] > stage_last_z)) begin
      clamped_z = stage_last_z;
      clamped_part_z = 8'd255;
    end
  end

  logic       second_clk;
  logic [3:0] node_i;
  logic [3:0] node_j;
  logic [3:0] node_k;
  logic [7:0] fraction_x;
  logic [7:0] fraction_y;
  logic [7:0] fraction_z;

  ccm_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (valid_first),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    node_i <= clamped_x;
    node_j <= clamped_y;
    node_k <= clamped_z;
    fraction_x <= clamped_part_x;
    fraction_y <= clamped_part_y;
    fraction_z <= clamped_part_z;
  end

  // Copy the fractions for each lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic       lane_clk;
    logic [7:0] copy_x;
    logic [7:0] copy_y;
    logic [7:0] copy_z;
    logic [2:0] copy_parity;

    ccm_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_second),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      copy_x <= fraction_x;
      copy_y <= fraction_y;
      copy_z <= fraction_z;
      copy_parity <= {node_k[0], node_j[0], node_i[0]};
    end

    assign send_fraction_x[l] = copy_x;
    assign send_fraction_y[l] = copy_y;
    assign send_fraction_z[l] = copy_z;
    assign send_parity[l] = copy_parity;
  end

  // Copy the node for each channel
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic       channel_clk;
    logic [3:0] copy_i;
    logic [3:0] copy_j;
    logic [3:0] copy_k;

    ccm_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_second),
      .test_enable (scan_en),
      .gated_clk   (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      copy_i <= node_i;
      copy_j <= node_j;
      copy_k <= node_k;
    end

    assign channel_i[c] = copy_i;
    assign channel_j[c] = copy_j;
    assign channel_k[c] = copy_k;
  end

  always_ff @(posedge clk) begin
    if (reset[RESET_FLOW]) begin
      send_valid <= '0;
      channel_valid <= 4'd0;
    end else begin
      send_valid <= {LANES{valid_second}};
      channel_valid <= {4{valid_second}};
    end
  end

endmodule
