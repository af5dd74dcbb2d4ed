// AXI4-Lite valids at the frame view

`timescale 1ns/1ps

module ccm_valids_tb;

  // Register map
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] GRID = 16'h0004;
  localparam logic [15:0] CELL = 16'h0008;
  localparam logic [15:0] STATUS = 16'h000C;
  localparam logic [15:0] CLIP = 16'h0010;
  localparam int          TARGETS = 5;
  localparam int          STATUS_SLOT = 3;

  logic [15:0] target_address [TARGETS] = '{CTRL, GRID, CELL, STATUS, CLIP};
  string       target_name [TARGETS] = '{"CTRL", "GRID", "CELL", "STATUS", "CLIP"};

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

  // Run the clock
  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Sample every value as the rising edge sees it
  // The bench moves its inputs at any time within a cycle, and the frame view follows the valids through
  // combinational logic, so only the values from before the edge show what the clk registers take.
  clocking sample @(posedge clk);
    input control_edge = dut.control_edge;
    input awvalid = s_axil_awvalid;
    input wvalid = s_axil_wvalid;
    input awready = s_axil_awready;
    input wready = s_axil_wready;
    input arvalid = s_axil_arvalid;
    input arready = s_axil_arready;
    input tvalid = s_axis_tvalid;
    input tready = s_axis_tready;
    input tuser = s_axis_tuser;
    input output_valid = m_axis_tvalid;
    input output_ready = m_axis_tready;
    input clip_level = dut.u_csr.clip_level;
    input next_clip_level = dut.u_csr.next_clip_level;
    input frame_clip_level = dut.u_csr.frame_clip_level;
`ifndef CCM_CONFIG_DIRECT
    input enable = dut.u_csr.enable;
    input nodes_x = dut.u_csr.nodes_x;
    input nodes_y = dut.u_csr.nodes_y;
    input nodes_z = dut.u_csr.nodes_z;
    input shift_x = dut.u_csr.shift_x;
    input shift_y = dut.u_csr.shift_y;
    input shift_z = dut.u_csr.shift_z;
    input next_enable = dut.u_csr.next_enable;
    input next_nodes_x = dut.u_csr.next_nodes_x;
    input next_nodes_y = dut.u_csr.next_nodes_y;
    input next_nodes_z = dut.u_csr.next_nodes_z;
    input next_shift_x = dut.u_csr.next_shift_x;
    input next_shift_y = dut.u_csr.next_shift_y;
    input next_shift_z = dut.u_csr.next_shift_z;
    input frame_enable = dut.u_csr.frame_enable;
    input frame_nodes_x = dut.u_csr.frame_nodes_x;
    input frame_nodes_y = dut.u_csr.frame_nodes_y;
    input frame_nodes_z = dut.u_csr.frame_nodes_z;
    input frame_shift_x = dut.u_csr.frame_shift_x;
    input frame_shift_y = dut.u_csr.frame_shift_y;
    input frame_shift_z = dut.u_csr.frame_shift_z;
`endif
`ifdef CCM_STATUS_CLEAR
    input status_clear = dut.u_csr.status_clear;
    input status_write = dut.u_csr.write_now[STATUS_SLOT];
    input clear_bit = dut.u_csr.write_data[10];
    input clear_strobe = dut.u_csr.write_strobe[1];
`endif
  endclocking

  // Check the view at every clk edge that is not a control edge
  int cycle = 0;
  int checks = 0;
  int errors = 0;
  int pending_edges = 0;

  function automatic void compare(input string view, input logic [11:0] shown, input string source,
                                  input logic [11:0] held);
    checks++;
    if (shown !== held) begin
      errors++;
      $error("cycle %0d: %s %h differs from %s %h at a clk edge that is not a control edge", cycle, view, shown,
             source, held);
    end
  endfunction

  always @(sample) begin
    bit pending;
    cycle++;
    if (cycle % 20000 == 0) begin
      $display("valids bench: cycle %0d, %s", cycle, tally());
    end

    // Count the edges at which a write or a reset is about to change a viewed register, where a view that
    // followed the valids would differ from its register
    pending = 1'b0;
    if (sample.control_edge === 1'b0) begin
      compare("frame_clip_level", sample.frame_clip_level, "clip_level", sample.clip_level);
      pending = sample.next_clip_level !== sample.clip_level;
`ifndef CCM_CONFIG_DIRECT
      compare("frame_enable", 12'(sample.frame_enable), "enable", 12'(sample.enable));
      compare("frame_nodes_x", 12'(sample.frame_nodes_x), "nodes_x", 12'(sample.nodes_x));
      compare("frame_nodes_y", 12'(sample.frame_nodes_y), "nodes_y", 12'(sample.nodes_y));
      compare("frame_nodes_z", 12'(sample.frame_nodes_z), "nodes_z", 12'(sample.nodes_z));
      compare("frame_shift_x", 12'(sample.frame_shift_x), "shift_x", 12'(sample.shift_x));
      compare("frame_shift_y", 12'(sample.frame_shift_y), "shift_y", 12'(sample.shift_y));
      compare("frame_shift_z", 12'(sample.frame_shift_z), "shift_z", 12'(sample.shift_z));
      pending |= {sample.next_enable, sample.next_nodes_x, sample.next_nodes_y, sample.next_nodes_z,
                  sample.next_shift_x, sample.next_shift_y, sample.next_shift_z}
                 !== {sample.enable, sample.nodes_x, sample.nodes_y, sample.nodes_z,
                      sample.shift_x, sample.shift_y, sample.shift_z};
