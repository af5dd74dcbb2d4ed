// AXI4-Lite transfers withdrawn by a control reset

`timescale 1ns/1ps

module ccm_withdrawn_tb;

  // Register map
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

  // STATUS fields
  localparam logic [31:0] CORE_RESET = 32'h0000_0100;
  localparam logic [31:0] COMMIT_BUSY = 32'h0000_0200;
  localparam logic [31:0] CLIPPED = 32'h0000_0400;

  // Reset values of the registers that can be written
  localparam int WRITABLE = 9;
  logic [15:0] writable_address [WRITABLE] = '{GRID, CTRL, CELL, CLIP, COEF01, COEF23, COEF45, COEF67, COMMIT};
  logic [31:0] writable_reset [WRITABLE] = '{32'h000A_0C10, 32'h0, 32'h0009_0808, 32'h0000_0FFF, 32'h0, 32'h0, 32'h0,
                                             32'h0, 32'h0};

  // Grid of 2 x 2 x 2 nodes with every shift 0
  // A pixel of row 0 at column 1 or more with a luma above 0 then has both its x and z fractions at 255, so node
  // (1, 0, 1) carries 255/256 of each of those weights.
  localparam logic [31:0] GRID_SMALL = 32'h0002_0202;
  localparam logic [31:0] CELL_NARROW = 32'h0000_0000;
  localparam logic [3:0]  NODE_I = 4'd1;
  localparam logic [3:0]  NODE_J = 4'd0;
  localparam logic [3:0]  NODE_K = 4'd1;

  // Value of the ordinary write after each reset
  localparam logic [31:0] GRID_TRIAL = 32'h0003_0303;

  // Coefficients in s2.9
  // Every node rotates the channels (R' = G, G' = B, B' = R), and the withdrawn commit would halve them. Eight equal
  // corners interpolate to exactly their value, since each lerp adds (0 * f + 128) >>> 8 = 0.
  int rotation [9] = '{0, 512, 0, 0, 0, 512, 512, 0, 0};
  int halving [9] = '{256, 0, 0, 0, 256, 0, 0, 0, 256};

  // White levels: no clip, the withdrawn write's level, and the level that sets CLIPPED in the status run
  localparam logic [11:0] FULL_LEVEL = 12'd4095;
  localparam logic [11:0] WITHDRAWN_LEVEL = 12'd100;
  localparam logic [11:0] CLAMP_LEVEL = 12'd1000;

  // A control reset clears the AXI4-Lite outputs and the registers within 12 clk cycles
  localparam int CONTROL_LATEST = 12;

  // Handshake cycles in clk edges, on a free port with the core running
  // The readies rise after the first ctl_clk edge that sees the valids, the handshake is at the next one, and the
  // response valid rises right after the handshake.
  localparam longint READY_EDGES = 2;
  localparam longint HANDSHAKE_EDGES = 4;
  localparam longint RESPONSE_EDGES = 2;

  // Bench waits in clk cycles
  localparam int HOLD = 24;
  localparam int LEAD = 16;
  localparam int TRAIL = 40;
  localparam int TIME_OUT = 400;
  localparam int SHOWN = 30;

  real   period_ns = 1.0;
  string test = "write";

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

  ccm dut (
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

  // Cell as STATUS shows it
  int          lanes = 9;
  int          revision = 0;
  bit          has_clipped = 1'b0;
  logic [31:0] status_idle = '0;

  // Edge numbers: edge_now is the last rising edge of clk
  longint edge_now = 0;
  longint last_control_edge = -1;

  int errors = 0;
  int checks = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= SHOWN) begin
      $display("FAIL %s edge %0d: %s", test, edge_now, message);
    end else if (errors == SHOWN + 1) begin
      $display("FAIL %s: further failures counted only", test);
    end
  endfunction

  function automatic void check(input bit ok, input string message);
    checks++;
    if (!ok) begin
      fail(message);
    end
  endfunction

  // Run the clock
  initial begin : clock
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Take what the next rising edge will see, late in the low phase
  logic        next_write = 1'b0;
  logic        next_read = 1'b0;
  logic        next_response = 1'b0;
  logic        next_data = 1'b0;
  logic        next_write_ready = 1'b0;
  logic        next_read_ready = 1'b0;
  logic        next_valids = 1'b0;
  logic [1:0]  next_bresp = '0;
  logic [33:0] next_read_word = '0;
  logic        next_tvalid = 1'b0;
  logic        next_tready = 1'b0;
  logic [37:0] next_input = '0;
  logic        next_output = 1'b0;
  logic [37:0] next_output_word = '0;

  always @(negedge clk) begin
    #(period_ns / 4.0);
    next_write_ready = s_axil_awready === 1'b1 && s_axil_wready === 1'b1;
    next_read_ready = s_axil_arready === 1'b1;
    next_write = s_axil_awvalid && s_axil_wvalid && next_write_ready;
    next_read = s_axil_arvalid && next_read_ready;
    next_valids = s_axil_awvalid || s_axil_wvalid || s_axil_arvalid;
    next_response = s_axil_bvalid === 1'b1 && s_axil_bready;
    next_data = s_axil_rvalid === 1'b1 && s_axil_rready;
    next_bresp = s_axil_bresp;
    next_read_word = {s_axil_rresp, s_axil_rdata};
    next_tvalid = s_axis_tvalid;
    next_tready = s_axis_tready === 1'b1;
    next_input = {s_axis_tlast, s_axis_tuser, s_axis_tdata};
    next_output = m_axis_tvalid === 1'b1 && m_axis_tready;
    next_output_word = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
  end

  // Register port bookkeeping
  bit          watch = 1'b0;
  longint      write_edge = -1;
  longint      read_edge = -1;
  longint      response_edge = -1;
  longint      data_edge = -1;
  int          writes = 0;
  int          reads = 0;
  int          responses = 0;
  int          data_count = 0;
  int          waiting_writes = 0;
  int          waiting_reads = 0;
  logic [1:0]  last_bresp = '0;
  logic [33:0] last_read = '0;
  logic        bvalid_before = 1'b0;
  logic        rvalid_before = 1'b0;

  // Edges E1 and E2 of the withdrawn transfer, what E2 saw, and the windows in which the port must stay quiet
  longint      raised_edge = -1;
  longint      handshake_edge = -1;
  bit          withdrawn_write = 1'b0;
  logic        readies_at_withdrawn = 1'b0;
  logic        valids_at_withdrawn = 1'b1;
  bit          quiet = 1'b0;
  bit          held_low = 1'b0;

  task automatic note_control_edge();
    if (edge_now == handshake_edge) begin
      readies_at_withdrawn = withdrawn_write ? next_write_ready : next_read_ready;
      valids_at_withdrawn = next_valids;
    end
    if (!watch) begin
      return;
    end

    // Handshakes at this edge
    if (next_write) begin
      write_edge = edge_now;
      writes++;
      waiting_writes++;
    end
    if (next_read) begin
      read_edge = edge_now;
      reads++;
      waiting_reads++;
    end
    if (next_response) begin
      response_edge = edge_now;
      responses++;
      last_bresp = next_bresp;
      if (waiting_writes == 0) begin
        fail("write response taken with no write waiting for one");
      end else begin
        waiting_writes--;
      end
    end
    if (next_data) begin
      data_edge = edge_now;
      data_count++;
      last_read = next_read_word;
      if (waiting_reads == 0) begin
        fail("read data taken with no read waiting for it");
      end else begin
        waiting_reads--;
      end
    end

    // Write readies rise together
    if (s_axil_awready !== s_axil_wready) begin
      fail($sformatf("s_axil_awready %b and s_axil_wready %b differ", s_axil_awready, s_axil_wready));
    end
  endtask

  // Require every response valid to rise for a transfer of its own
  task automatic watch_responses();
    if (!watch) begin
      return;
    end
    if (s_axil_bvalid === 1'b1 && !bvalid_before && waiting_writes == 0) begin
      fail("s_axil_bvalid rose with no write accepted");
    end
    if (s_axil_rvalid === 1'b1 && !rvalid_before && waiting_reads == 0) begin
      fail("s_axil_rvalid rose with no read accepted");
    end
    if (quiet && (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)) begin
      fail($sformatf("s_axil_bvalid %b s_axil_rvalid %b between the withdrawal and the release", s_axil_bvalid,
                     s_axil_rvalid));
    end
    if (held_low && {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'd0) begin
      fail($sformatf("awready %b wready %b arready %b bvalid %b rvalid %b during the control reset",
                     s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
    end
    bvalid_before = s_axil_bvalid === 1'b1;
    rvalid_before = s_axil_rvalid === 1'b1;
  endtask

  // Pixel scoreboard
  // A frame takes the configuration that the run sets in mode_enable and mode_level at its tuser pixel.
  bit          score = 1'b0;
  bit          mode_enable = 1'b0;
  logic [11:0] mode_level = FULL_LEVEL;
  bit          frame_enable = 1'b0;
  logic [11:0] frame_level = FULL_LEVEL;
  logic [37:0] expected [$];
  longint      pixel_edge = -1;
  longint      frame_edges [$];
  int          pixels = 0;
  int          outputs = 0;
  int          pixels_before = 0;
  int          outputs_before = 0;
  bit          watch_tready = 1'b0;

  function automatic logic [35:0] corrected(input logic [35:0] pixel, input logic [11:0] level);
    int          channel [3];
    logic [35:0] result;
    for (int input_channel = 0; input_channel < 3; input_channel++) begin
      channel[input_channel] = int'(pixel[12 * input_channel +: 12]);
    end
    for (int row = 0; row < 3; row++) begin
      int sum;
      int value;
      sum = 256;
      for (int column = 0; column < 3; column++) begin
        sum += rotation[3 * row + column] * channel[column];
      end
      value = sum >>> 9;
      if (value < 0) begin
        value = 0;
      end
      if (value > 4095) begin
        value = 4095;
      end
      if (value > int'(level)) begin
        value = int'(level);
      end
      result[12 * row +: 12] = 12'(value);
    end
    return result;
  endfunction

  task automatic note_pixels();
    // Check the input ready pattern while pixels are offered
    // With fewer than nine lanes the ready is low exactly in the cycle after an accepted pixel, and a grid write
    // slot would lower it at some other edge.
    if (watch_tready && next_tvalid) begin
      bit ready_expected;
      ready_expected = lanes == 9 || pixel_edge != edge_now - 1;
      if (next_tready != ready_expected) begin
        fail($sformatf("s_axis_tready %b while pixels are offered, expected %b", next_tready, ready_expected));
      end
    end
    if (next_tvalid && next_tready) begin
      pixel_edge = edge_now;
    end

    // Score accepted pixels and outputs
    if (score && next_tvalid && next_tready) begin
      logic [35:0] want;
      if (next_input[36]) begin
        frame_enable = mode_enable;
        frame_level = mode_level;
        frame_edges.push_back(edge_now);
      end
      want = frame_enable ? corrected(next_input[35:0], frame_level) : next_input[35:0];
      expected.push_back({next_input[37:36], want});
      pixels++;
    end
    if (score && next_output) begin
      outputs++;
      if (expected.size() == 0) begin
        fail($sformatf("output %010h with no pixel in flight", next_output_word));
      end else begin
        logic [37:0] want;
        want = expected.pop_front();
        check(next_output_word === want, $sformatf("output %010h, expected %010h", next_output_word, want));
      end
    end
  endtask

  // Act on each rising edge a quarter period after it
  always @(posedge clk) begin
    edge_now++;
    #(period_ns / 4.0);
    if (ctl_clk_out === 1'b1) begin
      last_control_edge = edge_now;
      note_control_edge();
    end
    note_pixels();
    watch_responses();
  end

  // Offer pixels back to back while stream_on is set
  // frame_length 0 sends one frame of one line for as long as the stream runs. A pixel that is offered is held
  // until it is taken, even after the stream stops.
  bit stream_on = 1'b0;
  int frame_length = 1;
  int frame_index = 0;

  always @(negedge clk) begin
    #(period_ns / 8.0);
    if (s_axis_tvalid && pixel_edge == edge_now) begin
      s_axis_tvalid = 1'b0;
      s_axis_tuser = 1'b0;
      s_axis_tlast = 1'b0;
    end
    if (stream_on && !s_axis_tvalid) begin
      s_axis_tdata = {12'($urandom_range(3800, 200)), 12'($urandom_range(3800, 200)), 12'($urandom_range(3800, 200))};
      s_axis_tuser = frame_index == 0;
      s_axis_tlast = frame_length != 0 && frame_index == frame_length - 1;
      s_axis_tvalid = 1'b1;
      frame_index = s_axis_tlast ? 0 : frame_index + 1;
    end
  end

  // Waits, each returning in a low phase of clk
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_edge(input longint target);
    while (edge_now < target) begin
      @(negedge clk);
    end
  endtask

  task automatic after_control_edge();
    do begin
      @(negedge clk);
    end while (last_control_edge != edge_now);
  endtask

  // Start a stream whose pixels the ctl_clk edges accept, so that E2 takes one
  task automatic start_stream(input int length);
    do begin
      @(negedge clk);
    end while (last_control_edge != edge_now - 1);
    frame_length = length;
    frame_index = 0;
    pixels_before = pixels;
    outputs_before = outputs;
    stream_on = 1'b1;
    watch_tready = 1'b1;
  endtask

  task automatic stop_stream();
    stream_on = 1'b0;
  endtask

  // Send one pixel as a frame of its own
  task automatic send_pixel(input logic [35:0] pixel);
    int waited = 0;
    @(negedge clk);
    pixels_before = pixels;
    outputs_before = outputs;
    s_axis_tdata = pixel;
    s_axis_tuser = 1'b1;
    s_axis_tlast = 1'b1;
    s_axis_tvalid = 1'b1;
    while (s_axis_tvalid && waited < TIME_OUT) begin
      @(negedge clk);
      waited++;
    end
    check(!s_axis_tvalid, "pixel not accepted");
  endtask

  task automatic drain(input string what);
    int waited = 0;
    while ((s_axis_tvalid || expected.size() != 0) && waited < TIME_OUT) begin
      @(negedge clk);
      waited++;
    end
    watch_tready = 1'b0;
    check(expected.size() == 0, $sformatf("%0d pixels of %s never left", expected.size(), what));
    $display("withdrawn: %s: %0d pixels in and %0d out", what, pixels - pixels_before, outputs - outputs_before);
  endtask

  // Offer a write right after a ctl_clk edge and wait for its response
  // A timed write is held to the handshake cycles of a free port with the core running.
  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                input bit timed);
    longint offered;
    longint ready_edge;
    int     count;
    int     waited;
    after_control_edge();
    offered = edge_now;
    ready_edge = -1;
    count = responses;
    write_edge = -1;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobes;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    waited = 0;
    while (write_edge < 0 && waited < TIME_OUT) begin
      @(negedge clk);
      waited++;
      if (ready_edge < 0 && s_axil_awready === 1'b1 && s_axil_wready === 1'b1) begin
        ready_edge = last_control_edge;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    if (write_edge < 0) begin
      fail($sformatf("write of %04h not accepted", address));
      return;
    end
    waited = 0;
    while (responses == count && waited < TIME_OUT) begin
      @(negedge clk);
      waited++;
    end
    check(responses == count + 1, $sformatf("one response for the write of %04h, saw %0d", address,
                                            responses - count));
    check(last_bresp === OKAY, $sformatf("write of %04h answered %b", address, last_bresp));
    if (timed) begin
      check(ready_edge == offered + READY_EDGES && write_edge == offered + HANDSHAKE_EDGES &&
            response_edge == write_edge + RESPONSE_EDGES,
            $sformatf("write of %04h offered after %0d: readies after %0d, handshake %0d, response %0d", address,
                      offered, ready_edge, write_edge, response_edge));
      check(s_axil_awready === 1'b0 && s_axil_wready === 1'b0,
            $sformatf("write readies still high after the write of %04h", address));
    end
  endtask

  // Offer a read right after a ctl_clk edge and return its data
  task automatic read_register(input logic [15:0] address, output logic [31:0] data, input bit timed);
    longint offered;
    longint ready_edge;
    int     count;
    int     waited;
    after_control_edge();
    offered = edge_now;
    count = data_count;
    read_edge = -1;
    ready_edge = -1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    while (read_edge < 0 && waited < TIME_OUT) begin
      @(negedge clk);
      waited++;
      if (ready_edge < 0 && s_axil_arready === 1'b1) begin
        ready_edge = last_control_edge;
      end
    end
    s_axil_arvalid = 1'b0;
    data = 'x;
    if (read_edge < 0) begin
      fail($sformatf("read of %04h not accepted", address));
      return;
    end
    waited = 0;
    while (data_count == count && waited < TIME_OUT) begin
      @(negedge clk);
      waited++;
    end

    // Wait two ctl_clk cycles more, in which a second rvalid would show
    wait_cycles(4);
    check(data_count == count + 1, $sformatf("one rvalid for the read of %04h, saw %0d", address,
                                             data_count - count));
    check(last_read[33:32] === OKAY, $sformatf("read of %04h answered %b", address, last_read[33:32]));
    if (timed) begin
      check(ready_edge == offered + READY_EDGES && read_edge == offered + HANDSHAKE_EDGES &&
            data_edge == read_edge + RESPONSE_EDGES,
            $sformatf("read of %04h offered after %0d: ready after %0d, handshake %0d, data %0d", address, offered,
                      ready_edge, read_edge, data_edge));
    end
    data = last_read[31:0];
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] want, input string when);
    logic [31:0] value;
    read_register(address, value, 1'b0);
    check(value === want, $sformatf("%s: register %04h reads %08h, expected %08h", when, address, value, want));
  endtask

  // Read STATUS, with CLIPPED judged only where asked
  task automatic expect_status(input bit judge_clipped, input bit clipped, input string when);
    logic [31:0] value;
    logic [31:0] want;
    read_register(STATUS, value, 1'b0);
    want = status_idle | (clipped && has_clipped ? CLIPPED : 32'd0);
    if (!judge_clipped) begin
      value = value & ~CLIPPED;
      want = want & ~CLIPPED;
    end
    check(value === want, $sformatf("%s: STATUS reads %08h, expected %08h", when, value, want));
  endtask

  // Pack two coefficients into a staging word
  function automatic logic [31:0] pair(input int low, input int high);
    return {4'd0, 12'(high), 4'd0, 12'(low)};
  endfunction

  // Stage a matrix in COEF01 to COEF67 and return its coefficient 8
  task automatic stage(input bit halve, output logic [11:0] last_coefficient);
    int matrix [9];
    if (halve) begin
      matrix = halving;
    end else begin
      matrix = rotation;
    end
    write_register(COEF01, pair(matrix[0], matrix[1]), 4'hF, 1'b0);
    write_register(COEF23, pair(matrix[2], matrix[3]), 4'hF, 1'b0);
    write_register(COEF45, pair(matrix[4], matrix[5]), 4'hF, 1'b0);
    write_register(COEF67, pair(matrix[6], matrix[7]), 4'hF, 1'b0);
    last_coefficient = 12'(matrix[8]);
  endtask

  // Load the rotation into every node of the small grid and set the small grid up
  task automatic load_grid();
    logic [11:0] last_coefficient;
    stage(1'b0, last_coefficient);
    for (int node = 0; node < 8; node++) begin
      write_register(COMMIT, {4'd0, 4'(node >> 2), 4'((node >> 1) & 1), 4'(node & 1), 4'd0, last_coefficient},
                     4'hF, 1'b0);
    end
    set_registers(1'b0, FULL_LEVEL);
    $display("withdrawn: rotation loaded into the eight nodes of the 2 x 2 x 2 grid at edge %0d", edge_now);
  endtask

  task automatic set_registers(input bit enable, input logic [11:0] level);
    write_register(GRID, GRID_SMALL, 4'hF, 1'b0);
    write_register(CELL, CELL_NARROW, 4'hF, 1'b0);
    write_register(CLIP, {20'd0, level}, 4'hF, 1'b0);
    write_register(CTRL, {31'd0, enable}, 4'hF, 1'b0);
  endtask

  // Offer a transfer right after ctl_clk edge E0, find the edge E1 after which its readies are high, and half a
  // clk cycle after E1 drop its valids and assert ctl_rst_n together
  // The reset is released HOLD cycles after E1.
  task automatic withdraw(input string what, input bit is_write, input logic [15:0] address, input logic [31:0] data,
                          input logic [3:0] strobes, input bit stop_pixels);
    longint first;
    longint raised;
    int     waited;
    bit     ready;

    // Offer on an idle port
    after_control_edge();
    first = edge_now;
    check({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} === 5'd0,
          $sformatf("%s: port not idle at E0", what));
    check(waiting_writes == 0 && waiting_reads == 0, $sformatf("%s: a response is still due at E0", what));
    withdrawn_write = is_write;
    if (is_write) begin
      s_axil_awaddr = address;
      s_axil_wdata = data;
      s_axil_wstrb = strobes;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
    end else begin
      s_axil_araddr = address;
      s_axil_arvalid = 1'b1;
    end

    // Watch the readies after each ctl_clk edge
    raised = -1;
    waited = 0;
    while (raised < 0 && waited < TIME_OUT) begin
      @(negedge clk);
      waited++;
      ready = is_write ? s_axil_awready === 1'b1 && s_axil_wready === 1'b1 : s_axil_arready === 1'b1;
      if (last_control_edge == edge_now && ready) begin
        raised = edge_now;
      end
    end

    // Withdraw with the reset
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    ctl_rst_n = 1'b0;
    quiet = 1'b1;
    if (stop_pixels) begin
      stop_stream();
    end
    if (raised < 0) begin
      fail($sformatf("%s: readies never rose", what));
      raised = edge_now;
    end
    raised_edge = raised;
    handshake_edge = raised + 2;
    $display("withdrawn: %s offered after edge %0d (E0), readies high after %0d (E1), withdrawn with ctl_rst_n low half a cycle later, E2 is %0d",
             what, first, raised, handshake_edge);
    check(raised == first + READY_EDGES, $sformatf("%s: readies rose after %0d, expected after %0d", what, raised,
                                                   first + READY_EDGES));

    // E2 sees the readies high and the valids low, and no response may follow
    wait_edge(handshake_edge);
    check(readies_at_withdrawn === 1'b1 && valids_at_withdrawn === 1'b0,
          $sformatf("%s: E2 saw readies %b and valids %b, so the case was not reached", what, readies_at_withdrawn,
                    valids_at_withdrawn));

    // Hold the reset, with the port low once the reset has reached it
    wait_edge(raised + longint'(CONTROL_LATEST) + 1);
    held_low = 1'b1;
    wait_edge(raised + longint'(HOLD));
    held_low = 1'b0;
    quiet = 1'b0;
    ctl_rst_n = 1'b1;
    $display("withdrawn: %s: ctl_rst_n released after edge %0d", what, edge_now);
  endtask

  // Show the port working after a reset: registers at their reset values, then an ordinary write and read
  task automatic after_release(input string what);
    logic [31:0] value;
    for (int index = 0; index < WRITABLE; index++) begin
      expect_register(writable_address[index], writable_reset[index], $sformatf("after the reset of %s", what));
    end
    write_register(GRID, GRID_TRIAL, 4'hF, 1'b1);
    read_register(GRID, value, 1'b1);
    check(value === GRID_TRIAL, $sformatf("after the reset of %s: GRID reads %08h after writing %08h", what, value,
                                          GRID_TRIAL));
    $display("withdrawn: %s: registers at their reset values, then an ordinary write and read, at edge %0d", what,
             edge_now);
  endtask

  // Runs
  task automatic run_write();
    longint sampling_delay;
    int     late;
    bit     started;

    // A withdrawn CTRL.ENABLE = 1, with one-pixel frames accepted from before E0 to after the release
    // Every frame must pass unchanged, the frame of E2 and those after it included.
    mode_enable = 1'b0;
    start_stream(1);
    wait_cycles(LEAD);
    withdraw("write of CTRL.ENABLE = 1", 1'b1, CTRL, 32'h0000_0001, 4'hF, 1'b0);
    started = 1'b0;
    foreach (frame_edges[index]) begin
      started |= frame_edges[index] == handshake_edge;
    end
    check(started, "no frame started at E2");
    wait_cycles(TRAIL);
    stop_stream();
    drain("frames around the withdrawn CTRL write");
    after_release("the CTRL write");

    // A withdrawn CLIP write, seen by no frame
    // The frames enabled before the reset sample the white level at or after E2, and the old level and the
    // reset value are both 4095, so none may be clipped.
    set_registers(1'b1, FULL_LEVEL);
    mode_enable = 1'b1;
    mode_level = FULL_LEVEL;
    frame_edges.delete();
    start_stream(1);
    wait_cycles(LEAD);
    withdraw("write of CLIP = 100", 1'b1, CLIP, {20'd0, WITHDRAWN_LEVEL}, 4'hF, 1'b1);
    sampling_delay = lanes == 9 ? 16 : 17;
    late = 0;
    foreach (frame_edges[index]) begin
      if (frame_edges[index] + sampling_delay >= handshake_edge) begin
        late++;
      end
    end
    check(pixel_edge <= raised_edge, "a pixel was accepted after E1");
    check(late > 0, "no enabled frame samples its white level at or after E2");
    $display("withdrawn: %0d enabled frames sample their white level at or after E2", late);
    drain("frames around the withdrawn CLIP write");
    after_release("the CLIP write");
  endtask

  task automatic run_commit();
    logic [11:0] last_coefficient;
    logic [31:0] commit_word;

    // Stage the halving matrix for node (1, 0, 1), and run one long enabled frame across the withdrawn commit
    // The frame keeps its configuration through the control reset, so every pixel must show the rotation.
    set_registers(1'b1, FULL_LEVEL);
    stage(1'b1, last_coefficient);
    commit_word = {4'd0, NODE_K, NODE_J, NODE_I, 4'd0, last_coefficient};
    mode_enable = 1'b1;
    mode_level = FULL_LEVEL;
    start_stream(0);
    wait_cycles(LEAD);
    withdraw("COMMIT of node (1, 0, 1)", 1'b1, COMMIT, commit_word, 4'hF, 1'b0);
    wait_cycles(TRAIL);
    stop_stream();
    drain("the frame across the withdrawn COMMIT");
    expect_status(1'b0, 1'b0, "after the withdrawn COMMIT");
    after_release("the COMMIT");

    // Frames whose weight lies mostly on node (1, 0, 1)
    set_registers(1'b1, FULL_LEVEL);
    mode_enable = 1'b1;
    start_stream(32);
    wait_cycles(4 * 32);
    stop_stream();
    drain("frames on node (1, 0, 1) after the reset");
  endtask

  task automatic run_read();
    logic [31:0] value;

    // A withdrawn read of GRID, which holds another value than its reset one
    withdraw("read of GRID", 1'b0, GRID, 32'd0, 4'h0, 1'b0);
    read_register(GRID, value, 1'b0);
    check(value === writable_reset[0], $sformatf("first read after the reset gave GRID %08h, expected %08h", value,
                                                 writable_reset[0]));
    $display("withdrawn: first read after the reset gave GRID %08h", value);
    after_release("the GRID read");
  endtask

  task automatic run_status();
    // Set CLIPPED with a frame that the white level lowers
    set_registers(1'b1, CLAMP_LEVEL);
    mode_enable = 1'b1;
    mode_level = CLAMP_LEVEL;
    send_pixel({12'd2000, 12'd3000, 12'd500});
    drain("the clipped frame");
    write_register(CTRL, 32'd0, 4'hF, 1'b0);
    mode_enable = 1'b0;
    expect_status(1'b1, 1'b1, "after the clipped frame");
    if (!has_clipped) begin
      $display("withdrawn: STATUS has no CLIPPED flag in this cell, so only the port is judged");
    end

    // A withdrawn clearing write, and CLIPPED kept through the control reset
    withdraw("write of STATUS bit 10", 1'b1, STATUS, CLIPPED, 4'hF, 1'b0);
    expect_status(1'b1, 1'b1, "after the withdrawn clear and the control reset");
    after_release("the STATUS write");

    // An ordinary clear, to show that the withdrawn one would have been seen
    write_register(STATUS, CLIPPED, 4'hF, 1'b0);
    expect_status(1'b1, 1'b0, "after an ordinary clear");
  endtask

  initial begin : control
    logic [31:0] value;

    if (!$value$plusargs("test=%s", test)) begin
      test = "write";
    end
    $display("withdrawn: test %s", test);

    // Release both resets from power-up
    repeat (HOLD) @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    wait_cycles(CONTROL_LATEST + 4);
    watch = 1'b1;
    score = 1'b1;

    // Tell the cell from STATUS
    read_register(STATUS, value, 1'b0);
    lanes = int'(value[3:0]);
    revision = int'(value[15:12]);
    has_clipped = revision >= 4;
    status_idle = value & ~CLIPPED;
    check((value & (CORE_RESET | COMMIT_BUSY | CLIPPED)) == 0 && (lanes == 5 || lanes == 9),
          $sformatf("STATUS reads %08h after the resets", value));
    $display("withdrawn: STATUS %08h: LANES %0d, REVISION %0d, clk period %0.3f ns", value, lanes, revision,
             period_ns);

    load_grid();
    case (test)
      "write": run_write();
      "commit": run_commit();
      "read": run_read();
      "status": run_status();
      default: fail($sformatf("unknown test %s", test));
    endcase

    // Report
    wait_cycles(8);
    $display("withdrawn: %s: %0d checks, %0d errors, %0d writes, %0d reads, %0d pixels, %0d edges", test, checks,
             errors, writes, reads, pixels, edge_now);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin : watchdog
    #(period_ns * 100000.0);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
