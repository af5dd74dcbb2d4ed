// Four-state reset bench

module ccm_reset_tb;

  // Register map
  localparam logic [15:0] GRID = 16'h0004;
  localparam logic [31:0] GRID_RESET = 32'h000A0C10;
  localparam logic [31:0] GRID_TRIAL = 32'h00050505;

  // Release times from the interface description, in clk cycles
  localparam int READY_EARLIEST = 3;
  localparam int READY_LATEST = 6;
  localparam int CONTROL_LATEST = 12;

  // Settling times after an assertion, in clk cycles
  // The control clock stops from the fourth edge, after two synchronizer stages, the phase
  // register and the gate latch. The control reset passes four more registers than the core reset.
  localparam int CLOCK_STOP = 4;
  localparam int CORE_SETTLE = 6;
  localparam int CONTROL_SETTLE = 10;

  // Bench waits and reset lengths
  localparam int OUTPUT_WAIT = 40;
  localparam int HOLD = 24;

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

  always #0.5 clk = ~clk;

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

  // Count clk edges
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int errors = 0;
  int checks = 0;

  // Count a failure of a monitor, reporting the first few
  localparam int SHOWN = 20;
  int            shown = 0;

  function automatic void fail(input string what);
    errors++;
    shown++;
    if (shown <= SHOWN) begin
      $display("FAIL %s (cycle %0d)", what, cycle);
    end else if (shown == SHOWN + 1) begin
      $display("FAIL further monitor failures counted only");
    end
  endfunction

  task automatic check(input string what, input logic ok);
    checks++;
    if (ok !== 1'b1) begin
      errors++;
      $display("FAIL %s (cycle %0d)", what, cycle);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Control outputs, sampled in the high phase of clk so that a gated clock is seen
  // scan_out is left out: in the functional mode it carries the last register of
  // each chain, a data register without reset, and has no defined value.
  logic [13:0] control;
  logic [13:0] unknown_seen = '0;
  logic        watch_known = 1'b0;

  assign control = {s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, s_axil_awready,
                    s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid,
                    s_axil_rresp, ctl_clk_out};

  always @(posedge clk) begin
    #0.25;
    // Report each output the first time it is unknown, and count every unknown cycle
    if (watch_known && $isunknown(control)) begin
      logic [13:0] unknown;
      errors++;
      for (int n = 0; n < 14; n++) begin
        unknown[n] = $isunknown(control[n]);
      end
      if ((unknown & ~unknown_seen) != '0) begin
        $display("FAIL control output unknown: tready %b tvalid %b tuser %b tlast %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b ctl_clk_out %b (cycle %0d)",
                 s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, s_axil_awready, s_axil_wready,
                 s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp, ctl_clk_out,
                 cycle);
        unknown_seen = unknown_seen | unknown;
      end
    end
  end

  // Watch the control clock period
  // A rise is counted only from a known low, so that the unknown clock of power-up is left out.
  realtime last_rise = -1.0;
  logic    clock_low = 1'b0;
  int      rises = 0;
  int      short_periods = 0;

  always @(ctl_clk_out) begin
    if (ctl_clk_out === 1'b1 && clock_low) begin
      if (last_rise >= 0.0 && $realtime - last_rise < 1.5) begin
        short_periods++;
        fail($sformatf("ctl_clk_out rose %0.3f ns after its previous rise", $realtime - last_rise));
      end
      last_rise = $realtime;
      rises++;
    end
    clock_low = ctl_clk_out === 1'b0;
  end

  // Require the control clock low while both resets are held
  logic watch_stopped = 1'b0;

  always @(posedge clk) begin
    #0.25;
    if (watch_stopped && ctl_clk_out !== 1'b0) begin
      fail($sformatf("ctl_clk_out %b while both resets are held", ctl_clk_out));
    end
  end

  // Pixel ports held low during a core reset
  logic watch_pixel_reset = 1'b0;

  always @(posedge clk) begin
    #0.25;
    if (watch_pixel_reset && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
      fail($sformatf("s_axis_tready %b m_axis_tvalid %b during the core reset", s_axis_tready, m_axis_tvalid));
    end
  end

  // AXI4-Lite ready and valid held low during a control reset
  logic watch_control_reset = 1'b0;

  always @(posedge clk) begin
    #0.25;
    if (watch_control_reset && {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'd0) begin
      fail($sformatf("awready %b wready %b arready %b bvalid %b rvalid %b during the control reset",
                     s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
    end
  end

  // Score the pixels
  // The engine stays disabled, so every pixel leaves unchanged. Outputs are left unscored
  // while a core reset clears the pixels in flight.
  logic [37:0] expected [$];
  logic        score = 1'b0;
  int          outputs = 0;

  always @(posedge clk) begin
    if (score && s_axis_tvalid && s_axis_tready === 1'b1) begin
      expected.push_back({s_axis_tlast, s_axis_tuser, s_axis_tdata});
    end
    if (score && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      outputs++;
      if (expected.size() == 0) begin
        fail($sformatf("output %h with no pixel in flight", {m_axis_tlast, m_axis_tuser, m_axis_tdata}));
      end else begin
        logic [37:0] want;
        want = expected.pop_front();
        check($sformatf("output %h, expected %h", {m_axis_tlast, m_axis_tuser, m_axis_tdata}, want),
              {m_axis_tlast, m_axis_tuser, m_axis_tdata} === want);
      end
    end
  end

  // Send one pixel and wait for its handshake
  task automatic send(input logic [35:0] pixel, input logic first, input logic last);
    int waited = 0;
    #0.1;
    s_axis_tdata = pixel;
    s_axis_tuser = first;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    do begin
      @(posedge clk);
      waited++;
    end while (s_axis_tready !== 1'b1 && waited < OUTPUT_WAIT);
    check("pixel accepted", s_axis_tready === 1'b1);
    #0.1;
    s_axis_tvalid = 1'b0;
  endtask

  // Send one pixel and require exactly one output for it
  task automatic send_one(input logic [35:0] pixel);
    int earlier;
    earlier = outputs;
    send(pixel, 1'b1, 1'b1);
    wait_cycles(OUTPUT_WAIT);
    check($sformatf("one output for one pixel, saw %0d", outputs - earlier), outputs - earlier == 1);
    check("no pixel left in flight", expected.size() == 0);
  endtask

  // Offer pixels for a number of cycles, taking what the input accepts
  task automatic stream(input int length);
    for (int n = 0; n < length; n++) begin
      #0.1;
      s_axis_tdata = {12'($urandom_range(4095)), 12'($urandom_range(4095)), 12'($urandom_range(4095))};
      s_axis_tuser = n == 0;
      s_axis_tlast = n % 8 == 7;
      s_axis_tvalid = 1'b1;
      @(posedge clk);
    end
    #0.1;
    s_axis_tvalid = 1'b0;
  endtask

  // Register accesses on ctl_clk_out, each bounded in time
  task automatic write(input logic [15:0] address, input logic [31:0] data);
    int waited = 0;
    @(posedge ctl_clk_out);
    #0.1;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    do begin
      @(posedge ctl_clk_out);
      waited++;
    end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && waited < OUTPUT_WAIT);
    check($sformatf("write %h accepted", address), s_axil_awready === 1'b1 && s_axil_wready === 1'b1);
    #0.1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    waited = 0;
    do begin
      @(posedge ctl_clk_out);
      waited++;
    end while (s_axil_bvalid !== 1'b1 && waited < OUTPUT_WAIT);
    check($sformatf("write %h response %b", address, s_axil_bresp), s_axil_bvalid === 1'b1 && s_axil_bresp === 2'b00);
    #0.1;
    s_axil_bready = 1'b0;
  endtask

  task automatic read(input logic [15:0] address, input logic [31:0] want);
    int waited = 0;
    @(posedge ctl_clk_out);
    #0.1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do begin
      @(posedge ctl_clk_out);
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < OUTPUT_WAIT);
    check($sformatf("read %h accepted", address), s_axil_arready === 1'b1);
    if (waited > 2) begin
      $display("reset: read of %h waited %0d ctl_clk cycles for s_axil_arready", address, waited);
    end
    #0.1;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge ctl_clk_out);
      waited++;
    end while (s_axil_rvalid !== 1'b1 && waited < OUTPUT_WAIT);
    check($sformatf("read %h gave %h %b, expected %h 00", address, s_axil_rdata, s_axil_rresp, want),
          s_axil_rvalid === 1'b1 && s_axil_rdata === want && s_axil_rresp === 2'b00);
    #0.1;
    s_axil_rready = 1'b0;
  endtask

  // Count the clk edges from a reset release to the rise of s_axis_tready
  task automatic ready_after_release(input string which);
    int waited = 0;
    do begin
      @(posedge clk);
      #0.25;
      waited++;
    end while (s_axis_tready !== 1'b1 && waited <= READY_LATEST);
    $display("reset: s_axis_tready high %0d cycles after %s", waited, which);
    check($sformatf("s_axis_tready rises %0d to %0d cycles after %s", READY_EARLIEST, READY_LATEST, which),
          waited >= READY_EARLIEST && waited <= READY_LATEST);
  endtask

  // Count the control clock rises over a window
  task automatic clock_running(input string during);
    int earlier;
    @(negedge clk);
    earlier = rises;
    repeat (16) @(negedge clk);
    $display("reset: %0d ctl_clk_out rises in 16 clk cycles during %s", rises - earlier, during);
    check($sformatf("ctl_clk_out at 500 MHz during %s", during), rises - earlier == 8);
  endtask

  int released_outputs;

  initial begin
    $display("reset: power-up with both resets asserted");
    wait_cycles(CLOCK_STOP);
    watch_stopped = 1'b1;
    wait_cycles(HOLD - CLOCK_STOP);
    check("ctl_clk_out low during the joint reset", ctl_clk_out === 1'b0 && rises == 0);
    check("s_axis_tready low during the joint reset", s_axis_tready === 1'b0);
    check("m_axis_tvalid low during the joint reset", m_axis_tvalid === 1'b0);

    // Release both together
    #0.2;
    watch_stopped = 1'b0;
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    $display("reset: both resets released together at cycle %0d", cycle);
    ready_after_release("the joint release");
    wait_cycles(CONTROL_LATEST - READY_LATEST);
    watch_known = 1'b1;
    check("m_axis_tvalid low after the joint release", m_axis_tvalid === 1'b0);
    check("AXI4-Lite idle after the joint release",
          {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} === 5'd0);
    clock_running("normal operation");
    score = 1'b1;
    send_one(36'h123456789);
    read(GRID, GRID_RESET);
    write(GRID, GRID_TRIAL);
    read(GRID, GRID_TRIAL);

    // Core reset alone, in mid-traffic
    $display("reset: core reset alone, with pixels in flight");
    fork
      stream(12);
    join_none
    wait_cycles(8);
    #0.2;
    rst_n = 1'b0;
    score = 1'b0;
    expected.delete();
    wait_cycles(CORE_SETTLE);
    watch_pixel_reset = 1'b1;
    fork
      clock_running("the core reset");
      read(GRID, GRID_TRIAL);
    join
    wait_cycles(4);
    watch_pixel_reset = 1'b0;
    #0.2;
    rst_n = 1'b1;
    $display("reset: core reset released at cycle %0d", cycle);
    score = 1'b1;
    released_outputs = outputs;
    ready_after_release("the core reset");
    wait_cycles(OUTPUT_WAIT);
    check($sformatf("no output without a pixel after the core reset, saw %0d", outputs - released_outputs),
          outputs == released_outputs);
    send_one(36'hFEDCBA987);

    // Control reset alone, in mid-traffic
    $display("reset: control reset alone, with pixels flowing");
    fork
      stream(40);
    join_none
    wait_cycles(6);
    #0.2;
    ctl_rst_n = 1'b0;
    wait_cycles(CONTROL_SETTLE);
    watch_control_reset = 1'b1;

    // Offer a read that must wait for the release, and then return the reset value
    fork
      read(GRID, GRID_RESET);
    join_none
    clock_running("the control reset");
    wait_cycles(4);
    watch_control_reset = 1'b0;
    #0.2;
    ctl_rst_n = 1'b1;
    $display("reset: control reset released at cycle %0d", cycle);
    wait fork;
    wait_cycles(OUTPUT_WAIT);
    check("every pixel of the stream left once", expected.size() == 0);
    send_one(36'h0FF0FF0FF);

    // Both again, from a running clock
    $display("reset: both resets asserted together while running");
    write(GRID, GRID_TRIAL);
    #0.2;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    score = 1'b0;
    expected.delete();
    wait_cycles(CLOCK_STOP);
    watch_stopped = 1'b1;
    wait_cycles(HOLD - CLOCK_STOP);
    check("s_axis_tready low during the joint reset", s_axis_tready === 1'b0);
    check("m_axis_tvalid low during the joint reset", m_axis_tvalid === 1'b0);
    #0.2;
    watch_stopped = 1'b0;
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    $display("reset: both resets released together at cycle %0d", cycle);
    score = 1'b1;
    ready_after_release("the second joint release");
    wait_cycles(CONTROL_LATEST - READY_LATEST);
    check("AXI4-Lite idle after the joint release",
          {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} === 5'd0);
    clock_running("normal operation");
    read(GRID, GRID_RESET);
    send_one(36'h5A5A5A5A5);

    // Report
    wait_cycles(4);
    $display("reset: %0d checks, %0d ctl_clk_out rises, %0d short periods, %0d outputs",
             checks, rises, short_periods, outputs);
    if (errors == 0 && checks > 0) begin
      $display("RESET PASS");
      $finish;
    end else begin
      $display("RESET FAIL (%0d errors)", errors);
      $fatal(1, "reset bench failed");
    end
  end

  // Stop a run that hangs
  initial begin
    #20000;
    $display("RESET FAIL (time-out at cycle %0d)", cycle);
    $fatal(1, "reset bench timed out");
  end

endmodule
