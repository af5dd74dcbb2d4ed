// Borbalo-CCM colour-correction engine

module ccm #(
  parameter int LANES = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctl_rst_n,
  output logic        ctl_clk_out,

  input  logic [35:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic [35:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // Size the queue and the delay line
  localparam int DEPTH = LANES == 9 ? 20 : 11;
  localparam int DELAY = LANES == 9 ? 14 : 15;

  // Number the core reset copies
  localparam int CORE_INDEXER = 0;
  localparam int CORE_QUEUE = 5;
  localparam int CORE_BANKS = 9;
  localparam int CORE_LINE = 11;
  localparam int CORE_LOADER = 12;
  localparam int CORE_LANES = 13;
  localparam int CORE_MATRIX = CORE_LANES + LANES;
  localparam int CORE_COPIES = CORE_MATRIX + 1;

  // Number the control reset copies
  localparam int CONTROL_LOADER = 9;
  localparam int CONTROL_COPIES = 10;

  // Synchronize both resets on clk
  logic core_synced_n;
  logic control_synced_n;

  ccm_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .synced_n  (core_synced_n)
  );

  ccm_reset_sync u_ctl_reset_sync (
    .clk       (clk),
    .reset_n   (ctl_rst_n),
    .test_mode (test_mode),
    .synced_n  (control_synced_n)
  );

  // Copy the core reset
  logic [CORE_COPIES-1:0] core_reset;

  always_ff @(posedge clk) begin
    core_reset <= {CORE_COPIES{~core_synced_n}};
  end

  // The control reset is held four clk cycles longer, so that after a release of both resets the
  // control registers still see it on the first two ctl_clk edges.
  logic [3:0]                control_delay_n;
  logic [CONTROL_COPIES-1:0] control_reset;

  always_ff @(posedge clk) begin
    control_delay_n <= {control_delay_n[2:0], control_synced_n};
    control_reset <= {CONTROL_COPIES{~control_delay_n[3]}};
  end

  // Divide the control clock
  logic ctl_clk;
  logic control_edge;

  ccm_clock_div u_clock_div (
    .clk              (clk),
    .core_reset_n     (core_synced_n),
    .control_reset_n  (control_synced_n),
    .scan_en          (scan_en),
    .ctl_clk          (ctl_clk),
    .control_edge     (control_edge)
  );

  assign ctl_clk_out = ctl_clk;

  // Register port
  logic         commit_request;
  logic [107:0] staged_data;
  logic [3:0]   staged_i;
  logic [3:0]   staged_j;
  logic [3:0]   staged_k;
  logic         loader_busy;
  logic         loader_done;
  logic         frame_enable;
  logic [4:0]   frame_nodes_x;
  logic [3:0]   frame_nodes_y;
  logic [3:0]   frame_nodes_z;
  logic [3:0]   frame_shift_x;
  logic [3:0]   frame_shift_y;
  logic [3:0]   frame_shift_z;

  ccm_csr #(
    .LANES (LANES)
  ) u_csr (
    .ctl_clk        (ctl_clk),
    .reset          (control_reset),
    .scan_en        (scan_en),
    .control_edge   (control_edge),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .core_reset     (core_reset[CORE_LOADER]),
    .loader_busy    (loader_busy),
    .loader_done    (loader_done),
    .commit_request (commit_request),
    .staged_data    (staged_data),
    .staged_i       (staged_i),
    .staged_j       (staged_j),
    .staged_k       (staged_k),
    .frame_enable   (frame_enable),
    .frame_nodes_x  (frame_nodes_x),
    .frame_nodes_y  (frame_nodes_y),
    .frame_nodes_z  (frame_nodes_z),
    .frame_shift_x  (frame_shift_x),
    .frame_shift_y  (frame_shift_y),
    .frame_shift_z  (frame_shift_z)
  );

  // Load the grid
  logic         marker_slot;
  logic         marker_send;
  logic         write_waiting;
  logic [2:0]   commit_bank;
  logic [7:0]   commit_address;
  logic [107:0] commit_data;

  ccm_grid_loader u_loader (
    .clk            (clk),
    .core_reset     (core_reset[CORE_LOADER]),
    .control_reset  (control_reset[CONTROL_LOADER]),
    .scan_en        (scan_en),
    .commit_request (commit_request),
    .staged_data    (staged_data),
    .staged_i       (staged_i),
    .staged_j       (staged_j),
    .staged_k       (staged_k),
    .marker_slot    (marker_slot),
    .marker_send    (marker_send),
    .write_waiting  (write_waiting),
    .busy           (loader_busy),
    .done           (loader_done),
    .commit_bank    (commit_bank),
    .commit_address (commit_address),
    .commit_data    (commit_data)
  );

  // Index the pixel
  logic                  credit_available;
  logic                  credit_spare;
  logic                  accept;
  logic                  pixel_valid;
  logic [35:0]           pixel;
  logic [1:0]            pixel_side;
  logic                  pixel_enable;
  logic [LANES-1:0]      send_valid;
  logic [LANES-1:0][7:0] send_fraction_x;
  logic [LANES-1:0][7:0] send_fraction_y;
  logic [LANES-1:0][7:0] send_fraction_z;
  logic [LANES-1:0][2:0] send_parity;
  logic [3:0]            channel_valid;
  logic [3:0][3:0]       channel_i;
  logic [3:0][3:0]       channel_j;
  logic [3:0][3:0]       channel_k;

  ccm_indexer #(
    .LANES (LANES)
  ) u_indexer (
    .clk              (clk),
    .reset            (core_reset[CORE_INDEXER +: 5]),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .credit_available (credit_available),
    .credit_spare     (credit_spare),
    .accept           (accept),
    .write_waiting    (write_waiting),
    .marker_slot      (marker_slot),
    .marker_send      (marker_send),
    .frame_enable     (frame_enable),
    .frame_nodes_x    (frame_nodes_x),
    .frame_nodes_y    (frame_nodes_y),
    .frame_nodes_z    (frame_nodes_z),
    .frame_shift_x    (frame_shift_x),
    .frame_shift_y    (frame_shift_y),
    .frame_shift_z    (frame_shift_z),
    .pixel_valid      (pixel_valid),
    .pixel            (pixel),
    .pixel_side       (pixel_side),
    .pixel_enable     (pixel_enable),
    .send_valid       (send_valid),
    .send_fraction_x  (send_fraction_x),
    .send_fraction_y  (send_fraction_y),
    .send_fraction_z  (send_fraction_z),
    .send_parity      (send_parity),
    .channel_valid    (channel_valid),
    .channel_i        (channel_i),
    .channel_j        (channel_j),
    .channel_k        (channel_k)
  );

  // Address and read the banks
  logic [7:0][107:0] read_word;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic         ram_ce;
    logic         ram_we;
    logic [7:0]   ram_address;
    logic [107:0] ram_write_data;
    logic         read_valid;

    ccm_bank_addr #(
      .BANK (b)
    ) u_addr (
      .clk            (clk),
      .rst            (core_reset[CORE_BANKS + b / 4]),
      .scan_en        (scan_en),
      .pixel_valid    (channel_valid[b / 2]),
      .marker_valid   (marker_send),
      .node_i         (channel_i[b / 2]),
      .node_j         (channel_j[b / 2]),
      .node_k         (channel_k[b / 2]),
      .commit_bank    (commit_bank),
      .commit_address (commit_address),
      .commit_data    (commit_data),
      .ram_ce         (ram_ce),
      .ram_we         (ram_we),
      .ram_address    (ram_address),
      .ram_write_data (ram_write_data),
      .read_valid     (read_valid)
    );

    ccm_sram_bank u_bank (
      .clk            (clk),
      .rst            (core_reset[CORE_BANKS + b / 4]),
      .scan_en        (scan_en),
      .ram_ce         (ram_ce),
      .ram_we         (ram_we),
      .ram_address    (ram_address),
      .ram_write_data (ram_write_data),
      .read_valid     (read_valid),
      .read_word      (read_word[b])
    );
  end

  // Interpolate in the lanes
  logic [LANES-1:0]       column_valid;
  logic [LANES-1:0][11:0] column_first;
  logic [LANES-1:0][11:0] column_second;
  logic [LANES-1:0][11:0] column_first_copy;
  logic [LANES-1:0][11:0] column_second_copy;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [7:0][11:0] read_first;
    logic [7:0][11:0] read_second;

    for (genvar b = 0; b < 8; b++) begin : g_corner
      assign read_first[b] = read_word[b][12 * l +: 12];

      if (l + LANES < 9) begin : g_second
        assign read_second[b] = read_word[b][12 * (l + LANES) +: 12];
      end else begin : g_none
        assign read_second[b] = 12'd0;
      end
    end

    ccm_lane #(
      .LANES (LANES),
      .LANE  (l)
    ) u_lane (
      .clk                (clk),
      .rst                (core_reset[CORE_LANES + l]),
      .scan_en            (scan_en),
      .send_valid         (send_valid[l]),
      .send_fraction_x    (send_fraction_x[l]),
      .send_fraction_y    (send_fraction_y[l]),
      .send_fraction_z    (send_fraction_z[l]),
      .send_parity        (send_parity[l]),
      .read_first         (read_first),
      .read_second        (read_second),
      .column_valid       (column_valid[l]),
      .column_first       (column_first[l]),
      .column_second      (column_second[l]),
      .column_first_copy  (column_first_copy[l]),
      .column_second_copy (column_second_copy[l])
    );
  end

  // Delay the pixel to the matrix
  logic [DELAY:0]       line_valid;
  logic [DELAY:0][38:0] line_data;
  logic [2:0][35:0]     matrix_in_pixel;

  assign line_valid[0] = pixel_valid;
  assign line_data[0] = {pixel_enable, pixel_side, pixel};

  for (genvar s = 1; s <= DELAY; s++) begin : g_line
    logic        line_clk;
    logic        valid;
    logic [38:0] data;

    always_ff @(posedge clk) begin
      if (core_reset[CORE_LINE]) begin
        valid <= 1'b0;
      end else begin
        valid <= line_valid[s - 1];
      end
    end

    ccm_clock_gate u_gate (
      .clk         (clk),
      .enable      (line_valid[s - 1]),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      data <= line_data[s - 1];
    end

    assign line_valid[s] = valid;
    assign line_data[s] = data;

    // Copy the last pixel once per output colour
    // Each copy feeds the three products of one matrix row, to keep every bit
    // under 32 loads.
    if (s == DELAY) begin : g_copy
      logic [1:0][35:0] copy;

      always_ff @(posedge line_clk) begin
        copy[0] <= line_data[s - 1][35:0];
        copy[1] <= line_data[s - 1][35:0];
      end

      assign matrix_in_pixel = {copy[1], copy[0], data[35:0]};
    end
  end

  // Multiply, round and clamp
  logic [8:0][11:0] coefficient;
  logic [8:0][11:0] coefficient_copy;
  logic             matrix_valid;
  logic             matrix_valid_copy;
  logic [35:0]      matrix_pixel;
  logic [1:0]       matrix_side;

  for (genvar n = 0; n < 9; n++) begin : g_coefficient
    if (n < LANES) begin : g_first
      assign coefficient[n] = column_first[n];
      assign coefficient_copy[n] = column_first_copy[n];
    end else begin : g_second
      assign coefficient[n] = column_second[n - LANES];
      assign coefficient_copy[n] = column_second_copy[n - LANES];
    end
  end

  ccm_matrix u_matrix (
    .clk                 (clk),
    .rst                 (core_reset[CORE_MATRIX]),
    .scan_en             (scan_en),
    .in_valid            (line_valid[DELAY]),
    .in_coefficient      (coefficient),
    .in_coefficient_copy (coefficient_copy),
    .in_pixel            (matrix_in_pixel),
    .in_enable           (line_data[DELAY][38]),
    .in_side             (line_data[DELAY][37:36]),
    .out_valid           (matrix_valid),
    .out_valid_copy      (matrix_valid_copy),
    .out_pixel           (matrix_pixel),
    .out_side            (matrix_side)
  );

  // Queue the output
  ccm_out_queue #(
    .DEPTH (DEPTH)
  ) u_queue (
    .clk              (clk),
    .reset            (core_reset[CORE_QUEUE +: 4]),
    .scan_en          (scan_en),
    .in_valid         (matrix_valid),
    .in_valid_copy    (matrix_valid_copy),
    .in_pixel         (matrix_pixel),
    .in_side          (matrix_side),
    .accept           (accept),
    .credit_available (credit_available),
    .credit_spare     (credit_spare),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tlast     (m_axis_tlast)
  );

  // The layout stitches the scan chains.
  logic [15:0]      unused_scan;
  logic [LANES-1:0] unused_column_valid;

  assign unused_scan = scan_in;
  assign unused_column_valid = column_valid;
  assign scan_out = 16'd0;

  // Drop the second phase at nine lanes
  if (LANES == 9) begin : g_single_phase
    logic [LANES-1:0][11:0] unused_column_second;
    logic [LANES-1:0][11:0] unused_column_second_copy;

    assign unused_column_second = column_second;
    assign unused_column_second_copy = column_second_copy;
  end

endmodule
