// STATUS read on a netlist

module status_read_tb;

  localparam logic [15:0] STATUS = 16'h000C;
  localparam logic [1:0]  OKAY = 2'b00;

  // Reset length and waits, in clk cycles
  localparam int HOLD = 24;
  localparam int READY_WAIT = 64;
  localparam int TIME_OUT = 400;

  real period_ns = 1.0;
  int  expect_revision = -1;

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

  // Take the expected revision and the period, then run the clock
  initial begin
`ifdef EXPECT
    expect_revision = `EXPECT;
`endif
    void'($value$plusargs("expect=%d", expect_revision));
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic finish_fail(input string why);
    $display("status read: FAIL %s (cycle %0d)", why, cycle);
    $display("REVISION READ FAIL");
    $fatal(1, "status read bench failed");
  endtask

  // Stop a run that hangs
  initial begin
    #1;
    repeat (TIME_OUT) @(posedge clk);
    finish_fail("time-out");
  end

  initial begin
    int waited;
    logic [31:0] status;
    logic [1:0] response;
    int revision;
    int lanes;

    #0.1;
    if (expect_revision < 0 || expect_revision > 15) begin
      finish_fail("no expected revision: give +expect=N or define EXPECT");
    end
    $display("status read: period %0.3f ns, expecting REVISION = %0d", period_ns, expect_revision);

    // Hold both resets from power-up, then release them together
    repeat (HOLD) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    $display("status read: both resets released at cycle %0d", cycle);

    // Offer the read at the first control edge after the release and wait for its ready
    @(posedge ctl_clk_out);
    #0.05;
    s_axil_araddr = STATUS;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge ctl_clk_out);
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < READY_WAIT);
    if (s_axil_arready !== 1'b1) begin
      finish_fail($sformatf("s_axil_arready not seen in %0d ctl_clk cycles", READY_WAIT));
    end
    $display("status read: read accepted after %0d ctl_clk cycles, at cycle %0d", waited, cycle);

    // Take the data
    #0.05;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge ctl_clk_out);
      waited++;
    end while (s_axil_rvalid !== 1'b1 && waited < READY_WAIT);
    if (s_axil_rvalid !== 1'b1) begin
      finish_fail($sformatf("s_axil_rvalid not seen in %0d ctl_clk cycles", READY_WAIT));
    end
    status = s_axil_rdata;
    response = s_axil_rresp;
    #0.05;
    s_axil_rready = 1'b0;

    // Judge the word
    $display("status read: STATUS = %08h, response %b", status, response);
    if ($isunknown(status) || $isunknown(response)) begin
      finish_fail("unknown bits in the read data or response");
    end
    revision = status[15:12];
    lanes = status[3:0];
    $display("status read: REVISION = %0d, LANES = %0d", revision, lanes);
    if (response !== OKAY) begin
      finish_fail($sformatf("response %b, not OKAY", response));
    end
    if (lanes < 5 || lanes > 9) begin
      finish_fail($sformatf("LANES %0d outside 5 to 9", lanes));
    end
    if (revision != expect_revision) begin
      finish_fail($sformatf("REVISION %0d, expected %0d", revision, expect_revision));
    end
    $display("REVISION READ PASS");
    $finish;
  end

endmodule
