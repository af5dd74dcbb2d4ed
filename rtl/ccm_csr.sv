// Control registers and AXI4-Lite slave

module ccm_csr #(
  parameter int LANES = 5
) (
  input  logic         ctl_clk,
  input  logic [9:0]   reset,
  input  logic         scan_en,
  input  logic         control_edge,

  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [15:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         core_reset,
  input  logic         loader_busy,
  input  logic         loader_done,
  output logic         commit_request,
  output logic [107:0] staged_data,
  output logic [3:0]   staged_i,
  output logic [3:0]   staged_j,
  output logic [3:0]   staged_k,

  output logic         frame_enable,
  output logic [4:0]   frame_nodes_x,
  output logic [3:0]   frame_nodes_y,
  output logic [3:0]   frame_nodes_z,
  output logic [3:0]   frame_shift_x,
  output logic [3:0]   frame_shift_y,
  output logic [3:0]   frame_shift_z
);

  // Number the register slots
  localparam int CTRL = 0;
  localparam int GRID = 1;
  localparam int CELL = 2;
  localparam int STATUS = 3;
  localparam int COEF01 = 4;
  localparam int COMMIT = 8;

  // Number the reset copies
  localparam int RESET_CONFIG = 0;
  localparam int RESET_PAIRS = 1;
  localparam int RESET_COMMIT = 5;
  localparam int RESET_PORT = 6;
  localparam int RESET_READ = 7;
  localparam int RESET_VIEW = 9;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Control registers and staging words
  logic        enable;
  logic [4:0]  nodes_x;
  logic [3:0]  nodes_y;
  logic [3:0]  nodes_z;
  logic [3:0]  shift_x;
  logic [3:0]  shift_y;
  logic [3:0]  shift_z;
  logic [11:0] coefficient [9];
  logic [3:0]  node_i;
  logic [3:0]  node_j;
  logic [3:0]  node_k;

  // Port state
  logic        write_busy;
  logic        write_start;
  logic        read_start;
  logic [8:0]  write_target;
  logic [8:0]  write_target_copy;
  logic [11:0] write_low;
  logic [11:0] write_high;
  logic        write_error;
  logic        write_commit;
  logic [8:0]  read_target;

  // Decode and read back
  function automatic logic [8:0] decode(input logic [13:0] address);
    logic [8:0] target;
    target[CTRL] = address == 14'd0;
    target[GRID] = address == 14'd1;
    target[CELL] = address == 14'd2;
    target[STATUS] = address == 14'd3;
    target[COEF01] = address == 14'd8;
    target[COEF01 + 1] = address == 14'd9;
    target[COEF01 + 2] = address == 14'd10;
    target[COEF01 + 3] = address == 14'd11;
    target[COMMIT] = address == 14'd12;
    return target;
  endfunction

  logic [8:0][31:0] word;

  always_comb begin
    word[CTRL] = {31'd0, enable};
    word[GRID] = {12'd0, nodes_z, 4'd0, nodes_y, 3'd0, nodes_x};
    word[CELL] = {12'd0, shift_z, 4'd0, shift_y, 4'd0, shift_x};
    word[STATUS] = {22'd0, commit_request, core_reset, 4'd0, 4'(LANES)};
    for (int n = 0; n < 4; n++) begin
      word[COEF01 + n] = {4'd0, coefficient[2 * n + 1], 4'd0, coefficient[2 * n]};
    end
    word[COMMIT] = {4'd0, node_k, node_j, node_i, 4'd0, coefficient[8]};
  end

  function automatic logic [31:0] select(input logic [8:0] target, input logic [8:0][31:0] words);
    logic [31:0] value;
    value = 32'd0;
    for (int n = 0; n < 9; n++) begin
      value = value | (words[n] & {32{target[n]}});
    end
    return value;
  endfunction

  // Check the node of a commit
  logic [8:0] write_decode;
  logic [3:0] commit_j;
  logic [3:0] commit_k;
  logic       legal_node;
  logic       committing;

  assign write_decode = decode(s_axil_awaddr[15:2]);
  assign commit_j = s_axil_wstrb[2] ? s_axil_wdata[23:20] : node_j;
  assign commit_k = s_axil_wstrb[3] ? s_axil_wdata[27:24] : node_k;
  assign legal_node = (commit_j <= 4'd11) & (commit_k <= 4'd9);
  assign committing = write_decode[COMMIT] & legal_node;

  // Accept one write at a time
  assign write_busy = s_axil_awready | s_axil_bvalid | commit_request;
  assign write_start = s_axil_awvalid & s_axil_wvalid & ~write_busy
                     & ~(committing & (core_reset | loader_busy));

  // Hold the write until its handshake, which follows one ctl_clk cycle later with the same
  // address and data, so that the merge below starts from registers.
  logic        write_clk;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  ccm_clock_gate u_write_gate (
    .clk         (ctl_clk),
    .enable      (write_start),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_target <= write_decode;
    write_target_copy <= write_decode;
    write_data <= s_axil_wdata;
    write_strobe <= s_axil_wstrb;
    write_error <= ~|write_decode | (write_decode[COMMIT] & ~legal_node);
    write_commit <= committing;
  end

  // Merge the strobed bytes into the addressed register
  // The target is registered twice. The first copy selects the low half of the register, and the
  // second the high half and the register clocks, so that no target bit drives the whole merge.
  logic [31:0] write_mask;
  logic [31:0] current_low;
  logic [31:0] current_high;
  logic [31:0] write_merged;
  logic [4:0]  merged_nodes_x;
  logic [3:0]  merged_nodes_y;
  logic [3:0]  merged_nodes_z;
  logic [3:0]  merged_shift_x;
  logic [3:0]  merged_shift_y;
  logic [3:0]  merged_shift_z;
  logic [31:0] prepared;

  assign write_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}},
                       {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign current_low = select(write_target, word);
  assign current_high = select(write_target_copy, word);
  assign write_merged = (write_data & write_mask) | ({current_high[31:16], current_low[15:0]} & ~write_mask);

  // Saturate the sizes and shifts
  always_comb begin
    merged_nodes_x = write_merged[4:0];
    if (write_merged[4:0] < 5'd2) begin
      merged_nodes_x = 5'd2;
    end else if (write_merged[4:0] > 5'd16) begin
      merged_nodes_x = 5'd16;
    end
    merged_nodes_y = write_merged[11:8];
    if (write_merged[11:8] < 4'd2) begin
      merged_nodes_y = 4'd2;
    end else if (write_merged[11:8] > 4'd12) begin
      merged_nodes_y = 4'd12;
    end
    merged_nodes_z = write_merged[19:16];
    if (write_merged[19:16] < 4'd2) begin
      merged_nodes_z = 4'd2;
    end else if (write_merged[19:16] > 4'd10) begin
      merged_nodes_z = 4'd10;
    end
    merged_shift_x = write_merged[3:0] > 4'd11 ? 4'd11 : write_merged[3:0];
    merged_shift_y = write_merged[11:8] > 4'd11 ? 4'd11 : write_merged[11:8];
    merged_shift_z = write_merged[19:16] > 4'd11 ? 4'd11 : write_merged[19:16];
  end

  always_comb begin
    prepared = write_merged;
    if (write_target[GRID]) begin
      prepared[15:0] = {4'd0, merged_nodes_y, 3'd0, merged_nodes_x};
    end else if (write_target[CELL]) begin
      prepared[15:0] = {4'd0, merged_shift_y, 4'd0, merged_shift_x};
    end
    if (write_target_copy[GRID]) begin
      prepared[31:16] = {12'd0, merged_nodes_z};
    end else if (write_target_copy[CELL]) begin
      prepared[31:16] = {12'd0, merged_shift_z};
    end
  end

  assign write_low = prepared[11:0];
  assign write_high = prepared[27:16];

  // Drop the unlisted bits
  logic [7:0]  unused_prepared;
  logic [31:0] unused_current;

  assign unused_prepared = {prepared[31:28], prepared[15:12]};
  assign unused_current = {current_low[31:16], current_high[15:0]};

  // Raise the write readies for one cycle
  always_ff @(posedge ctl_clk) begin
    if (reset[RESET_PORT]) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
    end else begin
      s_axil_awready <= write_start;
      s_axil_wready <= write_start;
    end
  end

  // Respond, or wait for the loader on a commit
  always_ff @(posedge ctl_clk) begin
    if (reset[RESET_PORT]) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
    end else if (s_axil_awready & ~write_commit) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp <= write_error ? SLVERR : OKAY;
    end else if (commit_request & loader_done) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp <= OKAY;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (reset[RESET_COMMIT]) begin
      commit_request <= 1'b0;
    end else if (s_axil_awready & write_commit) begin
      commit_request <= 1'b1;
    end else if (loader_done) begin
      commit_request <= 1'b0;
    end
  end

  // Clock each register on its write
  logic [8:0] write_now;
  logic [8:0] register_clk;

  assign write_now = write_target_copy & {9{s_axil_awready}};

  for (genvar n = 0; n < 9; n++) begin : g_register_gate
    logic group_reset;

    if (n < COEF01) begin : g_config
      assign group_reset = reset[RESET_CONFIG];
    end else if (n < COMMIT) begin : g_staging
      assign group_reset = reset[RESET_PAIRS + n - COEF01];
    end else begin : g_commit
      assign group_reset = reset[RESET_COMMIT];
    end

    ccm_clock_gate u_gate (
      .clk         (ctl_clk),
      .enable      (write_now[n] | group_reset),
      .test_enable (scan_en),
      .gated_clk   (register_clk[n])
    );
  end

  always_ff @(posedge register_clk[CTRL]) begin
    if (reset[RESET_CONFIG]) begin
      enable <= 1'b0;
    end else begin
      enable <= write_low[0];
    end
  end

  always_ff @(posedge register_clk[GRID]) begin
    if (reset[RESET_CONFIG]) begin
      nodes_x <= 5'd16;
      nodes_y <= 4'd12;
      nodes_z <= 4'd10;
    end else begin
      nodes_x <= write_low[4:0];
      nodes_y <= write_low[11:8];
      nodes_z <= write_high[3:0];
    end
  end

  always_ff @(posedge register_clk[CELL]) begin
    if (reset[RESET_CONFIG]) begin
      shift_x <= 4'd8;
      shift_y <= 4'd8;
      shift_z <= 4'd9;
    end else begin
      shift_x <= write_low[3:0];
      shift_y <= write_low[11:8];
      shift_z <= write_high[3:0];
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_pair
    logic [11:0] low;
    logic [11:0] high;

    always_ff @(posedge register_clk[COEF01 + n]) begin
      if (reset[RESET_PAIRS + n]) begin
        low <= 12'd0;
        high <= 12'd0;
      end else begin
        low <= write_low[11:0];
        high <= write_high;
      end
    end

    assign coefficient[2 * n] = low;
    assign coefficient[2 * n + 1] = high;
  end

  logic [11:0] last_coefficient;

  always_ff @(posedge register_clk[COMMIT]) begin
    if (reset[RESET_COMMIT]) begin
      last_coefficient <= 12'd0;
      node_i <= 4'd0;
      node_j <= 4'd0;
      node_k <= 4'd0;
    end else begin
      last_coefficient <= write_low[11:0];
      node_i <= write_high[3:0];
      node_j <= write_high[7:4];
      node_k <= write_high[11:8];
    end
  end

  assign coefficient[8] = last_coefficient;

  // Accept one read at a time
  assign read_start = s_axil_arvalid & ~s_axil_arready & ~s_axil_rvalid;

  logic read_clk;

  ccm_clock_gate u_read_gate (
    .clk         (ctl_clk),
    .enable      (read_start),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_target <= decode(s_axil_araddr[15:2]);
  end

  always_ff @(posedge ctl_clk) begin
    if (reset[RESET_PORT]) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= OKAY;
    end else begin
      s_axil_arready <= read_start;
      if (s_axil_arready) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rresp <= |read_target ? OKAY : SLVERR;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  // Capture the read data at the handshake
  logic data_clk;

  ccm_clock_gate u_data_gate (
    .clk         (ctl_clk),
    .enable      (s_axil_arready | reset[RESET_PORT]),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  logic [31:0] read_value;

  assign read_value = select(read_target, word);

  always_ff @(posedge data_clk) begin
    if (reset[RESET_READ]) begin
      s_axil_rdata[15:0] <= 16'd0;
    end else begin
      s_axil_rdata[15:0] <= read_value[15:0];
    end
  end

  always_ff @(posedge data_clk) begin
    if (reset[RESET_READ + 1]) begin
      s_axil_rdata[31:16] <= 16'd0;
    end else begin
      s_axil_rdata[31:16] <= read_value[31:16];
    end
  end

  // The two lowest address bits are ignored.
  logic [3:0] unused_address;

  assign unused_address = {s_axil_awaddr[1:0], s_axil_araddr[1:0]};

  // Pass the staged node to the loader
  always_comb begin
    for (int n = 0; n < 9; n++) begin
      staged_data[12 * n +: 12] = coefficient[n];
    end
  end
  assign staged_i = node_i;
  assign staged_j = node_j;
  assign staged_k = node_k;

  // Work out the configuration after the next edge
  logic       next_enable;
  logic [4:0] next_nodes_x;
  logic [3:0] next_nodes_y;
  logic [3:0] next_nodes_z;
  logic [3:0] next_shift_x;
  logic [3:0] next_shift_y;
  logic [3:0] next_shift_z;

  always_comb begin
    next_enable = enable;
    next_nodes_x = nodes_x;
    next_nodes_y = nodes_y;
    next_nodes_z = nodes_z;
    next_shift_x = shift_x;
    next_shift_y = shift_y;
    next_shift_z = shift_z;
    if (reset[RESET_VIEW]) begin
      next_enable = 1'b0;
      next_nodes_x = 5'd16;
      next_nodes_y = 4'd12;
      next_nodes_z = 4'd10;
      next_shift_x = 4'd8;
      next_shift_y = 4'd8;
      next_shift_z = 4'd9;
    end else begin
      if (write_now[CTRL]) begin
        next_enable = write_low[0];
      end
      if (write_now[GRID]) begin
        next_nodes_x = write_low[4:0];
        next_nodes_y = write_low[11:8];
        next_nodes_z = write_high[3:0];
      end
      if (write_now[CELL]) begin
        next_shift_x = write_low[3:0];
        next_shift_y = write_low[11:8];
        next_shift_z = write_high[3:0];
      end
    end
  end

  // A write whose handshake is at the clk edge that takes a frame start is seen by that frame.
  assign frame_enable = control_edge ? next_enable : enable;
  assign frame_nodes_x = control_edge ? next_nodes_x : nodes_x;
  assign frame_nodes_y = control_edge ? next_nodes_y : nodes_y;
  assign frame_nodes_z = control_edge ? next_nodes_z : nodes_z;
  assign frame_shift_x = control_edge ? next_shift_x : shift_x;
  assign frame_shift_y = control_edge ? next_shift_y : shift_y;
  assign frame_shift_z = control_edge ? next_shift_z : shift_z;

endmodule
