// Bring-up bench for the top level

module ccm_smoke_tb #(
  parameter int LANES = 5
);

  localparam int LATENCY = LANES == 9 ? 17 : 18;
  localparam int GAP = LANES == 9 ? 1 : 2;
  localparam logic [31:0] STATUS_IDLE = 32'(LANES);

  // Register map
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] GRID = 16'h0004;
  localparam logic [15:0] CELL = 16'h0008;
  localparam logic [15:0] STATUS = 16'h000C;
  localparam logic [15:0] COEF01 = 16'h0020;
  localparam logic [15:0] COMMIT = 16'h0030;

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
  logic        s_axil_bready = 1'b0;
  logic [15:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;

  logic [15:0] scan_out;

  int errors = 0;
  int checks = 0;

  always #0.5 clk = ~clk;

  ccm #(
    .LANES (LANES)
  ) u_dut (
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

  // Count clk edges
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input string what, input logic ok);
    checks++;
    if (ok !== 1'b1) begin
      errors++;
      $display("FAIL %s (cycle %0d)", what, cycle);
    end
  endtask

  // Report a measured figure, then check it
  task automatic figure(input string what, input logic ok);
    $display("smoke: %s", what);
    check(what, ok);
  endtask

  // Control outputs that must never be unknown once the resets have passed
  logic watch_unknown = 1'b0;

  always @(posedge clk) begin
    if (watch_unknown) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_arready,
                      s_axil_rdata, s_axil_rresp, s_axil_rvalid, s_axis_tready, m_axis_tvalid,
                      ctl_clk_out})) begin
        errors++;
        $display("FAIL control output unknown at cycle %0d", cycle);
        watch_unknown <= 1'b0;
      end
    end
  end

  int handshake_cycle;
  int ready_cycle;
  int response_cycle;

  // Inputs change 0.1 ns after an edge and outputs are sampled at the edge, so the bench never
  // races the design.
  // Access a register on ctl_clk_out
  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input logic [1:0] response);
    logic [1:0] seen;
    @(posedge ctl_clk_out);
    #0.1;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    do begin
      @(posedge ctl_clk_out);
    end while (!(s_axil_awready && s_axil_wready));
    handshake_cycle = cycle;
    #0.1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    do begin
      @(posedge ctl_clk_out);
    end while (!s_axil_bvalid);
    response_cycle = cycle - 1;
    seen = s_axil_bresp;
    #0.1;
    s_axil_bready = 1'b0;
    check($sformatf("write %h response %b", address, seen), seen == response);
  endtask

  task automatic read(input logic [15:0] address, input logic [31:0] expected, input logic [1:0] response);
    logic [31:0] data;
    logic [1:0]  seen;
    @(posedge ctl_clk_out);
    #0.1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do begin
      @(posedge ctl_clk_out);
    end while (!s_axil_arready);
    ready_cycle = cycle - 1;
    #0.1;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    do begin
      @(posedge ctl_clk_out);
    end while (!s_axil_rvalid);
    data = s_axil_rdata;
    seen = s_axil_rresp;
    #0.1;
    s_axil_rready = 1'b0;
    check($sformatf("read %h gave %h %b, expected %h %b", address, data, seen, expected, response),
          data == expected && seen == response);
  endtask

  // Grid contents as loaded
  int node [16][12][10][9];

  function automatic int coefficient(input int i, input int j, input int k, input int n);
    if (n == 0 || n == 4 || n == 8) begin
      return 400 + 40 * i + 25 * j + 15 * k + 3 * n;
    end
    return -60 + 13 * i - 9 * j + 21 * k + 5 * n;
  endfunction

  task automatic load_node(input int i, input int j, input int k);
    logic [11:0] c [9];
    for (int n = 0; n < 9; n++) begin
      node[i][j][k][n] = coefficient(i, j, k, n);
      c[n] = 12'(node[i][j][k][n]);
    end
    for (int w = 0; w < 4; w++) begin
      write(COEF01 + 16'(4 * w), {4'd0, c[2 * w + 1], 4'd0, c[2 * w]}, 4'hF, 2'b00);
    end
    write(COMMIT, {4'(k), 4'(j), 4'(i), 4'd0, c[8]}, 4'hF, 2'b00);
  endtask

  // Reference arithmetic
  int nodes_x = 16;
  int nodes_y = 12;
  int nodes_z = 10;
  int shift_x = 8;
  int shift_y = 8;
  int shift_z = 9;
  logic enable = 1'b0;

  function automatic int lerp(input int a, input int b, input int f);
    return a + (((b - a) * f + 128) >>> 8);
  endfunction

  function automatic void locate(input int p, input int s, input int n, output int index, output int part);
    index = p >> s;
    part = ((p << 8) >> s) & 255;
    if (index > n - 2) begin
      index = n - 2;
      part = 255;
    end
  endfunction

  function automatic logic [35:0] reference(input logic [35:0] p, input int x, input int y);
    int r;
    int g;
    int b;
    int i;
    int j;
    int k;
    int fx;
    int fy;
    int fz;
    int c [9];
    int v [8];
    int o;
    logic [35:0] result;
    if (!enable) begin
      return p;
    end
    r = int'(p[11:0]);
    g = int'(p[23:12]);
    b = int'(p[35:24]);
    locate(x, shift_x, nodes_x, i, fx);
    locate(y, shift_y, nodes_y, j, fy);
    locate((r + 2 * g + b) >> 2, shift_z, nodes_z, k, fz);
    for (int n = 0; n < 9; n++) begin
      for (int d = 0; d < 8; d++) begin
        v[d] = node[i + d % 2][j + (d / 2) % 2][k + d / 4][n];
      end
      c[n] = lerp(lerp(lerp(v[0], v[1], fx), lerp(v[2], v[3], fx), fy),
                  lerp(lerp(v[4], v[5], fx), lerp(v[6], v[7], fx), fy), fz);
    end
    for (int ch = 0; ch < 3; ch++) begin
      o = (c[3 * ch] * r + c[3 * ch + 1] * g + c[3 * ch + 2] * b + 256) >>> 9;
      if (o < 0) begin
        o = 0;
      end else if (o > 4095) begin
        o = 4095;
      end
      result[12 * ch +: 12] = 12'(o);
    end
    return result;
  endfunction

  // Expected outputs in order
  logic [37:0] expected [$];
  int          accepted [$];
  int          latency_seen = -1;
  int          outputs = 0;
  int          column = 0;
  int          row = 0;

  // Take outputs and compare
  logic running = 1'b0;

  always @(posedge clk) begin
    if (running && m_axis_tvalid && m_axis_tready) begin
      outputs++;
      if (expected.size() == 0) begin
        errors++;
        $display("FAIL output with nothing expected at cycle %0d", cycle);
      end else begin
        logic [37:0] want;
        want = expected.pop_front();
        check($sformatf("pixel %0d gave %h, expected %h", outputs, {m_axis_tlast, m_axis_tuser, m_axis_tdata}, want),
              {m_axis_tlast, m_axis_tuser, m_axis_tdata} == want);
      end
    end
  end

  // A stalled output holds its values
  logic [37:0] held;
  logic        stalled = 1'b0;

  always @(posedge clk) begin
    if (running && stalled) begin
      check("stalled output held", m_axis_tvalid === 1'b1 && {m_axis_tlast, m_axis_tuser, m_axis_tdata} === held);
    end
    stalled <= running && m_axis_tvalid && !m_axis_tready;
    held <= {m_axis_tlast, m_axis_tuser, m_axis_tdata};
  end

  // Write responses counted, to see a dropped one
  int responses = 0;

  always @(posedge ctl_clk_out) begin
    if (s_axil_bvalid && s_axil_bready) begin
      responses <= responses + 1;
    end
  end

  // Latency of the first pixel into an empty queue
  logic measure = 1'b0;
  int   measure_start = 0;

  always @(posedge clk) begin
    if (measure && m_axis_tvalid) begin
      latency_seen = cycle - measure_start - 1;
      measure = 1'b0;
    end
  end

  // Pixel source, with the half-rate rule checked at every handshake
  logic accepted_last = 1'b0;

  always @(posedge clk) begin
    if (running && accepted_last && LANES < 9) begin
      check("s_axis_tready low after an accepted pixel", s_axis_tready == 1'b0);
    end
    accepted_last <= s_axis_tvalid && s_axis_tready;
  end

  // Drive a pixel just after the current edge and wait for its handshake
  task automatic send(input logic [35:0] p, input logic first, input logic last);
    #0.1;
    s_axis_tdata = p;
    s_axis_tuser = first;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    do begin
      @(posedge clk);
    end while (!s_axis_tready);
    if (first) begin
      column = 0;
      row = 0;
    end
    expected.push_back({last, first, reference(p, column, row)});
    accepted.push_back(cycle);
    if (!measure && latency_seen < 0) begin
      measure = 1'b1;
      measure_start = cycle;
    end
    if (last) begin
      column = 0;
      row++;
    end else begin
      column++;
    end
  endtask

  task automatic pause();
    #0.1;
    s_axis_tvalid = 1'b0;
  endtask

  task automatic drain();
    pause();
    repeat (40) @(posedge clk);
    check($sformatf("all %0d outputs taken", outputs), expected.size() == 0);
  endtask

  task automatic frame(input int width, input int height);
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        send({12'($urandom_range(4095)), 12'($urandom_range(4095)), 12'($urandom_range(4095))},
             x == 0 && y == 0, x == width - 1);
      end
    end
    pause();
  endtask

  // Handshake a write and leave its response
  task automatic post(input logic [15:0] address, input logic [31:0] data);
    @(posedge ctl_clk_out);
    #0.1;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    do begin
      @(posedge ctl_clk_out);
    end while (!(s_axil_awready && s_axil_wready));
    #0.1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
  endtask

  // Set a node to new values in the table and stage all but its committing word
  task automatic stage_node(input int i, input int j, input int k, input int offset, output logic [31:0] last);
    logic [11:0] c [9];
    for (int n = 0; n < 9; n++) begin
      node[i][j][k][n] = coefficient(i, j, k, n) + offset;
      c[n] = 12'(node[i][j][k][n]);
    end
    for (int w = 0; w < 4; w++) begin
      write(COEF01 + 16'(4 * w), {4'd0, c[2 * w + 1], 4'd0, c[2 * w]}, 4'hF, 2'b00);
    end
    last = {4'(k), 4'(j), 4'(i), 4'd0, c[8]};
  endtask

  task automatic configure();
    write(GRID, 32'h0003_0304, 4'hF, 2'b00);
    write(CELL, 32'h000A_0001, 4'hF, 2'b00);
    write(CTRL, 32'h0000_0001, 4'hF, 2'b00);
    nodes_x = 4;
    nodes_y = 3;
    nodes_z = 3;
    shift_x = 1;
    shift_y = 0;
    shift_z = 10;
    enable = 1'b1;
  endtask

  task automatic defaults();
    nodes_x = 16;
    nodes_y = 12;
    nodes_z = 10;
    shift_x = 8;
    shift_y = 8;
    shift_z = 9;
    enable = 1'b0;
  endtask

  int rise;
  int start;
  int count;
  logic [31:0] word;

  initial begin
    // Power up with both resets asserted
    $display("smoke: power-up with both resets asserted");
    repeat (12) @(posedge clk);
    #0.4;
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    rise = cycle;
    while (!s_axis_tready) begin
      @(posedge clk);
    end
    figure($sformatf("s_axis_tready rose %0d cycles after rst_n", cycle - rise), cycle - rise >= 3 && cycle - rise <= 6);
    repeat (12) @(posedge clk);
    watch_unknown = 1'b1;
    running = 1'b1;
    check("control outputs known after the release of both resets",
          !$isunknown({s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_arready, s_axil_rdata,
                       s_axil_rresp, s_axil_rvalid, s_axis_tready, m_axis_tvalid, ctl_clk_out}));

    // Reset values and register rules
    $display("smoke: registers");
    read(CTRL, 32'h0000_0000, 2'b00);
    read(GRID, 32'h000A_0C10, 2'b00);
    read(CELL, 32'h0009_0808, 2'b00);
    read(STATUS, STATUS_IDLE, 2'b00);
    write(GRID, 32'h0000_0001, 4'hF, 2'b00);
    read(GRID, 32'h0002_0202, 2'b00);
    write(GRID, 32'hFFFF_FF1F, 4'h1, 2'b00);
    read(GRID, 32'h0002_0210, 2'b00);
    write(CELL, 32'h000F_0F0F, 4'hF, 2'b00);
    read(CELL, 32'h000B_0B0B, 2'b00);
    write(16'h0010, 32'h1234_5678, 4'hF, 2'b10);
    read(16'h0010, 32'h0000_0000, 2'b10);
    write(STATUS, 32'hFFFF_FFFF, 4'hF, 2'b00);
    write(COMMIT, 32'h0C00_0123, 4'hF, 2'b10);
    read(COMMIT, 32'h0C00_0123, 2'b00);
    write(COEF01 + 16'h0004, 32'hFFFF_FFFF, 4'h6, 2'b00);
    read(COEF01 + 16'h0004, 32'h00FF_0F00, 2'b00);

    // Bypass frame
    $display("smoke: bypass frame");
    frame(4, 2);
    drain();
    figure($sformatf("latency %0d cycles", latency_seen), latency_seen == LATENCY);

    // Load a 4 x 3 x 3 grid
    $display("smoke: loading 36 nodes");
    for (int k = 0; k < 3; k++) begin
      for (int j = 0; j < 3; j++) begin
        for (int i = 0; i < 4; i++) begin
          load_node(i, j, k);
        end
      end
    end
    write(GRID, 32'h0003_0304, 4'hF, 2'b00);
    write(CELL, 32'h000A_0001, 4'hF, 2'b00);
    write(CTRL, 32'h0000_0001, 4'hF, 2'b00);
    nodes_x = 4;
    nodes_y = 3;
    nodes_z = 3;
    shift_x = 1;
    shift_y = 0;
    shift_z = 10;
    enable = 1'b1;

    // A corner pixel worked by hand: node (0, 0, 0) and (0, 0, 1) at fraction 128
    $display("smoke: corrected frames");
    send({12'd512, 12'd512, 12'd512}, 1'b1, 1'b0);
    check("hand-worked pixel", reference({12'd512, 12'd512, 12'd512}, 0, 0) == {12'd399, 12'd362, 12'd325});
    send({12'd0, 12'd4095, 12'd0}, 1'b0, 1'b1);
    frame(8, 3);
    frame(8, 3);
    drain();

    // Disable again; the last frame must pass unchanged
    write(CTRL, 32'h0000_0000, 4'hF, 2'b00);
    enable = 1'b0;
    frame(5, 2);
    drain();

    // Core reset alone
    $display("smoke: core reset alone");
    @(posedge clk);
    #0.4;
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    read(STATUS, STATUS_IDLE | 32'h0000_0100, 2'b00);
    @(posedge clk);
    #0.4;
    rst_n = 1'b1;
    rise = cycle;
    while (!s_axis_tready) begin
      @(posedge clk);
    end
    figure($sformatf("s_axis_tready rose %0d cycles after rst_n", cycle - rise), cycle - rise >= 3 && cycle - rise <= 6);
    read(STATUS, STATUS_IDLE, 2'b00);
    read(GRID, 32'h0003_0304, 2'b00);
    frame(3, 1);
    drain();

    // Full rate with the output always ready
    $display("smoke: input rate");
    configure();
    accepted.delete();
    frame(32, 2);
    drain();
    figure($sformatf("64 pixels accepted in %0d cycles", accepted[63] - accepted[0]), accepted[63] - accepted[0] == 63 * GAP);

    // Output stalls
    $display("smoke: backpressure");
    fork
      frame(16, 3);
      begin
        repeat (40) @(posedge clk);
        #0.1;
        m_axis_tready = 1'b0;
        repeat (80) @(posedge clk);
        repeat (300) begin
          @(posedge clk);
          #0.1;
          m_axis_tready = ($urandom_range(9) < 3);
        end
        m_axis_tready = 1'b1;
      end
    join
    drain();

    // Start frames at and just before a CTRL write handshake
    // The bench looks into the register block to find the edge at which awready rises.
    $display("smoke: configuration write at a frame start");
    for (int early = 0; early < 2; early++) begin
      fork
        write(CTRL, {31'd0, early[0]}, 4'hF, 2'b00);
        begin
          do begin
            @(posedge clk);
          end while (!(u_dut.u_csr.write_start && u_dut.control_edge));
          start = cycle;
          if (early == 0) begin
            @(posedge clk);
          end
          enable = 1'b0;
          send({12'd100, 12'd2000, 12'd3000}, 1'b1, 1'b0);
          check($sformatf("frame start %0d edges after awready rose", accepted[$] - start), accepted[$] - start == 2 - early);
          enable = early[0];
          frame(3, 1);
        end
      join
      drain();
    end
    write(CTRL, 32'h0000_0001, 4'hF, 2'b00);
    enable = 1'b1;

    // Grid commit while pixels flow, same values
    $display("smoke: commit in a frame");
    fork
      frame(16, 3);
      begin
        repeat (20) @(posedge clk);
        load_node(1, 1, 1);
        figure($sformatf("commit response %0d clk cycles after its handshake", response_cycle - handshake_cycle),
               response_cycle - handshake_cycle <= 14);
        load_node(2, 1, 0);
      end
    join
    drain();

    // Committing word during a core reset waits for its release
    $display("smoke: commit during a core reset");
    stage_node(0, 0, 0, 7, word);
    @(posedge clk);
    #0.4;
    rst_n = 1'b0;
    running = 1'b0;
    repeat (8) @(posedge clk);
    count = responses;
    fork
      write(COMMIT, word, 4'hF, 2'b00);
      begin
        repeat (30) @(posedge clk);
        check("no commit response during a core reset", responses == count);
        check("committing word not taken during a core reset", s_axil_awvalid === 1'b1);
        #0.4;
        rst_n = 1'b1;
      end
    join
    check("commit response after the core reset", responses == count + 1);
    running = 1'b1;
    frame(8, 3);
    drain();

    // Core reset right after the committing word; the write is made after the release
    $display("smoke: core reset during a commit");
    stage_node(2, 2, 1, 3, word);
    count = responses;
    post(COMMIT, word);
    #0.3;
    rst_n = 1'b0;
    running = 1'b0;
    repeat (20) @(posedge clk);
    check("no commit response before the core reset ends", responses == count && s_axil_bvalid === 1'b0);
    #0.4;
    rst_n = 1'b1;
    s_axil_bready = 1'b1;
    repeat (30) @(posedge clk);
    #0.1;
    s_axil_bready = 1'b0;
    check("commit response after the core reset", responses == count + 1);
    running = 1'b1;
    frame(8, 3);
    drain();

    // Control reset while a commit waits for its write
    $display("smoke: control reset during a commit");
    stage_node(1, 0, 0, -5, word);
    count = responses;
    post(COMMIT, word);
    #0.3;
    ctl_rst_n = 1'b0;
    repeat (30) @(posedge clk);
    #0.4;
    ctl_rst_n = 1'b1;
    check("response of the commit dropped", responses == count && s_axil_bvalid === 1'b0);
    repeat (12) @(posedge clk);
    read(GRID, 32'h000A_0C10, 2'b00);
    read(COEF01, 32'h0000_0000, 2'b00);
    defaults();
    configure();
    frame(8, 3);
    drain();

    // Control reset alone in a frame; the frame keeps its configuration
    $display("smoke: control reset in a frame");
    fork
      frame(16, 3);
      begin
        repeat (30) @(posedge clk);
        #0.4;
        ctl_rst_n = 1'b0;
        repeat (16) @(posedge clk);
        #0.4;
        ctl_rst_n = 1'b1;
        rise = cycle;
        read(CTRL, 32'h0000_0000, 2'b00);
        figure($sformatf("s_axil_arready rose %0d cycles after ctl_rst_n", ready_cycle - rise), ready_cycle - rise <= 12);
      end
    join
    drain();
    defaults();
    frame(4, 2);
    drain();

    // Both resets in a frame
    $display("smoke: both resets in a frame");
    configure();
    fork
      frame(16, 3);
      begin
        repeat (30) @(posedge clk);
        #0.4;
        rst_n = 1'b0;
        ctl_rst_n = 1'b0;
        running = 1'b0;
        repeat (8) @(posedge clk);
        expected.delete();
        defaults();
        repeat (12) @(posedge clk);
        check("ctl_clk_out stopped low", ctl_clk_out === 1'b0);
        check("pixel ports idle during both resets", s_axis_tready === 1'b0 && m_axis_tvalid === 1'b0);
        check("register port idle during both resets",
              s_axil_awready === 1'b0 && s_axil_arready === 1'b0 && s_axil_bvalid === 1'b0 && s_axil_rvalid === 1'b0);
        #0.4;
        rst_n = 1'b1;
        ctl_rst_n = 1'b1;
        rise = cycle;
        repeat (4) @(posedge clk);
        running = 1'b1;
      end
      begin
        @(negedge ctl_rst_n);
        @(posedge ctl_rst_n);
        read(GRID, 32'h000A_0C10, 2'b00);
        figure($sformatf("s_axil_arready rose %0d cycles after both resets", ready_cycle - rise), ready_cycle - rise <= 12);
      end
    join
    drain();

    $display("smoke: %0d checks, %0d passed, %0d failed", checks, checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "SMOKE FAIL");
    end
    $display("SMOKE PASS");
    $finish;
  end

  // Stop a hung run
  initial begin
    #200000;
    $fatal(1, "SMOKE FAIL: time-out");
  end

endmodule