`endif
`ifdef CCM_STATUS_CLEAR
      checks++;
      if (sample.status_clear !== 1'b0) begin
        errors++;
        $error("cycle %0d: status_clear %b at a clk edge that is not a control edge", cycle, sample.status_clear);
      end
      pending |= sample.status_write === 1'b1 && sample.clear_bit === 1'b1 && sample.clear_strobe === 1'b1;
`endif
      if (pending) begin
        pending_edges++;
      end
    end
  end

  // Hold the mark to ctl_clk, which is high a quarter period after each control edge and low after every other
  always @(sample) begin
    logic marked;
    marked = sample.control_edge;
    #(period_ns / 4.0);
    if (marked === 1'b0 || marked === 1'b1) begin
      checks++;
      if (ctl_clk_out !== marked) begin
        errors++;
        $error("cycle %0d: control_edge was %b before the edge, but ctl_clk is %b after it", cycle, marked,
               ctl_clk_out);
      end
    end
  end

  // Seed each stimulus thread from the run's seed
  function automatic void seed_thread(input int stream);
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed * 16 + stream));
  endfunction

  // Wait for a number of edges, then for a random time within that cycle
  // Every change of an input lands between two edges, so that the design and the sampled values agree on it.
  task automatic after_edges(input int fewest, input int most);
    repeat ($urandom_range(fewest, most)) @(sample);
    #(period_ns * $urandom_range(1, 19) / 20.0);
  endtask

  // Write master
  // Each write raises its valids together or apart, then either completes at a handshake or is withdrawn at a
  // random time, one valid at a time now and then.
  int writes = 0;
  int withdrawn_writes = 0;
  int written [TARGETS];
  bit running = 1'b0;

  task automatic raise_write();
    int first;
    int second;
    repeat ($urandom_range(1, 13)) @(sample);
    first = $urandom_range(1, 18);
    second = $urandom_range(first + 1, 19);
    #(period_ns * first / 20.0);
    case ($urandom_range(0, 4))
      0, 1: begin
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
      end
      2: begin
        s_axil_awvalid = 1'b1;
        #(period_ns * (second - first) / 20.0);
        s_axil_wvalid = 1'b1;
      end
      3: begin
        s_axil_wvalid = 1'b1;
        after_edges(1, 3);
        s_axil_awvalid = 1'b1;
      end
      default: begin
        s_axil_awvalid = 1'b1;
        after_edges(1, 3);
        s_axil_wvalid = 1'b1;
      end
    endcase
  endtask

  task automatic drop_write();
    after_edges(0, 0);
    case ($urandom_range(0, 2))
      0: begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
      1: begin
        s_axil_awvalid = 1'b0;
        after_edges(1, 2);
        s_axil_wvalid = 1'b0;
      end
      default: begin
        s_axil_wvalid = 1'b0;
        after_edges(1, 2);
        s_axil_awvalid = 1'b0;
      end
    endcase
  endtask

  initial begin : write_master
    int slot;
    int waited;
    seed_thread(1);
    wait (running);
    forever begin
      slot = $urandom_range(0, TARGETS - 1);
      s_axil_awaddr = target_address[slot] | 16'($urandom_range(0, 3));
      s_axil_wdata = $urandom();
      s_axil_wstrb = $urandom_range(0, 7) == 0 ? 4'($urandom()) : 4'hF;
      raise_write();

      // Wait for the handshake, or withdraw the write
      waited = 0;
      forever begin
        @(sample);
        waited++;
        if (sample.control_edge && sample.awready && sample.wready && sample.awvalid && sample.wvalid) begin
          writes++;
          written[slot]++;
          after_edges(0, 1);
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
          break;
        end
        if ($urandom_range(0, 11) == 0 || waited > 60) begin
          withdrawn_writes++;
          drop_write();
          break;
        end
      end
    end
  end

  // Read master
  int reads = 0;
  int withdrawn_reads = 0;

  initial begin : read_master
    int waited;
    seed_thread(2);
    wait (running);
    forever begin
      s_axil_araddr = target_address[$urandom_range(0, TARGETS - 1)];
      after_edges(1, 13);
      s_axil_arvalid = 1'b1;
      waited = 0;
      forever begin
        @(sample);
        waited++;
        if (sample.control_edge && sample.arready && sample.arvalid) begin
          reads++;
          after_edges(0, 1);
          s_axil_arvalid = 1'b0;
          break;
        end
        if ($urandom_range(0, 11) == 0 || waited > 60) begin
          withdrawn_reads++;
          after_edges(0, 0);
          s_axil_arvalid = 1'b0;
          break;
        end
      end
    end
  end

  // Stall the responses and the output now and then
  initial begin : response_readies
    seed_thread(3);
    wait (running);
    forever begin
      after_edges(1, 1);
      s_axil_bready = $urandom_range(0, 3) != 0;
      s_axil_rready = $urandom_range(0, 3) != 0;
      m_axis_tready = $urandom_range(0, 7) != 0;
    end
  end

  // Pixel source: frames of random length with gaps, so that frames start at varied edges
  int frames = 0;
  int frames_at_control = 0;
  int pixels = 0;
  int outputs = 0;

  always @(sample) begin
    if (sample.output_valid === 1'b1 && sample.output_ready) begin
      outputs++;
    end
  end

  initial begin : pixel_source
    int length;
    int index;
    seed_thread(4);
    length = 1;
    index = 0;
    wait (running);
    forever begin
      @(sample);
      if (sample.tvalid && sample.tready === 1'b1) begin
        pixels++;
        if (sample.tuser) begin
          frames++;
          if (sample.control_edge) begin
            frames_at_control++;
          end
        end
        after_edges(0, 0);
        s_axis_tvalid = 1'b0;
        s_axis_tuser = 1'b0;
        s_axis_tlast = 1'b0;
      end else if (!s_axis_tvalid) begin
        after_edges(0, 0);
      end
      if (!s_axis_tvalid && $urandom_range(0, 2) != 0) begin
        if (index == 0) begin
          length = $urandom_range(1, 24);
        end
        s_axis_tdata = {12'($urandom()), 12'($urandom()), 12'($urandom())};
        s_axis_tuser = index == 0;
        s_axis_tlast = index == length - 1;
        s_axis_tvalid = 1'b1;
        index = index == length - 1 ? 0 : index + 1;
      end
    end
  end

  // Control resets, and now and then both resets, which stop ctl_clk and restart it on a new phase
  int unsigned seed = 1;
  int          cycles = 100000;
  int          control_resets = 0;
  int          both_resets = 0;

  initial begin : resets
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    seed_thread(5);
    $display("valids bench: seed %0d, %0d cycles", seed, cycles);

    // Power up with both resets held
    after_edges(8, 8);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (20) @(sample);
    running = 1'b1;

    forever begin
      after_edges(1, 601);
      if ($urandom_range(0, 3) == 0) begin
        both_resets++;
        rst_n = 1'b0;
        ctl_rst_n = 1'b0;
        after_edges(1, 31);
        if ($urandom_range(0, 1)) begin
          rst_n = 1'b1;
          after_edges(1, 2);
          ctl_rst_n = 1'b1;
        end else begin
          ctl_rst_n = 1'b1;
          after_edges(1, 2);
          rst_n = 1'b1;
        end
      end else begin
        control_resets++;
        ctl_rst_n = 1'b0;
        after_edges(1, 31);
        ctl_rst_n = 1'b1;
      end
    end
  end

  // Report progress, then judge the run
  function automatic string tally();
    return $sformatf({"%0d checks, %0d pending edges, %0d writes (%0d withdrawn), %0d reads (%0d withdrawn), ",
                      "%0d frames, %0d pixels in, %0d out"}, checks, pending_edges, writes, withdrawn_writes, reads,
                     withdrawn_reads, frames, pixels, outputs);
  endfunction

  initial begin : judge
    wait (running);
    wait (cycle >= cycles);

    // Refuse a run whose traffic could not have shown a fault
    $display("valids bench: %0d cycles, %s, %0d frames started at a control edge, %0d control resets, %0d of both",
             cycle, tally(), frames_at_control, control_resets, both_resets);
    for (int slot = 0; slot < TARGETS; slot++) begin
      $display("valids bench: %0d writes to %s", written[slot], target_name[slot]);
      if (written[slot] < cycles / 2000) begin
        errors++;
        $error("too few writes to %s for the run to count", target_name[slot]);
      end
    end
    if (pending_edges < cycles / 200 || withdrawn_writes < cycles / 1000 || withdrawn_reads < cycles / 1000
        || reads < cycles / 500 || frames_at_control < cycles / 1000 || frames - frames_at_control < cycles / 1000
        || control_resets + both_resets < cycles / 2000) begin
      errors++;
      $error("the traffic was too thin for the run to count");
    end
    if (errors == 0) begin
      $display("VALIDS PASS");
    end else begin
      $display("VALIDS FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
