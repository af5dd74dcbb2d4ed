// Scan shift bench

module ccm_scan_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN = 256;
  localparam int LONGEST = 4096;
  localparam realtime PERIOD = 10.0;

  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        ctl_clk_out;
  logic        s_axis_tready;
  logic [35:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;

  always #(PERIOD / 2) clk = ~clk;

  // Shift mode: scan_en and test_mode high, every other input held
  ccm u_dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ctl_rst_n      (1'b1),
    .ctl_clk_out    (ctl_clk_out),
    .s_axis_tdata   (36'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tuser   (1'b0),
    .s_axis_tlast   (1'b0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awaddr  (16'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (16'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (1'b1),
    .test_mode      (1'b1)
  );

  // Chain table: index, flop count and inversion parity from scan_in to scan_out
  int length [CHAINS];
  bit inverts [CHAINS];
  int errors = 0;

  task automatic read_table();
    string path;
    int    file;
    int    index;
    int    count;
    int    parity;
    int    rows = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL (no +chains=FILE given)");
      $fatal(1, "scan bench has no chain table");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL (chain table %s not readable)", path);
      $fatal(1, "scan bench has no chain table");
    end
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = -1;
    end
    while ($fscanf(file, "%d %d %d", index, count, parity) == 3) begin
      if (index >= 0 && index < CHAINS) begin
        length[index] = count;
        inverts[index] = parity[0];
        rows++;
      end
    end
    $fclose(file);
    $display("scan: %0d chains read from %s", rows, path);
  endtask

  // Bits shifted in, one queue per chain; entry m - 1 is taken at clk edge m
  bit shifted [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];

  function automatic void report(input int chain, input int edge_index, input logic seen, input logic want);
    mismatches[chain]++;
    errors++;
    if (mismatches[chain] <= 3) begin
      $display("FAIL chain %0d after edge %0d: scan_out %b, expected %b", chain, edge_index, seen, want);
    end
  endfunction

  initial begin
    int   longest;
    int   edges;
    logic want;
    longest = 0;
    read_table();
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] < 0) begin
        $display("FAIL chain %0d missing from the table", k);
        errors++;
      end else if (length[k] == 0) begin
        $display("FAIL chain %0d holds no flop", k);
        errors++;
      end else if (length[k] > LONGEST) begin
        $display("FAIL chain %0d of %0d flops is beyond the bench's %0d", k, length[k], LONGEST);
        errors++;
      end else if (length[k] > longest) begin
        longest = length[k];
      end
    end
    edges = longest + PATTERN - 1;
    $display("scan: shifting %0d bits at %0.0f MHz, longest chain %0d flops", edges, 1000.0 / PERIOD, longest);

    // Drive the first bit before the first edge
    for (int k = 0; k < CHAINS; k++) begin
      shifted[k].push_back(1'($urandom));
      scan_in[k] = shifted[k][0];
    end

    // Compare between edges, then drive the next bit
    for (int m = 1; m <= edges; m++) begin
      @(posedge clk);
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (length[k] > 0 && m >= length[k]) begin
          want = shifted[k][m - length[k]] ^ inverts[k];
          compared[k]++;
          if (scan_out[k] !== want) begin
            report(k, m, scan_out[k], want);
          end
        end
        shifted[k].push_back(1'($urandom));
        scan_in[k] = shifted[k][m];
      end
      if (m % 200 == 0) begin
        $display("scan: %0d edges, %0d mismatches so far", m, errors);
      end
    end

    // Report each chain
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] > 0) begin
        $display("scan: chain %0d, %0d flops, %s, %0d bits compared, %0d mismatches", k, length[k],
                 inverts[k] ? "inverting" : "non-inverting", compared[k], mismatches[k]);
        if (compared[k] < PATTERN) begin
          $display("FAIL chain %0d compared only %0d bits", k, compared[k]);
          errors++;
        end
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS");
      $finish;
    end else begin
      $display("SCAN FAIL (%0d errors)", errors);
      $fatal(1, "scan bench failed");
    end
  end

endmodule
