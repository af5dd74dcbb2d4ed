// Release 1.3 of ccm8k beside ccm8k, behind one set of ports

`timescale 1ns/1ps

module ccm (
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

  localparam int STATUS = 3;
  localparam int RESET_PORT = 6;
  localparam int RESET_READ = 7;
  localparam int REPORT_LIMIT = 20;

  // Outputs of ccm8k
  logic        grade_ctl_clk_out;
  logic        grade_s_axis_tready;
  logic [35:0] grade_m_axis_tdata;
  logic        grade_m_axis_tvalid;
  logic        grade_m_axis_tuser;
  logic        grade_m_axis_tlast;
  logic        grade_s_axil_awready;
  logic        grade_s_axil_wready;
  logic [1:0]  grade_s_axil_bresp;
  logic        grade_s_axil_bvalid;
  logic        grade_s_axil_arready;
  logic [31:0] grade_s_axil_rdata;
  logic [1:0]  grade_s_axil_rresp;
  logic        grade_s_axil_rvalid;
  logic [15:0] grade_scan_out;

  ccm_grade u_grade (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .ctl_clk_out    (grade_ctl_clk_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (grade_s_axis_tready),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tdata   (grade_m_axis_tdata),
    .m_axis_tvalid  (grade_m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tuser   (grade_m_axis_tuser),
    .m_axis_tlast   (grade_m_axis_tlast),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (grade_s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (grade_s_axil_wready),
    .s_axil_bresp   (grade_s_axil_bresp),
    .s_axil_bvalid  (grade_s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (grade_s_axil_arready),
    .s_axil_rdata   (grade_s_axil_rdata),
    .s_axil_rresp   (grade_s_axil_rresp),
    .s_axil_rvalid  (grade_s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_in        (scan_in),
    .scan_out       (grade_scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // Release 1.3 drives the ports
  ccm_spare u_spare (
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
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // Follow the read data register of ccm8k, which shows STATUS after a load with STATUS decoded
  // STATUS.REVISION (bits 15:12) is the one difference that the two releases may show, and only while the read
  // data holds STATUS. The load enable and the decode are taken in the low phase of clk, before the ctl_clk edge.
  logic read_load;
  logic read_status;
  logic read_cleared;
  bit   status_shown = 1'b0;

  always @(negedge clk) begin
    read_load = u_grade.u_csr.s_axil_arready | u_grade.u_csr.reset[RESET_PORT];
    read_status = u_grade.u_csr.read_target[STATUS];
    read_cleared = u_grade.u_csr.reset[RESET_READ];
  end

  always @(posedge grade_ctl_clk_out) begin
    if (read_load === 1'b1) begin
      status_shown = read_status === 1'b1 && read_cleared !== 1'b1;
    end
  end

  // Compare every output, once known on both sides
  localparam int PORTS = 15;
  string  port_name [PORTS] = '{"ctl_clk_out", "s_axis_tready", "m_axis_tdata", "m_axis_tvalid", "m_axis_tuser",
                                "m_axis_tlast", "s_axil_awready", "s_axil_wready", "s_axil_bresp", "s_axil_bvalid",
                                "s_axil_arready", "s_axil_rdata", "s_axil_rresp", "s_axil_rvalid", "scan_out"};
  bit     port_known [PORTS];
  longint cycle = 0;
  longint port_checks = 0;
  longint revision_masked = 0;
  int     mismatches = 0;

  task automatic compare(input int index, input logic [63:0] grade_value, input logic [63:0] spare_value, input int width,
                         input logic [63:0] mask_out);
    logic [63:0] mask;
    mask = ((64'd1 << width) - 64'd1) & ~mask_out;
    if (!port_known[index]) begin
      if ($isunknown(grade_value & mask) || $isunknown(spare_value & mask)) begin
        return;
      end
      port_known[index] = 1'b1;
    end
    port_checks++;
    if ((grade_value & mask) !== (spare_value & mask)) begin
      mismatches++;
      if (mismatches <= REPORT_LIMIT) begin
        $display("ERROR cycle %0d: pair port %s: %0h in ccm8k, %0h in release 1.3", cycle, port_name[index],
                 grade_value & mask, spare_value & mask);
      end
    end
  endtask

  // Take every output just after each rising edge of clk, and ctl_clk_out also just after each falling edge
  always @(posedge clk) begin
    #0.001;
    cycle++;
    compare(0, 64'(grade_ctl_clk_out), 64'(ctl_clk_out), 1, '0);
    compare(1, 64'(grade_s_axis_tready), 64'(s_axis_tready), 1, '0);
    compare(2, 64'(grade_m_axis_tdata), 64'(m_axis_tdata), 36, '0);
    compare(3, 64'(grade_m_axis_tvalid), 64'(m_axis_tvalid), 1, '0);
    compare(4, 64'(grade_m_axis_tuser), 64'(m_axis_tuser), 1, '0);
    compare(5, 64'(grade_m_axis_tlast), 64'(m_axis_tlast), 1, '0);
    compare(6, 64'(grade_s_axil_awready), 64'(s_axil_awready), 1, '0);
    compare(7, 64'(grade_s_axil_wready), 64'(s_axil_wready), 1, '0);
    compare(8, 64'(grade_s_axil_bresp), 64'(s_axil_bresp), 2, '0);
    compare(9, 64'(grade_s_axil_bvalid), 64'(s_axil_bvalid), 1, '0);
    compare(10, 64'(grade_s_axil_arready), 64'(s_axil_arready), 1, '0);
    compare(11, 64'(grade_s_axil_rdata), 64'(s_axil_rdata), 32, status_shown ? 64'h0000_F000 : '0);
    compare(12, 64'(grade_s_axil_rresp), 64'(s_axil_rresp), 2, '0);
    compare(13, 64'(grade_s_axil_rvalid), 64'(s_axil_rvalid), 1, '0);
    compare(14, 64'(grade_scan_out), 64'(scan_out), 16, '0);
    revision_masked += status_shown;
  end

  always @(negedge clk) begin
    #0.001;
    compare(0, 64'(grade_ctl_clk_out), 64'(ctl_clk_out), 1, '0);
  end

  // Report the comparison when the testbench finishes
  final begin
    string never;
    never = "";
    for (int n = 0; n < PORTS; n++) begin
      if (!port_known[n]) begin
        never = {never, " ", port_name[n]};
      end
    end
    $display("pair: %0d cycles, %0d port checks, %0d cycles with REVISION masked, %0d mismatches", cycle, port_checks,
             revision_masked, mismatches);
    if (never != "") begin
      $display("ERROR pair: never known on both sides:%s", never);
    end
  end

endmodule
