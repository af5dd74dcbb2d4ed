// STATUS.CLIPPED around its clear

`timescale 1ns/1ps

module ccm_clipped_tb;

  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] GRID = 16'h0004;
  localparam logic [15:0] CELL = 16'h0008;
  localparam logic [15:0] STATUS = 16'h000C;
  localparam logic [15:0] CLIP = 16'h0010;
  localparam logic [15:0] COEF01 = 16'h0020;
  localparam logic [15:0] COEF23 = 16'h0024;
  localparam logic [15:0] COEF45 = 16'h0028;
  localparam logic [15:0] COEF67 = 16'h002C;
  localparam logic [15:0] COMMIT = 16'h0030;
  localparam logic [1:0]  OKAY = 2'b00;

  // STATUS with CLIPPED low at nine lanes and REVISION 4
  localparam logic [31:0] STATUS_IDLE = 32'h0000_4009;
  localparam logic [31:0] CLIPPED = 32'h0000_0400;

  // At nine lanes a pixel counts at the edge that writes it into the output queue, 17 edges after the one
  // that accepts it, and m_axis_tvalid shows it right after that edge.
  localparam int COUNT_EDGE = 17;

  // Every node holds R' = 2 R, G' = G, B' = B - R, and the white level is 3000
  localparam logic [11:0] LEVEL = 12'd3000;

  // Pixels: none set the flag, the matrix clamps B to 0, the white level lowers G
  localparam int PLAIN = 0;
  localparam int MATRIX = 1;
  localparam int WHITE = 2;
  localparam int NO_PIXEL = 3;

  localparam int HOLD = 24;
  localparam int TIME_OUT = 400;
  localparam int BLANKING = 40;

  real period_ns = 0.833;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ctl_rst_n = 1'b0;
  logic        ctl_clk_out;

  logic [35:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic [35:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        m_axis_tuser;
  logic        m_axis_tlast;

  logic [15:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [15:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b1;

  logic [15:0] scan_out;

  ccm u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .ctl_clk_out    (ctl_clk_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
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
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  // Edge numbers: edge_now is the last rising edge of clk, and a value driven in the low phase after it is
  // taken by edge edge_now + 1, or by the next ctl_clk edge on AXI4-Lite
  longint edge_now = 0;
  longint control_edge_seen = -1;
  longint write_edge = -1;
  longint read_edge = -1;
  longint pixel_edge = -1;
  longint output_edge = -1;
  int     responses = 0;
  int     reads = 0;
  int     outputs = 0;
  logic [1:0]  last_bresp = '0;
  logic [33:0] last_read = '0;
  logic [35:0] last_output = '0;
  logic        output_before = 1'b0;
  int     errors = 0;
  int     checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR edge %0d: %s", edge_now, message);
  endtask

  // Run the clock
  initial begin : clock
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.833;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Count the edges, and note those that are also ctl_clk edges
  always @(posedge clk) begin
    edge_now++;
    #(period_ns / 4.0);
    if (ctl_clk_out === 1'b1) begin
      control_edge_seen = edge_now;
    end
  end

  // Note what the next rising edge takes, in the middle of the low phase
  // An AXI4-Lite handshake is at a ctl_clk edge, so the valids stay up through the clk edge between two of them.
  always @(negedge clk) begin
    #(period_ns / 4.0);
    if (s_axil_awvalid && s_axil_awready === 1'b1 && s_axil_wvalid && s_axil_wready === 1'b1) begin
      write_edge = edge_now + (control_edge_seen == edge_now ? 2 : 1);
    end
    if (s_axil_arvalid && s_axil_arready === 1'b1) begin
      read_edge = edge_now + (control_edge_seen == edge_now ? 2 : 1);
    end
    if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
      responses++;
      last_bresp = s_axil_bresp;
    end
    if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
      reads++;
      last_read = {s_axil_rresp, s_axil_rdata};
    end
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      pixel_edge = edge_now + 1;
    end
    if (m_axis_tvalid === 1'b1 && !output_before) begin
      output_edge = edge_now;
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      outputs++;
      last_output = m_axis_tdata;
    end
    output_before = m_axis_tvalid === 1'b1;
  end

  // Return in the low phase after rising edge target
  task automatic wait_edge(input longint target);
    if (edge_now >= target) begin
      fail($sformatf("edge %0d already past", target));
    end
    while (edge_now < target) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_count(ref int counter, input int count, input string what);
    int waited;
    waited = 0;
    while (counter < count && waited < TIME_OUT) begin
      @(negedge clk);
      waited++;
    end
    if (counter < count) begin
      fail($sformatf("no %s after %0d cycles", what, TIME_OUT));
    end
  endtask

  // Offer a write and wait for its response
  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes);
    int count;
    count = responses;
    write_edge = -1;
    @(negedge clk);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobes;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    while (write_edge < 0 || edge_now < write_edge) begin
      @(negedge clk);
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    wait_count(responses, count + 1, "write response");
    if (last_bresp !== OKAY) begin
      fail($sformatf("write of %04h answered %b", address, last_bresp));
    end
  endtask

  // Offer a read and return its data
  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    int count;
    count = reads;
    read_edge = -1;
    @(negedge clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (read_edge < 0 || edge_now < read_edge) begin
      @(negedge clk);
    end
    s_axil_arvalid = 1'b0;
    wait_count(reads, count + 1, "read data");
    if (last_read[33:32] !== OKAY) begin
      fail($sformatf("read of %04h answered %b", address, last_read[33:32]));
    end
    data = last_read[31:0];
  endtask

  // Check STATUS with CLIPPED as expected
  task automatic check_status(input bit clipped, input string when);
    logic [31:0] value;
    read_register(STATUS, value);
    checks++;
    if (value !== (STATUS_IDLE | (clipped ? CLIPPED : 32'd0))) begin
      fail($sformatf("%s: STATUS %08h, expected %08h", when, value, STATUS_IDLE | (clipped ? CLIPPED : 32'd0)));
    end
  endtask

  // Input and output of each pixel kind
  function automatic logic [35:0] pixel_in(input int kind);
    case (kind)
      MATRIX: return {12'd800, 12'd1000, 12'd1200};
      WHITE: return {12'd1500, 12'd3500, 12'd500};
      default: return {12'd1500, 12'd1000, 12'd500};
    endcase
  endfunction

  function automatic logic [35:0] pixel_out(input int kind);
    case (kind)
      MATRIX: return {12'd0, 12'd1000, 12'd2400};
      WHITE: return {12'd1000, LEVEL, 12'd1000};
      default: return {12'd1000, 12'd1000, 12'd1000};
    endcase
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      MATRIX: return "clamped pixel";
      WHITE: return "clipped pixel";
      PLAIN: return "plain pixel";
      default: return "no pixel";
    endcase
  endfunction

  // Offer one pixel, a frame of its own, so that edge accept takes it, and check its output edge and value
  task automatic send_pixel(input int kind, input longint accept);
    wait_edge(accept - 1);
    s_axis_tdata = pixel_in(kind);
    s_axis_tuser = 1'b1;
    s_axis_tlast = 1'b1;
    s_axis_tvalid = 1'b1;
    pixel_edge = -1;
    output_edge = -1;
    wait_edge(accept);
    s_axis_tvalid = 1'b0;
    if (pixel_edge != accept) begin
      fail($sformatf("%s accepted at %0d, planned for %0d", kind_name(kind), pixel_edge, accept));
    end
  endtask

  task automatic check_output(input int kind, input longint accept, input int count);
    wait_count(outputs, count + 1, "pixel output");
    if (output_edge != accept + COUNT_EDGE) begin
      fail($sformatf("%s accepted at %0d shown after edge %0d, expected after %0d", kind_name(kind), accept,
                     output_edge, accept + COUNT_EDGE));
    end
    if (last_output !== pixel_out(kind)) begin
      fail($sformatf("%s gave %09h, expected %09h", kind_name(kind), last_output, pixel_out(kind)));
    end
  endtask

  // Send one pixel now and wait for it to leave
  task automatic pass_pixel(input int kind);
    int count;
    longint accept;
    count = outputs;
    accept = edge_now + 2;
    send_pixel(kind, accept);
    check_output(kind, accept, count);
  endtask

  // Set CLIPPED to a known value through the ports
  task automatic prepare(input bit clipped);
    write_register(STATUS, CLIPPED, 4'b0010);
    if (clipped) begin
      pass_pixel(MATRIX);
    end
    check_status(clipped, "before the timed write");
  endtask

  // Offer a write of bit 10 with strobes and a read of STATUS so that both are taken at clear edge E, and a
  // pixel of kind so that it counts at E + offset; check the read and STATUS after the blanking that follows
  task automatic timed_clear(input bit preset, input int kind, input int offset, input logic [3:0] strobes);
    longint first;
    longint clear_edge;
    longint accept;
    int count;
    int response_count;
    int read_count;
    bit clearing;
    bit counted_before;
    bit expected_read;
    bit expected_after;
    int failed;
    logic [31:0] read_at_clear;
    string sign;
    string write_kind;
    string name;

    prepare(preset);
    clearing = strobes[1];
    sign = "+";
    write_kind = "unstrobed";
    if (offset < 0) begin
      sign = "-";
    end
    if (clearing) begin
      write_kind = "clearing";
    end
    name = $sformatf("%s at E%s%0d, %s write, CLIPPED %0d before", kind_name(kind), sign,
                     offset < 0 ? -offset : offset, write_kind, preset);
    failed = errors;

    // Pick the first ctl_clk edge that sees the two requests; the handshakes follow one ctl_clk cycle later
    first = edge_now + 24;
    if ((first - control_edge_seen) % 2 != 0) begin
      first++;
    end
    clear_edge = first + 2;
    accept = clear_edge + offset - COUNT_EDGE;
    count = outputs;
    response_count = responses;
    read_count = reads;

    // Send the pixel
    if (kind != NO_PIXEL) begin
      send_pixel(kind, accept);
    end

    // Offer the write and the read together
    wait_edge(first - 1);
    write_edge = -1;
    read_edge = -1;
    s_axil_awaddr = STATUS;
    s_axil_wdata = CLIPPED;
    s_axil_wstrb = strobes;
    s_axil_araddr = STATUS;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_arvalid = 1'b1;
    wait_edge(clear_edge);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    if (write_edge != clear_edge || read_edge != clear_edge) begin
      fail($sformatf("%s: write taken at %0d and read at %0d, planned for %0d", name, write_edge, read_edge,
                     clear_edge));
    end
    wait_count(responses, response_count + 1, "write response");
    wait_count(reads, read_count + 1, "read data");
    if (kind != NO_PIXEL) begin
      check_output(kind, accept, count);
    end

    // Judge the read at E and STATUS after blanking
    counted_before = kind != NO_PIXEL && kind != PLAIN && offset < 0;
    expected_read = preset || counted_before;
    if (clearing) begin
      expected_after = kind != NO_PIXEL && kind != PLAIN && offset >= 0;
    end else begin
      expected_after = preset || (kind != NO_PIXEL && kind != PLAIN);
    end
    read_at_clear = last_read[31:0];
    checks++;
    if (read_at_clear !== (STATUS_IDLE | (expected_read ? CLIPPED : 32'd0))) begin
      fail($sformatf("%s: read at E gave %08h, expected %08h", name, read_at_clear,
                     STATUS_IDLE | (expected_read ? CLIPPED : 32'd0)));
    end
    repeat (BLANKING) @(negedge clk);
    check_status(expected_after, name);
    if (errors == failed) begin
      $display("clipped: %s: read at E %0d, after %0d, as specified", name, read_at_clear[10], expected_after);
    end
  endtask

  initial begin : control
    logic [31:0] value;

    // Release both resets and read STATUS
    repeat (HOLD) @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    $display("clipped: resets released at edge %0d", edge_now);
    check_status(1'b0, "after the resets");

    // Load the same matrix into the eight nodes of a 2 x 2 x 2 grid
    write_register(COEF01, 32'h0000_0400, 4'hF);
    write_register(COEF23, 32'h0000_0000, 4'hF);
    write_register(COEF45, 32'h0000_0200, 4'hF);
    write_register(COEF67, 32'h0000_0E00, 4'hF);
    for (int node = 0; node < 8; node++) begin
      write_register(COMMIT, {4'd0, 4'(node >> 2), 4'((node >> 1) & 1), 4'(node & 1), 4'd0, 12'd512}, 4'hF);
    end
    write_register(GRID, 32'h0002_0202, 4'hF);
    write_register(CELL, 32'h000B_0808, 4'hF);
    write_register(CLIP, {20'd0, LEVEL}, 4'hF);
    write_register(CTRL, 32'h0000_0001, 4'hF);
    $display("clipped: grid loaded and engine enabled at edge %0d", edge_now);

    // Plain pixels leave the flag low, the others set it
    pass_pixel(PLAIN);
    check_status(1'b0, "after a plain pixel");
    pass_pixel(MATRIX);
    check_status(1'b1, "after a clamped pixel");
    write_register(STATUS, CLIPPED, 4'b0010);
    check_status(1'b0, "after a clear");
    pass_pixel(WHITE);
    check_status(1'b1, "after a clipped pixel");

    // A read and a clear at the same edge, with the flag set and no pixel, and with the strobe missing
    timed_clear(1'b1, NO_PIXEL, 0, 4'b0010);
    timed_clear(1'b1, NO_PIXEL, 0, 4'b1101);

    // A pixel at each edge around the clear, from the matrix and from the white clip
    for (int kind = MATRIX; kind <= WHITE; kind++) begin
      for (int offset = -2; offset <= 2; offset++) begin
        timed_clear(1'b0, kind, offset, 4'b0010);
      end
    end
    timed_clear(1'b1, MATRIX, 0, 4'b0010);
    timed_clear(1'b0, PLAIN, 0, 4'b0010);

    $display("clipped: %0d checks, %0d errors, %0d edges", checks, errors, edge_now);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin : watchdog
    #(period_ns * 200000);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
