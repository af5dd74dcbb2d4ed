// Settle mark timing against ctl_clk

`timescale 1ns/1ps

module ccm_settle_tb;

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
  logic [3:0]  s_axil_wstrb = 4'hF;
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
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  ccm dut (.*);

  always #0.5 clk = ~clk;

  // Sample a quarter period after each clk edge, where a ctl_clk pulse of that edge is high
  // The multicycle on the mark's paths to the AXI4-Lite handshakes rests on this: a change of the mark at a clk
  // edge is never followed by a ctl_clk edge one clk cycle later, so it has two clk cycles to reach the port.
  int  cycle = 0;
  int  rises = 0;
  int  falls = 0;
  int  errors = 0;
  logic settled_before = 1'b0;
  logic changed_before = 1'b0;
  logic known = 1'b0;

  always @(posedge clk) begin
    #0.25;
    cycle++;
    if (known && changed_before && ctl_clk_out === 1'b1) begin
      errors++;
      $error("cycle %0d: the settle mark changed one clk cycle before a ctl_clk edge", cycle);
    end
    changed_before = 1'b0;
    if (dut.control_settled !== 1'bx && dut.control_settled !== 1'bz) begin
      if (known && dut.control_settled !== settled_before) begin
        changed_before = 1'b1;
        if (dut.control_settled) begin
          rises++;
        end else begin
          falls++;
        end
      end
      settled_before = dut.control_settled;
      known = 1'b1;
    end
  end

  // Drive the resets through random sequences: each alone, both together, overlapping, short and long pulses,
  // and releases at any phase of the clock
  int unsigned seed = 1;
  int trials = 400;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic random_delay();
    int choice;
    choice = $urandom_range(0, 3);
    case (choice)
      0: wait_cycles($urandom_range(1, 3));
      1: wait_cycles($urandom_range(4, 12));
      2: wait_cycles($urandom_range(13, 40));
      default: #($urandom_range(1, 9) * 0.1);
    endcase
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
    void'($urandom(seed));
    $display("settle bench: seed %0d, %0d trials", seed, trials);

    // Power up with both resets held, then release them together
    wait_cycles(8);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    wait_cycles(20);

    for (int trial = 0; trial < trials; trial++) begin
      case ($urandom_range(0, 4))
        0: begin
          rst_n = 1'b0;
          random_delay();
          rst_n = 1'b1;
        end
        1: begin
          ctl_rst_n = 1'b0;
          random_delay();
          ctl_rst_n = 1'b1;
        end
        2: begin
          rst_n = 1'b0;
          ctl_rst_n = 1'b0;
          random_delay();
          rst_n = 1'b1;
          ctl_rst_n = 1'b1;
        end
        3: begin
          rst_n = 1'b0;
          random_delay();
          ctl_rst_n = 1'b0;
          random_delay();
          rst_n = 1'b1;
          random_delay();
          ctl_rst_n = 1'b1;
        end
        default: begin
          ctl_rst_n = 1'b0;
          random_delay();
          rst_n = 1'b0;
          random_delay();
          ctl_rst_n = 1'b1;
          random_delay();
          rst_n = 1'b1;
        end
      endcase
      random_delay();
    end
    wait_cycles(20);

    // Judge the run, and refuse a run in which the mark hardly moved
    $display("settle bench: %0d cycles, the mark rose %0d and fell %0d times", cycle, rises, falls);
    if (rises < trials / 4 || falls < trials / 4) begin
      $error("the mark changed too seldom for the run to count");
      errors++;
    end
    if (errors == 0) begin
      $display("SETTLE PASS");
    end else begin
      $display("SETTLE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
