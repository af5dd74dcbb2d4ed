// Reset pulses no shorter than the interface document asks

module ccm_reset_rule (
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

  // Stretch each reset pulse to at least 12 clk cycles
  // A low sample reloads the count, so the block sees the reset for that edge and the next 11.
  logic [3:0] core_left;
  logic [3:0] control_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_left <= 4'd11;
    end else if (core_left != 4'd0) begin
      core_left <= core_left - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!ctl_rst_n) begin
      control_left <= 4'd11;
    end else if (control_left != 4'd0) begin
      control_left <= control_left - 4'd1;
    end
  end

  ccm u_ccm (
    .rst_n     (rst_n & (core_left == 4'd0)),
    .ctl_rst_n (ctl_rst_n & (control_left == 4'd0)),
    .*
  );

endmodule
