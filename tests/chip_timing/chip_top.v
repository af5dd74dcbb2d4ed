// Chip timing test top

module chip_top (
  clk,
  rst_n,
  ctl_rst_n,
  s_axis_tdata,
  s_axis_tvalid,
  s_axis_tready,
  s_axis_tuser,
  s_axis_tlast,
  m_axis_tdata,
  m_axis_tvalid,
  m_axis_tready,
  m_axis_tuser,
  m_axis_tlast,
  scan_in,
  scan_out,
  scan_en,
  test_mode
);

  input clk;
  input rst_n;
  input ctl_rst_n;
  input [35:0] s_axis_tdata;
  input s_axis_tvalid;
  output s_axis_tready;
  input s_axis_tuser;
  input s_axis_tlast;
  output [35:0] m_axis_tdata;
  output m_axis_tvalid;
  input m_axis_tready;
  output m_axis_tuser;
  output m_axis_tlast;
  input [15:0] scan_in;
  output [15:0] scan_out;
  input scan_en;
  input test_mode;

  // Fabric clock and AXI4-Lite wires
  wire fabric_clk;
  wire [15:0] s_axil_awaddr;
  wire s_axil_awvalid;
  wire [31:0] s_axil_wdata;
  wire [3:0] s_axil_wstrb;
  wire s_axil_wvalid;
  wire s_axil_bready;
  wire [15:0] s_axil_araddr;
  wire s_axil_arvalid;
  wire s_axil_rready;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire hold_1_awready;
  wire hold_1_wready;
  wire [1:0] hold_1_bresp;
  wire hold_1_bvalid;
  wire hold_1_arready;
  wire [31:0] hold_1_rdata;
  wire [1:0] hold_1_rresp;
  wire hold_1_rvalid;
  wire hold_2_awready;
  wire hold_2_wready;
  wire [1:0] hold_2_bresp;
  wire hold_2_bvalid;
  wire hold_2_arready;
  wire [31:0] hold_2_rdata;
  wire [1:0] hold_2_rresp;
  wire hold_2_rvalid;
  wire hold_3_awready;
  wire hold_3_wready;
  wire [1:0] hold_3_bresp;
  wire hold_3_bvalid;
  wire hold_3_arready;
  wire [31:0] hold_3_rdata;
  wire [1:0] hold_3_rresp;
  wire hold_3_rvalid;
  wire hold_4_awready;
  wire hold_4_wready;
  wire [1:0] hold_4_bresp;
  wire hold_4_bvalid;
  wire hold_4_arready;
  wire [31:0] hold_4_rdata;
  wire [1:0] hold_4_rresp;
  wire hold_4_rvalid;
  wire fabric_awready;
  wire fabric_wready;
  wire [1:0] fabric_bresp;
  wire fabric_bvalid;
  wire fabric_arready;
  wire [31:0] fabric_rdata;
  wire [1:0] fabric_rresp;
  wire fabric_rvalid;

  // Block
  ccm u_block (
    .clk(clk),
    .rst_n(rst_n),
    .ctl_rst_n(ctl_rst_n),
    .ctl_clk_out(fabric_clk),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // Fabric registers toward the block
  // Each one toggles through its own output, so that it needs no chip input port.
  DFFHQNx1_ASAP7_75t_L fabric_awaddr_0_reg (.CLK(fabric_clk), .D(s_axil_awaddr[0]), .QN(s_axil_awaddr[0]));
  DFFHQNx1_ASAP7_75t_L fabric_awaddr_1_reg (.CLK(fabric_clk), .D(s_axil_awaddr[1]), .QN(s_axil_awaddr[1]));
  DFFHQNx1_ASAP7_75t_L fabric_awaddr_2_reg (.CLK(fabric_clk), .D(s_axil_awaddr[2]), .QN(s_axil_awaddr[2]));
  DFFHQNx1_ASAP7_75t_L fabric_awaddr_3_reg (.CLK(fabric_clk), .D(s_axil_awaddr[3]), .QN(s_axil_awaddr[3]));
  DFFHQNx1_ASAP7_75t_L fabric_awaddr_4_reg (.CLK(fabric_clk), .D(s_axil_awaddr[4]), .QN(s_axil_awaddr[4]));
  DFFHQNx1_ASAP7_75t_L fabric_awaddr_5_reg (.CLK(fabric_clk), .D(s_axil_awaddr[5]), .QN(s_axil_awaddr[5]));
  DFFHQNx1_ASAP7_75t_L fabric_awaddr_6_reg (.CLK(fabric_clk), .D(s_axil_awaddr[6]), .QN(s_axil_awaddr[6]));
  DFFHQNx1_ASAP7_75t_L fabric_awaddr_7_reg (.CLK(fabric_clk), .D(s_axil_awaddr[7]), .QN(s_axil_awaddr[7]));
  DFFHQNx1_ASAP7_75t_L fabric_awaddr_8_reg (.CLK(fabric_clk), .D(s_axil_awaddr[8]), .QN(s_axil_awaddr[8]));
  DFFHQNx1_ASAP7_75t_L fabric_awaddr_9_reg (.CLK(fabric_clk), .D(s_axil_awaddr[9]), .QN(s_axil_awaddr[9]));
  DFFHQNx1_ASAP7_75t_L fabric_awaddr_10_reg (.CLK(fabric_clk), .D(s_axil_awaddr[10]), .QN(s_axil_awaddr[10]));
  DFFHQNx1_ASAP7_75t_L fabric_awaddr_11_reg (.CLK(fabric_clk), .D(s_axil_awaddr[11]), .QN(s_axil_awaddr[11]));
  DFFHQNx1_ASAP7_75t_L fabric_awaddr_12_reg (.CLK(fabric_clk), .D(s_axil_awaddr[12]), .QN(s_axil_awaddr[12]));
  DFFHQNx1_ASAP7_75t_L fabric_awaddr_13_reg (.CLK(fabric_clk), .D(s_axil_awaddr[13]), .QN(s_axil_awaddr[13]));
  DFFHQNx1_ASAP7_75t_L fabric_awaddr_14_reg (.CLK(fabric_clk), .D(s_axil_awaddr[14]), .QN(s_axil_awaddr[14]));
  DFFHQNx1_ASAP7_75t_L fabric_awaddr_15_reg (.CLK(fabric_clk), .D(s_axil_awaddr[15]), .QN(s_axil_awaddr[15]));
  DFFHQNx1_ASAP7_75t_L fabric_awvalid_reg (.CLK(fabric_clk), .D(s_axil_awvalid), .QN(s_axil_awvalid));
  DFFHQNx1_ASAP7_75t_L fabric_wdata_0_reg (.CLK(fabric_clk), .D(s_axil_wdata[0]), .QN(s_axil_wdata[0]));
  DFFHQNx1_ASAP7_75t_L fabric_wdata_1_reg (.CLK(fabric_clk), .D(s_axil_wdata[1]), .QN(s_axil_wdata[1]));
  DFFHQNx1_ASAP7_75t_L fabric_wdata_2_reg (.CLK(fabric_clk), .D(s_axil_wdata[2]), .QN(s_axil_wdata[2]));
  DFFHQNx1_ASAP7_75t_L fabric_wdata_3_reg (.CLK(fabric_clk), .D(s_axil_wdata[3]), .QN(s_axil_wdata[3]));
  DFFHQNx1_ASAP7_75t_L fabric_wdata_4_reg (.CLK(fabric_clk), .D(s_axil_wdata[4]), .QN(s_axil_wdata[4]));
  DFFHQNx1_ASAP7_75t_L fabric_wdata_5_reg (.CLK(fabric_clk), .D(s_axil_wdata[5]), .QN(s_axil_wdata[5]));
  DFFHQNx1_ASAP7_75t_L fabric_wdata_6_reg (.CLK(fabric_clk), .D(s_axil_wdata[6]), .QN(s_axil_wdata[6]));
  DFFHQNx1_ASAP7_75t_L fabric_wdata_7_reg (.CLK(fabric_clk), .D(s_axil_wdata[7]), .QN(s_axil_wdata[7]));
  DFFHQNx1_ASAP7_75t_L fabric_wdata_8_reg (.CLK(fabric_clk), .D(s_axil_wdata[8]), .QN(s_axil_wdata[8]));
  DFFHQNx1_ASAP7_75t_L fabric_wdata_9_reg (.CLK(fabric_clk), .D(s_axil_wdata[9]), .QN(s_axil_wdata[9]));
  DFFHQNx1_ASAP7_75t_L fabric_wdata_10_reg (.CLK(fabric_clk), .D(s_axil_wdata[10]), .QN(s_axil_wdata[10]));
  DFFHQNx1_ASAP7_75t_L fabric_wdata_11_reg (.CLK(fabric_clk), .D(s_axil_wdata[11]), .QN(s_axil_wdata[11]));
  DFFHQNx1_ASAP7_75t_L fabric_wdata_12_reg (.CLK(fabric_clk), .D(s_axil_wdata[12]), .QN(s_axil_wdata[12]));
  DFFHQNx1_ASAP7_75t_L fabric_wdata_13_reg (.CLK(fabric_clk), .D(s_axil_wdata[13]), .QN(s_axil_wdata[13]));
  DFFHQNx1_ASAP7_75t_L fabric_wdata_14_reg (.CLK(fabric_clk), .D(s_axil_wdata[14]), .QN(s_axil_wdata[14]));
  DFFHQNx1_ASAP7_75t_L fabric_wdata_15_reg (.CLK(fabric_clk), .D(s_axil_wdata[15]), .QN(s_axil_wdata[15]));
  DFFHQNx1_ASAP7_75t_L fabric_wdata_16_reg (.CLK(fabric_clk), .D(s_axil_wdata[16]), .QN(s_axil_wdata[16]));
  DFFHQNx1_ASAP7_75t_L fabric_wdata_17_reg (.CLK(fabric_clk), .D(s_axil_wdata[17]), .QN(s_axil_wdata[17]));
  DFFHQNx1_ASAP7_75t_L fabric_wdata_18_reg (.CLK(fabric_clk), .D(s_axil_wdata[18]), .QN(s_axil_wdata[18]));
  DFFHQNx1_ASAP7_75t_L fabric_wdata_19_reg (.CLK(fabric_clk), .D(s_axil_wdata[19]), .QN(s_axil_wdata[19]));
  DFFHQNx1_ASAP7_75t_L fabric_wdata_20_reg (.CLK(fabric_clk), .D(s_axil_wdata[20]), .QN(s_axil_wdata[20]));
  DFFHQNx1_ASAP7_75t_L fabric_wdata_21_reg (.CLK(fabric_clk), .D(s_axil_wdata[21]), .QN(s_axil_wdata[21]));
  DFFHQNx1_ASAP7_75t_L fabric_wdata_22_reg (.CLK(fabric_clk), .D(s_axil_wdata[22]), .QN(s_axil_wdata[22]));
  DFFHQNx1_ASAP7_75t_L fabric_wdata_23_reg (.CLK(fabric_clk), .D(s_axil_wdata[23]), .QN(s_axil_wdata[23]));
  DFFHQNx1_ASAP7_75t_L fabric_wdata_24_reg (.CLK(fabric_clk), .D(s_axil_wdata[24]), .QN(s_axil_wdata[24]));
  DFFHQNx1_ASAP7_75t_L fabric_wdata_25_reg (.CLK(fabric_clk), .D(s_axil_wdata[25]), .QN(s_axil_wdata[25]));
  DFFHQNx1_ASAP7_75t_L fabric_wdata_26_reg (.CLK(fabric_clk), .D(s_axil_wdata[26]), .QN(s_axil_wdata[26]));
  DFFHQNx1_ASAP7_75t_L fabric_wdata_27_reg (.CLK(fabric_clk), .D(s_axil_wdata[27]), .QN(s_axil_wdata[27]));
  DFFHQNx1_ASAP7_75t_L fabric_wdata_28_reg (.CLK(fabric_clk), .D(s_axil_wdata[28]), .QN(s_axil_wdata[28]));
  DFFHQNx1_ASAP7_75t_L fabric_wdata_29_reg (.CLK(fabric_clk), .D(s_axil_wdata[29]), .QN(s_axil_wdata[29]));
  DFFHQNx1_ASAP7_75t_L fabric_wdata_30_reg (.CLK(fabric_clk), .D(s_axil_wdata[30]), .QN(s_axil_wdata[30]));
  DFFHQNx1_ASAP7_75t_L fabric_wdata_31_reg (.CLK(fabric_clk), .D(s_axil_wdata[31]), .QN(s_axil_wdata[31]));
  DFFHQNx1_ASAP7_75t_L fabric_wstrb_0_reg (.CLK(fabric_clk), .D(s_axil_wstrb[0]), .QN(s_axil_wstrb[0]));
  DFFHQNx1_ASAP7_75t_L fabric_wstrb_1_reg (.CLK(fabric_clk), .D(s_axil_wstrb[1]), .QN(s_axil_wstrb[1]));
  DFFHQNx1_ASAP7_75t_L fabric_wstrb_2_reg (.CLK(fabric_clk), .D(s_axil_wstrb[2]), .QN(s_axil_wstrb[2]));
  DFFHQNx1_ASAP7_75t_L fabric_wstrb_3_reg (.CLK(fabric_clk), .D(s_axil_wstrb[3]), .QN(s_axil_wstrb[3]));
  DFFHQNx1_ASAP7_75t_L fabric_wvalid_reg (.CLK(fabric_clk), .D(s_axil_wvalid), .QN(s_axil_wvalid));
  DFFHQNx1_ASAP7_75t_L fabric_bready_reg (.CLK(fabric_clk), .D(s_axil_bready), .QN(s_axil_bready));
  DFFHQNx1_ASAP7_75t_L fabric_araddr_0_reg (.CLK(fabric_clk), .D(s_axil_araddr[0]), .QN(s_axil_araddr[0]));
  DFFHQNx1_ASAP7_75t_L fabric_araddr_1_reg (.CLK(fabric_clk), .D(s_axil_araddr[1]), .QN(s_axil_araddr[1]));
  DFFHQNx1_ASAP7_75t_L fabric_araddr_2_reg (.CLK(fabric_clk), .D(s_axil_araddr[2]), .QN(s_axil_araddr[2]));
  DFFHQNx1_ASAP7_75t_L fabric_araddr_3_reg (.CLK(fabric_clk), .D(s_axil_araddr[3]), .QN(s_axil_araddr[3]));
  DFFHQNx1_ASAP7_75t_L fabric_araddr_4_reg (.CLK(fabric_clk), .D(s_axil_araddr[4]), .QN(s_axil_araddr[4]));
  DFFHQNx1_ASAP7_75t_L fabric_araddr_5_reg (.CLK(fabric_clk), .D(s_axil_araddr[5]), .QN(s_axil_araddr[5]));
  DFFHQNx1_ASAP7_75t_L fabric_araddr_6_reg (.CLK(fabric_clk), .D(s_axil_araddr[6]), .QN(s_axil_araddr[6]));
  DFFHQNx1_ASAP7_75t_L fabric_araddr_7_reg (.CLK(fabric_clk), .D(s_axil_araddr[7]), .QN(s_axil_araddr[7]));
  DFFHQNx1_ASAP7_75t_L fabric_araddr_8_reg (.CLK(fabric_clk), .D(s_axil_araddr[8]), .QN(s_axil_araddr[8]));
  DFFHQNx1_ASAP7_75t_L fabric_araddr_9_reg (.CLK(fabric_clk), .D(s_axil_araddr[9]), .QN(s_axil_araddr[9]));
  DFFHQNx1_ASAP7_75t_L fabric_araddr_10_reg (.CLK(fabric_clk), .D(s_axil_araddr[10]), .QN(s_axil_araddr[10]));
  DFFHQNx1_ASAP7_75t_L fabric_araddr_11_reg (.CLK(fabric_clk), .D(s_axil_araddr[11]), .QN(s_axil_araddr[11]));
  DFFHQNx1_ASAP7_75t_L fabric_araddr_12_reg (.CLK(fabric_clk), .D(s_axil_araddr[12]), .QN(s_axil_araddr[12]));
  DFFHQNx1_ASAP7_75t_L fabric_araddr_13_reg (.CLK(fabric_clk), .D(s_axil_araddr[13]), .QN(s_axil_araddr[13]));
  DFFHQNx1_ASAP7_75t_L fabric_araddr_14_reg (.CLK(fabric_clk), .D(s_axil_araddr[14]), .QN(s_axil_araddr[14]));
  DFFHQNx1_ASAP7_75t_L fabric_araddr_15_reg (.CLK(fabric_clk), .D(s_axil_araddr[15]), .QN(s_axil_araddr[15]));
  DFFHQNx1_ASAP7_75t_L fabric_arvalid_reg (.CLK(fabric_clk), .D(s_axil_arvalid), .QN(s_axil_arvalid));
  DFFHQNx1_ASAP7_75t_L fabric_rready_reg (.CLK(fabric_clk), .D(s_axil_rready), .QN(s_axil_rready));

  // Hold delay on the block's outputs
  // ctl_clk_out reaches the fabric registers after the outputs have changed, so each output passes
  // four hold buffers, as the chip's hold repair would add them.
  HB4xp67_ASAP7_75t_L hold_1_awready (.A(s_axil_awready), .Y(hold_1_awready));
  HB4xp67_ASAP7_75t_L hold_2_awready (.A(hold_1_awready), .Y(hold_2_awready));
  HB4xp67_ASAP7_75t_L hold_3_awready (.A(hold_2_awready), .Y(hold_3_awready));
  HB4xp67_ASAP7_75t_L hold_4_awready (.A(hold_3_awready), .Y(hold_4_awready));
  HB4xp67_ASAP7_75t_L hold_1_wready (.A(s_axil_wready), .Y(hold_1_wready));
  HB4xp67_ASAP7_75t_L hold_2_wready (.A(hold_1_wready), .Y(hold_2_wready));
  HB4xp67_ASAP7_75t_L hold_3_wready (.A(hold_2_wready), .Y(hold_3_wready));
  HB4xp67_ASAP7_75t_L hold_4_wready (.A(hold_3_wready), .Y(hold_4_wready));
  HB4xp67_ASAP7_75t_L hold_1_bresp_0 (.A(s_axil_bresp[0]), .Y(hold_1_bresp[0]));
  HB4xp67_ASAP7_75t_L hold_2_bresp_0 (.A(hold_1_bresp[0]), .Y(hold_2_bresp[0]));
  HB4xp67_ASAP7_75t_L hold_3_bresp_0 (.A(hold_2_bresp[0]), .Y(hold_3_bresp[0]));
  HB4xp67_ASAP7_75t_L hold_4_bresp_0 (.A(hold_3_bresp[0]), .Y(hold_4_bresp[0]));
  HB4xp67_ASAP7_75t_L hold_1_bresp_1 (.A(s_axil_bresp[1]), .Y(hold_1_bresp[1]));
  HB4xp67_ASAP7_75t_L hold_2_bresp_1 (.A(hold_1_bresp[1]), .Y(hold_2_bresp[1]));
  HB4xp67_ASAP7_75t_L hold_3_bresp_1 (.A(hold_2_bresp[1]), .Y(hold_3_bresp[1]));
  HB4xp67_ASAP7_75t_L hold_4_bresp_1 (.A(hold_3_bresp[1]), .Y(hold_4_bresp[1]));
  HB4xp67_ASAP7_75t_L hold_1_bvalid (.A(s_axil_bvalid), .Y(hold_1_bvalid));
  HB4xp67_ASAP7_75t_L hold_2_bvalid (.A(hold_1_bvalid), .Y(hold_2_bvalid));
  HB4xp67_ASAP7_75t_L hold_3_bvalid (.A(hold_2_bvalid), .Y(hold_3_bvalid));
  HB4xp67_ASAP7_75t_L hold_4_bvalid (.A(hold_3_bvalid), .Y(hold_4_bvalid));
  HB4xp67_ASAP7_75t_L hold_1_arready (.A(s_axil_arready), .Y(hold_1_arready));
  HB4xp67_ASAP7_75t_L hold_2_arready (.A(hold_1_arready), .Y(hold_2_arready));
  HB4xp67_ASAP7_75t_L hold_3_arready (.A(hold_2_arready), .Y(hold_3_arready));
  HB4xp67_ASAP7_75t_L hold_4_arready (.A(hold_3_arready), .Y(hold_4_arready));
  HB4xp67_ASAP7_75t_L hold_1_rdata_0 (.A(s_axil_rdata[0]), .Y(hold_1_rdata[0]));
  HB4xp67_ASAP7_75t_L hold_2_rdata_0 (.A(hold_1_rdata[0]), .Y(hold_2_rdata[0]));
  HB4xp67_ASAP7_75t_L hold_3_rdata_0 (.A(hold_2_rdata[0]), .Y(hold_3_rdata[0]));
  HB4xp67_ASAP7_75t_L hold_4_rdata_0 (.A(hold_3_rdata[0]), .Y(hold_4_rdata[0]));
  HB4xp67_ASAP7_75t_L hold_1_rdata_1 (.A(s_axil_rdata[1]), .Y(hold_1_rdata[1]));
  HB4xp67_ASAP7_75t_L hold_2_rdata_1 (.A(hold_1_rdata[1]), .Y(hold_2_rdata[1]));
  HB4xp67_ASAP7_75t_L hold_3_rdata_1 (.A(hold_2_rdata[1]), .Y(hold_3_rdata[1]));
  HB4xp67_ASAP7_75t_L hold_4_rdata_1 (.A(hold_3_rdata[1]), .Y(hold_4_rdata[1]));
  HB4xp67_ASAP7_75t_L hold_1_rdata_2 (.A(s_axil_rdata[2]), .Y(hold_1_rdata[2]));
  HB4xp67_ASAP7_75t_L hold_2_rdata_2 (.A(hold_1_rdata[2]), .Y(hold_2_rdata[2]));
  HB4xp67_ASAP7_75t_L hold_3_rdata_2 (.A(hold_2_rdata[2]), .Y(hold_3_rdata[2]));
  HB4xp67_ASAP7_75t_L hold_4_rdata_2 (.A(hold_3_rdata[2]), .Y(hold_4_rdata[2]));
  HB4xp67_ASAP7_75t_L hold_1_rdata_3 (.A(s_axil_rdata[3]), .Y(hold_1_rdata[3]));
  HB4xp67_ASAP7_75t_L hold_2_rdata_3 (.A(hold_1_rdata[3]), .Y(hold_2_rdata[3]));
  HB4xp67_ASAP7_75t_L hold_3_rdata_3 (.A(hold_2_rdata[3]), .Y(hold_3_rdata[3]));
  HB4xp67_ASAP7_75t_L hold_4_rdata_3 (.A(hold_3_rdata[3]), .Y(hold_4_rdata[3]));
  HB4xp67_ASAP7_75t_L hold_1_rdata_4 (.A(s_axil_rdata[4]), .Y(hold_1_rdata[4]));
  HB4xp67_ASAP7_75t_L hold_2_rdata_4 (.A(hold_1_rdata[4]), .Y(hold_2_rdata[4]));
  HB4xp67_ASAP7_75t_L hold_3_rdata_4 (.A(hold_2_rdata[4]), .Y(hold_3_rdata[4]));
  HB4xp67_ASAP7_75t_L hold_4_rdata_4 (.A(hold_3_rdata[4]), .Y(hold_4_rdata[4]));
  HB4xp67_ASAP7_75t_L hold_1_rdata_5 (.A(s_axil_rdata[5]), .Y(hold_1_rdata[5]));
  HB4xp67_ASAP7_75t_L hold_2_rdata_5 (.A(hold_1_rdata[5]), .Y(hold_2_rdata[5]));
  HB4xp67_ASAP7_75t_L hold_3_rdata_5 (.A(hold_2_rdata[5]), .Y(hold_3_rdata[5]));
  HB4xp67_ASAP7_75t_L hold_4_rdata_5 (.A(hold_3_rdata[5]), .Y(hold_4_rdata[5]));
  HB4xp67_ASAP7_75t_L hold_1_rdata_6 (.A(s_axil_rdata[6]), .Y(hold_1_rdata[6]));
  HB4xp67_ASAP7_75t_L hold_2_rdata_6 (.A(hold_1_rdata[6]), .Y(hold_2_rdata[6]));
  HB4xp67_ASAP7_75t_L hold_3_rdata_6 (.A(hold_2_rdata[6]), .Y(hold_3_rdata[6]));
  HB4xp67_ASAP7_75t_L hold_4_rdata_6 (.A(hold_3_rdata[6]), .Y(hold_4_rdata[6]));
  HB4xp67_ASAP7_75t_L hold_1_rdata_7 (.A(s_axil_rdata[7]), .Y(hold_1_rdata[7]));
  HB4xp67_ASAP7_75t_L hold_2_rdata_7 (.A(hold_1_rdata[7]), .Y(hold_2_rdata[7]));
  HB4xp67_ASAP7_75t_L hold_3_rdata_7 (.A(hold_2_rdata[7]), .Y(hold_3_rdata[7]));
  HB4xp67_ASAP7_75t_L hold_4_rdata_7 (.A(hold_3_rdata[7]), .Y(hold_4_rdata[7]));
  HB4xp67_ASAP7_75t_L hold_1_rdata_8 (.A(s_axil_rdata[8]), .Y(hold_1_rdata[8]));
  HB4xp67_ASAP7_75t_L hold_2_rdata_8 (.A(hold_1_rdata[8]), .Y(hold_2_rdata[8]));
  HB4xp67_ASAP7_75t_L hold_3_rdata_8 (.A(hold_2_rdata[8]), .Y(hold_3_rdata[8]));
  HB4xp67_ASAP7_75t_L hold_4_rdata_8 (.A(hold_3_rdata[8]), .Y(hold_4_rdata[8]));
  HB4xp67_ASAP7_75t_L hold_1_rdata_9 (.A(s_axil_rdata[9]), .Y(hold_1_rdata[9]));
  HB4xp67_ASAP7_75t_L hold_2_rdata_9 (.A(hold_1_rdata[9]), .Y(hold_2_rdata[9]));
  HB4xp67_ASAP7_75t_L hold_3_rdata_9 (.A(hold_2_rdata[9]), .Y(hold_3_rdata[9]));
  HB4xp67_ASAP7_75t_L hold_4_rdata_9 (.A(hold_3_rdata[9]), .Y(hold_4_rdata[9]));
  HB4xp67_ASAP7_75t_L hold_1_rdata_10 (.A(s_axil_rdata[10]), .Y(hold_1_rdata[10]));
  HB4xp67_ASAP7_75t_L hold_2_rdata_10 (.A(hold_1_rdata[10]), .Y(hold_2_rdata[10]));
  HB4xp67_ASAP7_75t_L hold_3_rdata_10 (.A(hold_2_rdata[10]), .Y(hold_3_rdata[10]));
  HB4xp67_ASAP7_75t_L hold_4_rdata_10 (.A(hold_3_rdata[10]), .Y(hold_4_rdata[10]));
  HB4xp67_ASAP7_75t_L hold_1_rdata_11 (.A(s_axil_rdata[11]), .Y(hold_1_rdata[11]));
  HB4xp67_ASAP7_75t_L hold_2_rdata_11 (.A(hold_1_rdata[11]), .Y(hold_2_rdata[11]));
  HB4xp67_ASAP7_75t_L hold_3_rdata_11 (.A(hold_2_rdata[11]), .Y(hold_3_rdata[11]));
  HB4xp67_ASAP7_75t_L hold_4_rdata_11 (.A(hold_3_rdata[11]), .Y(hold_4_rdata[11]));
  HB4xp67_ASAP7_75t_L hold_1_rdata_12 (.A(s_axil_rdata[12]), .Y(hold_1_rdata[12]));
  HB4xp67_ASAP7_75t_L hold_2_rdata_12 (.A(hold_1_rdata[12]), .Y(hold_2_rdata[12]));
  HB4xp67_ASAP7_75t_L hold_3_rdata_12 (.A(hold_2_rdata[12]), .Y(hold_3_rdata[12]));
  HB4xp67_ASAP7_75t_L hold_4_rdata_12 (.A(hold_3_rdata[12]), .Y(hold_4_rdata[12]));
  HB4xp67_ASAP7_75t_L hold_1_rdata_13 (.A(s_axil_rdata[13]), .Y(hold_1_rdata[13]));
  HB4xp67_ASAP7_75t_L hold_2_rdata_13 (.A(hold_1_rdata[13]), .Y(hold_2_rdata[13]));
  HB4xp67_ASAP7_75t_L hold_3_rdata_13 (.A(hold_2_rdata[13]), .Y(hold_3_rdata[13]));
  HB4xp67_ASAP7_75t_L hold_4_rdata_13 (.A(hold_3_rdata[13]), .Y(hold_4_rdata[13]));
  HB4xp67_ASAP7_75t_L hold_1_rdata_14 (.A(s_axil_rdata[14]), .Y(hold_1_rdata[14]));
  HB4xp67_ASAP7_75t_L hold_2_rdata_14 (.A(hold_1_rdata[14]), .Y(hold_2_rdata[14]));
  HB4xp67_ASAP7_75t_L hold_3_rdata_14 (.A(hold_2_rdata[14]), .Y(hold_3_rdata[14]));
  HB4xp67_ASAP7_75t_L hold_4_rdata_14 (.A(hold_3_rdata[14]), .Y(hold_4_rdata[14]));
  HB4xp67_ASAP7_75t_L hold_1_rdata_15 (.A(s_axil_rdata[15]), .Y(hold_1_rdata[15]));
  HB4xp67_ASAP7_75t_L hold_2_rdata_15 (.A(hold_1_rdata[15]), .Y(hold_2_rdata[15]));
  HB4xp67_ASAP7_75t_L hold_3_rdata_15 (.A(hold_2_rdata[15]), .Y(hold_3_rdata[15]));
  HB4xp67_ASAP7_75t_L hold_4_rdata_15 (.A(hold_3_rdata[15]), .Y(hold_4_rdata[15]));
  HB4xp67_ASAP7_75t_L hold_1_rdata_16 (.A(s_axil_rdata[16]), .Y(hold_1_rdata[16]));
  HB4xp67_ASAP7_75t_L hold_2_rdata_16 (.A(hold_1_rdata[16]), .Y(hold_2_rdata[16]));
  HB4xp67_ASAP7_75t_L hold_3_rdata_16 (.A(hold_2_rdata[16]), .Y(hold_3_rdata[16]));
  HB4xp67_ASAP7_75t_L hold_4_rdata_16 (.A(hold_3_rdata[16]), .Y(hold_4_rdata[16]));
  HB4xp67_ASAP7_75t_L hold_1_rdata_17 (.A(s_axil_rdata[17]), .Y(hold_1_rdata[17]));
  HB4xp67_ASAP7_75t_L hold_2_rdata_17 (.A(hold_1_rdata[17]), .Y(hold_2_rdata[17]));
  HB4xp67_ASAP7_75t_L hold_3_rdata_17 (.A(hold_2_rdata[17]), .Y(hold_3_rdata[17]));
  HB4xp67_ASAP7_75t_L hold_4_rdata_17 (.A(hold_3_rdata[17]), .Y(hold_4_rdata[17]));
  HB4xp67_ASAP7_75t_L hold_1_rdata_18 (.A(s_axil_rdata[18]), .Y(hold_1_rdata[18]));
  HB4xp67_ASAP7_75t_L hold_2_rdata_18 (.A(hold_1_rdata[18]), .Y(hold_2_rdata[18]));
  HB4xp67_ASAP7_75t_L hold_3_rdata_18 (.A(hold_2_rdata[18]), .Y(hold_3_rdata[18]));
  HB4xp67_ASAP7_75t_L hold_4_rdata_18 (.A(hold_3_rdata[18]), .Y(hold_4_rdata[18]));
  HB4xp67_ASAP7_75t_L hold_1_rdata_19 (.A(s_axil_rdata[19]), .Y(hold_1_rdata[19]));
  HB4xp67_ASAP7_75t_L hold_2_rdata_19 (.A(hold_1_rdata[19]), .Y(hold_2_rdata[19]));
  HB4xp67_ASAP7_75t_L hold_3_rdata_19 (.A(hold_2_rdata[19]), .Y(hold_3_rdata[19]));
  HB4xp67_ASAP7_75t_L hold_4_rdata_19 (.A(hold_3_rdata[19]), .Y(hold_4_rdata[19]));
  HB4xp67_ASAP7_75t_L hold_1_rdata_20 (.A(s_axil_rdata[20]), .Y(hold_1_rdata[20]));
  HB4xp67_ASAP7_75t_L hold_2_rdata_20 (.A(hold_1_rdata[20]), .Y(hold_2_rdata[20]));
  HB4xp67_ASAP7_75t_L hold_3_rdata_20 (.A(hold_2_rdata[20]), .Y(hold_3_rdata[20]));
  HB4xp67_ASAP7_75t_L hold_4_rdata_20 (.A(hold_3_rdata[20]), .Y(hold_4_rdata[20]));
  HB4xp67_ASAP7_75t_L hold_1_rdata_21 (.A(s_axil_rdata[21]), .Y(hold_1_rdata[21]));
  HB4xp67_ASAP7_75t_L hold_2_rdata_21 (.A(hold_1_rdata[21]), .Y(hold_2_rdata[21]));
  HB4xp67_ASAP7_75t_L hold_3_rdata_21 (.A(hold_2_rdata[21]), .Y(hold_3_rdata[21]));
  HB4xp67_ASAP7_75t_L hold_4_rdata_21 (.A(hold_3_rdata[21]), .Y(hold_4_rdata[21]));
  HB4xp67_ASAP7_75t_L hold_1_rdata_22 (.A(s_axil_rdata[22]), .Y(hold_1_rdata[22]));
  HB4xp67_ASAP7_75t_L hold_2_rdata_22 (.A(hold_1_rdata[22]), .Y(hold_2_rdata[22]));
  HB4xp67_ASAP7_75t_L hold_3_rdata_22 (.A(hold_2_rdata[22]), .Y(hold_3_rdata[22]));
  HB4xp67_ASAP7_75t_L hold_4_rdata_22 (.A(hold_3_rdata[22]), .Y(hold_4_rdata[22]));
  HB4xp67_ASAP7_75t_L hold_1_rdata_23 (.A(s_axil_rdata[23]), .Y(hold_1_rdata[23]));
  HB4xp67_ASAP7_75t_L hold_2_rdata_23 (.A(hold_1_rdata[23]), .Y(hold_2_rdata[23]));
  HB4xp67_ASAP7_75t_L hold_3_rdata_23 (.A(hold_2_rdata[23]), .Y(hold_3_rdata[23]));
  HB4xp67_ASAP7_75t_L hold_4_rdata_23 (.A(hold_3_rdata[23]), .Y(hold_4_rdata[23]));
  HB4xp67_ASAP7_75t_L hold_1_rdata_24 (.A(s_axil_rdata[24]), .Y(hold_1_rdata[24]));
  HB4xp67_ASAP7_75t_L hold_2_rdata_24 (.A(hold_1_rdata[24]), .Y(hold_2_rdata[24]));
  HB4xp67_ASAP7_75t_L hold_3_rdata_24 (.A(hold_2_rdata[24]), .Y(hold_3_rdata[24]));
  HB4xp67_ASAP7_75t_L hold_4_rdata_24 (.A(hold_3_rdata[24]), .Y(hold_4_rdata[24]));
  HB4xp67_ASAP7_75t_L hold_1_rdata_25 (.A(s_axil_rdata[25]), .Y(hold_1_rdata[25]));
  HB4xp67_ASAP7_75t_L hold_2_rdata_25 (.A(hold_1_rdata[25]), .Y(hold_2_rdata[25]));
  HB4xp67_ASAP7_75t_L hold_3_rdata_25 (.A(hold_2_rdata[25]), .Y(hold_3_rdata[25]));
  HB4xp67_ASAP7_75t_L hold_4_rdata_25 (.A(hold_3_rdata[25]), .Y(hold_4_rdata[25]));
  HB4xp67_ASAP7_75t_L hold_1_rdata_26 (.A(s_axil_rdata[26]), .Y(hold_1_rdata[26]));
  HB4xp67_ASAP7_75t_L hold_2_rdata_26 (.A(hold_1_rdata[26]), .Y(hold_2_rdata[26]));
  HB4xp67_ASAP7_75t_L hold_3_rdata_26 (.A(hold_2_rdata[26]), .Y(hold_3_rdata[26]));
  HB4xp67_ASAP7_75t_L hold_4_rdata_26 (.A(hold_3_rdata[26]), .Y(hold_4_rdata[26]));
  HB4xp67_ASAP7_75t_L hold_1_rdata_27 (.A(s_axil_rdata[27]), .Y(hold_1_rdata[27]));
  HB4xp67_ASAP7_75t_L hold_2_rdata_27 (.A(hold_1_rdata[27]), .Y(hold_2_rdata[27]));
  HB4xp67_ASAP7_75t_L hold_3_rdata_27 (.A(hold_2_rdata[27]), .Y(hold_3_rdata[27]));
  HB4xp67_ASAP7_75t_L hold_4_rdata_27 (.A(hold_3_rdata[27]), .Y(hold_4_rdata[27]));
  HB4xp67_ASAP7_75t_L hold_1_rdata_28 (.A(s_axil_rdata[28]), .Y(hold_1_rdata[28]));
  HB4xp67_ASAP7_75t_L hold_2_rdata_28 (.A(hold_1_rdata[28]), .Y(hold_2_rdata[28]));
  HB4xp67_ASAP7_75t_L hold_3_rdata_28 (.A(hold_2_rdata[28]), .Y(hold_3_rdata[28]));
  HB4xp67_ASAP7_75t_L hold_4_rdata_28 (.A(hold_3_rdata[28]), .Y(hold_4_rdata[28]));
  HB4xp67_ASAP7_75t_L hold_1_rdata_29 (.A(s_axil_rdata[29]), .Y(hold_1_rdata[29]));
  HB4xp67_ASAP7_75t_L hold_2_rdata_29 (.A(hold_1_rdata[29]), .Y(hold_2_rdata[29]));
  HB4xp67_ASAP7_75t_L hold_3_rdata_29 (.A(hold_2_rdata[29]), .Y(hold_3_rdata[29]));
  HB4xp67_ASAP7_75t_L hold_4_rdata_29 (.A(hold_3_rdata[29]), .Y(hold_4_rdata[29]));
  HB4xp67_ASAP7_75t_L hold_1_rdata_30 (.A(s_axil_rdata[30]), .Y(hold_1_rdata[30]));
  HB4xp67_ASAP7_75t_L hold_2_rdata_30 (.A(hold_1_rdata[30]), .Y(hold_2_rdata[30]));
  HB4xp67_ASAP7_75t_L hold_3_rdata_30 (.A(hold_2_rdata[30]), .Y(hold_3_rdata[30]));
  HB4xp67_ASAP7_75t_L hold_4_rdata_30 (.A(hold_3_rdata[30]), .Y(hold_4_rdata[30]));
  HB4xp67_ASAP7_75t_L hold_1_rdata_31 (.A(s_axil_rdata[31]), .Y(hold_1_rdata[31]));
  HB4xp67_ASAP7_75t_L hold_2_rdata_31 (.A(hold_1_rdata[31]), .Y(hold_2_rdata[31]));
  HB4xp67_ASAP7_75t_L hold_3_rdata_31 (.A(hold_2_rdata[31]), .Y(hold_3_rdata[31]));
  HB4xp67_ASAP7_75t_L hold_4_rdata_31 (.A(hold_3_rdata[31]), .Y(hold_4_rdata[31]));
  HB4xp67_ASAP7_75t_L hold_1_rresp_0 (.A(s_axil_rresp[0]), .Y(hold_1_rresp[0]));
  HB4xp67_ASAP7_75t_L hold_2_rresp_0 (.A(hold_1_rresp[0]), .Y(hold_2_rresp[0]));
  HB4xp67_ASAP7_75t_L hold_3_rresp_0 (.A(hold_2_rresp[0]), .Y(hold_3_rresp[0]));
  HB4xp67_ASAP7_75t_L hold_4_rresp_0 (.A(hold_3_rresp[0]), .Y(hold_4_rresp[0]));
  HB4xp67_ASAP7_75t_L hold_1_rresp_1 (.A(s_axil_rresp[1]), .Y(hold_1_rresp[1]));
  HB4xp67_ASAP7_75t_L hold_2_rresp_1 (.A(hold_1_rresp[1]), .Y(hold_2_rresp[1]));
  HB4xp67_ASAP7_75t_L hold_3_rresp_1 (.A(hold_2_rresp[1]), .Y(hold_3_rresp[1]));
  HB4xp67_ASAP7_75t_L hold_4_rresp_1 (.A(hold_3_rresp[1]), .Y(hold_4_rresp[1]));
  HB4xp67_ASAP7_75t_L hold_1_rvalid (.A(s_axil_rvalid), .Y(hold_1_rvalid));
  HB4xp67_ASAP7_75t_L hold_2_rvalid (.A(hold_1_rvalid), .Y(hold_2_rvalid));
  HB4xp67_ASAP7_75t_L hold_3_rvalid (.A(hold_2_rvalid), .Y(hold_3_rvalid));
  HB4xp67_ASAP7_75t_L hold_4_rvalid (.A(hold_3_rvalid), .Y(hold_4_rvalid));

  // Fabric registers from the block
  DFFHQNx1_ASAP7_75t_L fabric_awready_reg (.CLK(fabric_clk), .D(hold_4_awready), .QN(fabric_awready));
  DFFHQNx1_ASAP7_75t_L fabric_wready_reg (.CLK(fabric_clk), .D(hold_4_wready), .QN(fabric_wready));
  DFFHQNx1_ASAP7_75t_L fabric_bresp_0_reg (.CLK(fabric_clk), .D(hold_4_bresp[0]), .QN(fabric_bresp[0]));
  DFFHQNx1_ASAP7_75t_L fabric_bresp_1_reg (.CLK(fabric_clk), .D(hold_4_bresp[1]), .QN(fabric_bresp[1]));
  DFFHQNx1_ASAP7_75t_L fabric_bvalid_reg (.CLK(fabric_clk), .D(hold_4_bvalid), .QN(fabric_bvalid));
  DFFHQNx1_ASAP7_75t_L fabric_arready_reg (.CLK(fabric_clk), .D(hold_4_arready), .QN(fabric_arready));
  DFFHQNx1_ASAP7_75t_L fabric_rdata_0_reg (.CLK(fabric_clk), .D(hold_4_rdata[0]), .QN(fabric_rdata[0]));
  DFFHQNx1_ASAP7_75t_L fabric_rdata_1_reg (.CLK(fabric_clk), .D(hold_4_rdata[1]), .QN(fabric_rdata[1]));
  DFFHQNx1_ASAP7_75t_L fabric_rdata_2_reg (.CLK(fabric_clk), .D(hold_4_rdata[2]), .QN(fabric_rdata[2]));
  DFFHQNx1_ASAP7_75t_L fabric_rdata_3_reg (.CLK(fabric_clk), .D(hold_4_rdata[3]), .QN(fabric_rdata[3]));
  DFFHQNx1_ASAP7_75t_L fabric_rdata_4_reg (.CLK(fabric_clk), .D(hold_4_rdata[4]), .QN(fabric_rdata[4]));
  DFFHQNx1_ASAP7_75t_L fabric_rdata_5_reg (.CLK(fabric_clk), .D(hold_4_rdata[5]), .QN(fabric_rdata[5]));
  DFFHQNx1_ASAP7_75t_L fabric_rdata_6_reg (.CLK(fabric_clk), .D(hold_4_rdata[6]), .QN(fabric_rdata[6]));
  DFFHQNx1_ASAP7_75t_L fabric_rdata_7_reg (.CLK(fabric_clk), .D(hold_4_rdata[7]), .QN(fabric_rdata[7]));
  DFFHQNx1_ASAP7_75t_L fabric_rdata_8_reg (.CLK(fabric_clk), .D(hold_4_rdata[8]), .QN(fabric_rdata[8]));
  DFFHQNx1_ASAP7_75t_L fabric_rdata_9_reg (.CLK(fabric_clk), .D(hold_4_rdata[9]), .QN(fabric_rdata[9]));
  DFFHQNx1_ASAP7_75t_L fabric_rdata_10_reg (.CLK(fabric_clk), .D(hold_4_rdata[10]), .QN(fabric_rdata[10]));
  DFFHQNx1_ASAP7_75t_L fabric_rdata_11_reg (.CLK(fabric_clk), .D(hold_4_rdata[11]), .QN(fabric_rdata[11]));
  DFFHQNx1_ASAP7_75t_L fabric_rdata_12_reg (.CLK(fabric_clk), .D(hold_4_rdata[12]), .QN(fabric_rdata[12]));
  DFFHQNx1_ASAP7_75t_L fabric_rdata_13_reg (.CLK(fabric_clk), .D(hold_4_rdata[13]), .QN(fabric_rdata[13]));
  DFFHQNx1_ASAP7_75t_L fabric_rdata_14_reg (.CLK(fabric_clk), .D(hold_4_rdata[14]), .QN(fabric_rdata[14]));
  DFFHQNx1_ASAP7_75t_L fabric_rdata_15_reg (.CLK(fabric_clk), .D(hold_4_rdata[15]), .QN(fabric_rdata[15]));
  DFFHQNx1_ASAP7_75t_L fabric_rdata_16_reg (.CLK(fabric_clk), .D(hold_4_rdata[16]), .QN(fabric_rdata[16]));
  DFFHQNx1_ASAP7_75t_L fabric_rdata_17_reg (.CLK(fabric_clk), .D(hold_4_rdata[17]), .QN(fabric_rdata[17]));
  DFFHQNx1_ASAP7_75t_L fabric_rdata_18_reg (.CLK(fabric_clk), .D(hold_4_rdata[18]), .QN(fabric_rdata[18]));
  DFFHQNx1_ASAP7_75t_L fabric_rdata_19_reg (.CLK(fabric_clk), .D(hold_4_rdata[19]), .QN(fabric_rdata[19]));
  DFFHQNx1_ASAP7_75t_L fabric_rdata_20_reg (.CLK(fabric_clk), .D(hold_4_rdata[20]), .QN(fabric_rdata[20]));
  DFFHQNx1_ASAP7_75t_L fabric_rdata_21_reg (.CLK(fabric_clk), .D(hold_4_rdata[21]), .QN(fabric_rdata[21]));
  DFFHQNx1_ASAP7_75t_L fabric_rdata_22_reg (.CLK(fabric_clk), .D(hold_4_rdata[22]), .QN(fabric_rdata[22]));
  DFFHQNx1_ASAP7_75t_L fabric_rdata_23_reg (.CLK(fabric_clk), .D(hold_4_rdata[23]), .QN(fabric_rdata[23]));
  DFFHQNx1_ASAP7_75t_L fabric_rdata_24_reg (.CLK(fabric_clk), .D(hold_4_rdata[24]), .QN(fabric_rdata[24]));
  DFFHQNx1_ASAP7_75t_L fabric_rdata_25_reg (.CLK(fabric_clk), .D(hold_4_rdata[25]), .QN(fabric_rdata[25]));
  DFFHQNx1_ASAP7_75t_L fabric_rdata_26_reg (.CLK(fabric_clk), .D(hold_4_rdata[26]), .QN(fabric_rdata[26]));
  DFFHQNx1_ASAP7_75t_L fabric_rdata_27_reg (.CLK(fabric_clk), .D(hold_4_rdata[27]), .QN(fabric_rdata[27]));
  DFFHQNx1_ASAP7_75t_L fabric_rdata_28_reg (.CLK(fabric_clk), .D(hold_4_rdata[28]), .QN(fabric_rdata[28]));
  DFFHQNx1_ASAP7_75t_L fabric_rdata_29_reg (.CLK(fabric_clk), .D(hold_4_rdata[29]), .QN(fabric_rdata[29]));
  DFFHQNx1_ASAP7_75t_L fabric_rdata_30_reg (.CLK(fabric_clk), .D(hold_4_rdata[30]), .QN(fabric_rdata[30]));
  DFFHQNx1_ASAP7_75t_L fabric_rdata_31_reg (.CLK(fabric_clk), .D(hold_4_rdata[31]), .QN(fabric_rdata[31]));
  DFFHQNx1_ASAP7_75t_L fabric_rresp_0_reg (.CLK(fabric_clk), .D(hold_4_rresp[0]), .QN(fabric_rresp[0]));
  DFFHQNx1_ASAP7_75t_L fabric_rresp_1_reg (.CLK(fabric_clk), .D(hold_4_rresp[1]), .QN(fabric_rresp[1]));
  DFFHQNx1_ASAP7_75t_L fabric_rvalid_reg (.CLK(fabric_clk), .D(hold_4_rvalid), .QN(fabric_rvalid));

endmodule
