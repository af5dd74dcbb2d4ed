// Grid commit against a short control reset

`timescale 1ns/1ps

module reset_pulse_tb;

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

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Record the write response in every cycle of a trial
  string responses;

  always @(posedge clk) begin
    responses = {responses, s_axil_bvalid ? (s_axil_bresp == 2'b00 ? "1" : "E") : "0"};
  end

  // Commit node (0, 0, 0) and pulse ctl_rst_n low for width cycles, the commit offered offset cycles after the fall
  task automatic trial(input int width, input int offset);
    int start;

    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (40) @(negedge clk);
    start = cycle + 30;
    responses = "";
    fork
      begin
        wait (cycle == start);
        @(negedge clk);
        ctl_rst_n = 1'b0;
        repeat (width) @(negedge clk);
        ctl_rst_n = 1'b1;
      end
      begin
        wait (cycle == start + offset);
        @(posedge ctl_clk_out);
        #0.1;
        s_axil_awaddr = 16'h0030;
        s_axil_wdata = 32'h0;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        do @(posedge ctl_clk_out); while (!s_axil_awready);
        #0.1;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
    join
    repeat (40) @(negedge clk);
    $display("trial width %0d offset %0d responses %s", width, offset, responses);
  endtask

  initial begin
    for (int width = 1; width <= 16; width++) begin
      for (int offset = -20; offset <= 12; offset++) begin
        trial(width, offset);
      end
    end
    $display("PULSE SWEEP DONE");
    $finish;
  end

endmodule
