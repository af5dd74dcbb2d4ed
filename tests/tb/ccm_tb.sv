// Borbalo-CCM top-level testbench

`timescale 1ns/1ps

module ccm_tb;

  // Record kinds and fields, as tests/gen_cases.py writes them
  localparam int MAX_RECORDS = 8192;
  localparam int KIND_END = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_READ = 2;
  localparam int KIND_NODE = 3;
  localparam int KIND_ACTION = 4;
  localparam int KIND_PIXEL = 5;
  localparam int KIND_PIXELS = 15;

  localparam int POSTED = 1;
  localparam int TRACKED = 2;
  localparam int CONFIG_KIND = 4;
  localparam int AFTER_CORE = 8;
  localparam int AW_FIRST = 16;
  localparam int W_FIRST = 32;
  localparam int PAIRED = 1;
  localparam int BUSY_CHECK = 2;
  localparam int THROUGH_RESET = 4;
  localparam int SKIP_STAGED = 1;

  localparam int RELEASE = 1;
  localparam int WAIT_IN = 2;
  localparam int WAIT_OUT = 3;
  localparam int WAIT_CYCLES = 4;
  localparam int RESP_WAIT = 5;
  localparam int CORE_RESET = 6;
  localparam int CORE_RELEASE = 7;
  localparam int CTL_RESET = 8;
  localparam int CTL_RELEASE = 9;
  localparam int BOTH_RESET = 10;
  localparam int BOTH_RELEASE = 11;
  localparam int SINK_MODE = 12;
  localparam int SOURCE_MODE = 13;
  localparam int CTL_WAIT = 14;
  localparam int QUEUE_FULL = 15;
  localparam int RELEASE_LATER = 16;
  localparam int AXI_READY_MODE = 17;
  localparam int MEASURE_BEGIN = 20;
  localparam int MEASURE_END = 21;
  localparam int BURST_BEGIN = 22;
  localparam int BURST_END = 23;
  localparam int TEST_MODE = 25;

  // Assert the control reset right after the edge that accepts the next write
  localparam int ON_WRITE = -1;

  localparam int ALWAYS = 0;
  localparam int RANDOM = 1;
  localparam int STALL = 2;
  localparam int BURSTS = 3;
  localparam int PERIODIC = 4;

  localparam logic [15:0] ADDR_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_COEF01 = 16'h0020;
  localparam logic [15:0] ADDR_COMMIT = 16'h0030;

  // Reset delays of the interface document. A delay of d means that the port shows the new
  // state right after the d-th rising edge of clk that follows the edge after which the
  // bench changed the reset input.
  localparam int CORE_ASSERT_MAX = 6;
  localparam int CORE_RISE_MIN = 3;
  localparam int CORE_RISE_MAX = 6;
  localparam int CTL_ASSERT_MAX = 12;
  localparam int CTL_RISE_MAX = 12;
  localparam int CLOCK_STOP_MAX = 6;
  localparam int CLOCK_RUN_MAX = 8;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam longint WATCHDOG_CYCLES = 400000;
  localparam longint PROGRESS_CYCLES = 20000;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ctl_rst_n = 1'b0;
  wire         ctl_clk_out;
  logic [35:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  wire  [35:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  logic [15:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [15:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  ccm dut (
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

  // Run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 1.0;
  int unsigned random_state = 32'h1234_5678;

  // Case file
  logic [127:0] records [0:MAX_RECORDS-1];
  int control_count = 0;
  int pixel_base = 0;
  int pixel_count = 0;

  // Derived from STATUS.LANES
  int lanes = 0;
  int latency = 18;
  int queue_size = 11;
  real nominal_rate = 0.5;

  // Time base: cycle is the index of the next rising edge of clk
  longint cycle = -1;
  event strobe;
  event high_phase;

  // Values just before each rising edge
  logic        snap_s_tvalid = 1'b0;
  logic        snap_s_tready = 1'b0;
  logic [35:0] snap_m_tdata = '0;
  logic        snap_m_tvalid = 1'b0;
  logic        snap_m_tready = 1'b0;
  logic        snap_m_tuser = 1'b0;
  logic        snap_m_tlast = 1'b0;
  logic        snap_awvalid = 1'b0;
  logic        snap_awready = 1'b0;
  logic        snap_wvalid = 1'b0;
  logic        snap_wready = 1'b0;
  logic        snap_bvalid = 1'b0;
  logic        snap_bready = 1'b0;
  logic [1:0]  snap_bresp = '0;
  logic        snap_arvalid = 1'b0;
  logic        snap_arready = 1'b0;
  logic        snap_rvalid = 1'b0;
  logic        snap_rready = 1'b0;
  logic [31:0] snap_rdata = '0;
  logic [1:0]  snap_rresp = '0;

  // Failures
  int errors = 0;
  bit finished = 1'b0;

  // Reset requests from the control program, applied by the pixel engine
  bit      core_request = 1'b0;
  longint  core_release_at = NEVER;
  int      core_resume = 0;
  bit      ctl_request = 1'b0;
  longint  ctl_assert_at = NEVER;
  longint  ctl_release_at = NEVER;
  int      ctl_hold = 0;
  bit      ctl_on_write = 1'b0;
  bit      write_predicted = 1'b0;
  longint  core_fall_cycle = 0;
  longint  core_rise_cycle = -NEVER;
  longint  ctl_fall_cycle = 0;
  longint  ctl_rise_cycle = -NEVER;
  longint  both_fall_cycle = 0;
  longint  both_rise_cycle = -NEVER;
  bit      core_rise_pending = 1'b0;
  int      ctl_epoch = 0;
  int      core_resets = 0;
  int      ctl_resets = 0;
  bit      powered_up = 1'b0;

  // Pixel source and sink
  int      source_index = 0;
  int      source_offer = 0;
  bit      source_offering = 1'b0;
  int      source_limit = 0;
  longint  limit_later_at = NEVER;
  int      limit_later_value = 0;
  int      source_mode = ALWAYS;
  int      source_argument = 0;
  int      source_phase = 0;
  int      sink_index = 0;
  int      sink_mode = ALWAYS;
  int      sink_argument = 0;
  int      sink_run = 0;
  longint  ready_run_start = 0;
  int      in_flight = 0;
  int      most_in_flight = 0;
  longint  last_accept = -NEVER;
  longint  offer_run_start = 0;
  longint  last_slot = -NEVER;
  longint  lost_slots = 0;
  longint  commit_slots_at = 0;
  longint  commit_offer_start = 0;
  longint  commit_cycle = 0;
  int      commit_slot_checks = 0;
  bit      previous_on_time = 1'b0;
  longint  accepted_total = 0;
  longint  output_total = 0;
  longint  accept_cycle [0:MAX_RECORDS-1];
  bit      fresh [0:MAX_RECORDS-1];
  longint  frame_accept = 0;
  bit      held_output = 1'b0;
  logic [37:0] held_value = '0;

  // Tracked writes
  longint  tag_handshake [0:15];
  longint  tag_response [0:15];
  bit      tag_config [0:15];
  bit      tag_new_seen [0:15];

  // Measurement window
  bit      measure_armed = 1'b0;
  bit      measuring = 1'b0;
  longint  measure_first = 0;
  longint  measure_last = 0;
  longint  measure_count = 0;
  realtime measure_first_time = 0;
  realtime measure_last_time = 0;
  bit      latency_pending = 1'b0;
  longint  latency_accept = 0;
  int      latency_measured = -1;

  // AXI4-Lite master state
  longint  ctl_edge = -NEVER;
  longint  ctl_edge_before = -NEVER;
  int      write_handshakes = 0;
  int      read_handshakes = 0;
  int      writes_done = 0;
  int      reads_done = 0;
  logic [1:0]  write_response = 2'b00;
  int      write_tag = 0;
  bit      write_tracked = 1'b0;
  bit      write_config = 1'b0;
  bit      write_after_core = 1'b0;
  logic [15:0] write_address = '0;
  logic [1:0]  read_response = 2'b00;
  logic [31:0] read_expected = '0;
  logic [31:0] read_alternative = '0;
  logic [31:0] read_mask = '0;
  logic [15:0] read_address = '0;
  bit      read_busy_check = 1'b0;
  int      read_tag = 0;
  bit      read_paired = 1'b0;
  longint  paired_write_handshake = NEVER;
  bit      read_outstanding = 1'b0;
  longint  read_handshake_cycle = 0;
  int      read_epoch = 0;
  logic [31:0] last_read_data = '0;
  int      axi_ready_mode = ALWAYS;
  int      axi_ready_argument = 0;
  bit      previous_bvalid_held = 1'b0;
  logic [1:0]  previous_bresp = '0;
  bit      previous_rvalid_held = 1'b0;
  logic [33:0] previous_read = '0;
  bit      previous_bvalid = 1'b0;
  bit      response_due = 1'b0;
  longint  release_reported = -NEVER;
  bit      read_due = 1'b0;

  // Expected write responses, in order
  localparam int RESPONSE_SLOTS = 64;
  logic [1:0] expect_response [0:RESPONSE_SLOTS-1];
  int      expect_tag [0:RESPONSE_SLOTS-1];
  bit      expect_tracked [0:RESPONSE_SLOTS-1];
  bit      expect_commit [0:RESPONSE_SLOTS-1];
  longint  expect_cycle [0:RESPONSE_SLOTS-1];
  int      expect_epoch [0:RESPONSE_SLOTS-1];
  int      expect_head = 0;
  int      expect_tail = 0;
  int      responses_dropped = 0;

  // Staging words last written by NODE records
  logic [31:0] staged [0:4];
  bit      staged_valid [0:4];

  // Control program progress
  int      program_counter = 0;
  longint  last_progress = 0;
  bit      burst = 1'b0;
  bit      burst_aborted = 1'b0;

  // Clock ctl_clk_out checks
  logic    previous_level = 1'b0;
  bit      level_known = 1'b0;
  longint  start_seen = NEVER;
  longint  last_pulse = -NEVER;

  // Reset delay checks
  bit      ctl_rise_pending = 1'b0;
  longint  read_offer_since = NEVER;
  longint  write_offer_since = NEVER;
  int      ctl_ready_checks = 0;
  int      core_assert_checks = 0;
  int      ctl_assert_checks = 0;

  // Response values shown while the valids are low
  logic [1:0]  shown_bresp = '0;
  logic [33:0] shown_read = '0;

  // scan_in is driven at random in the functional mode, where it must not matter, and
  // scan_out, which has no defined value there, is never judged.
  int unsigned scan_state = 32'h2545_F491;

  // Report a failure
  task automatic fail(input string message);
    errors++;
    $display("ERROR run %s cycle %0d: %s", test_name, cycle, message);
    if (errors >= 8) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      $display("FIGURE cycles %0d", cycle);
      $display("run %s: %0d pixels in, %0d out, %0d writes, %0d reads, %0d core and %0d control resets, %0d errors",
               test_name, accepted_total, output_total, writes_done, reads_done, core_resets, ctl_resets, errors);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
  endtask

  // Draw a number below limit
  function automatic int unsigned draw(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (limit == 0) ? 0 : random_state % limit;
  endfunction

  function automatic int field(input logic [127:0] record, input int low, input int width);
    return int'((record >> low) & ((128'd1 << width) - 1));
  endfunction

  function automatic string pixel_text(input logic [35:0] word);
    return $sformatf("R %0d G %0d B %0d (%09h)", word[11:0], word[23:12], word[35:24], word);
  endfunction

  // Clock with a strobe a quarter period before each rising edge
  initial begin : clock
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 4.0);
      cycle = cycle + 1;
      -> strobe;
      #(period_ns / 4.0);
      clk = 1'b1;
      #(period_ns / 4.0);
      -> high_phase;
      #(period_ns / 4.0);
      clk = 1'b0;
    end
  end

  // Take the values that the next rising edge will see
  always @(strobe) begin
    snap_s_tvalid = s_axis_tvalid;
    snap_s_tready = s_axis_tready;
    snap_m_tdata = m_axis_tdata;
    snap_m_tvalid = m_axis_tvalid;
    snap_m_tready = m_axis_tready;
    snap_m_tuser = m_axis_tuser;
    snap_m_tlast = m_axis_tlast;
    snap_awvalid = s_axil_awvalid;
    snap_awready = s_axil_awready;
    snap_wvalid = s_axil_wvalid;
    snap_wready = s_axil_wready;
    snap_bvalid = s_axil_bvalid;
    snap_bready = s_axil_bready;
    snap_bresp = s_axil_bresp;
    snap_arvalid = s_axil_arvalid;
    snap_arready = s_axil_arready;
    snap_rvalid = s_axil_rvalid;
    snap_rready = s_axil_rready;
    snap_rdata = s_axil_rdata;
    snap_rresp = s_axil_rresp;
    write_predicted = cycle == ctl_edge + 2 && snap_awvalid === 1'b1 && snap_awready === 1'b1
                      && snap_wvalid === 1'b1 && snap_wready === 1'b1;
  end

  // Check ctl_clk_out in the high phase of clk
  always @(high_phase) begin
    logic level;
    bit both_low;
    level = ctl_clk_out;
    both_low = !rst_n && !ctl_rst_n;
    if (powered_up || cycle >= CLOCK_STOP_MAX) begin
      if ($isunknown(level)) begin
        fail("ctl_clk_out is unknown");
      end else begin
        if (level_known && level && previous_level) begin
          fail("ctl_clk_out pulsed in two consecutive clk cycles");
        end
        if (both_low && cycle - both_fall_cycle >= CLOCK_STOP_MAX && level) begin
          fail($sformatf("ctl_clk_out pulsed %0d cycles after both resets were asserted", cycle - both_fall_cycle));
        end
        if (!both_low && cycle - both_rise_cycle >= CLOCK_RUN_MAX && level_known && !level && !previous_level) begin
          fail("ctl_clk_out missed a pulse while a reset was released");
        end
        if (!both_low && level && start_seen == NEVER && both_rise_cycle > -NEVER) begin
          start_seen = cycle - both_rise_cycle;
          $display("cycle %0d: ctl_clk_out restarted %0d cycles after a reset was released", cycle, start_seen);
        end
        if (level) begin
          last_pulse = cycle;
        end
        previous_level = level;
        level_known = 1'b1;
      end
    end
  end

  // Pixel engine: resets, source, sink and the core-side checks
  always @(posedge clk) begin
    bit input_handshake;
    bit output_handshake;
    bit core_next;
    bit ctl_next;
    logic [127:0] record;
    logic [35:0] expected;
    logic [35:0] alternative;
    logic [35:0] got;
    int tag;
    bit use_new;
    bit either;
    string why;

    if (!finished) begin
      if (cycle > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: %0d cycles, record %0d, source %0d, sink %0d", cycle, program_counter, source_index, sink_index));
        finish_run();
      end
      if (cycle - last_progress > PROGRESS_CYCLES) begin
        fail($sformatf("no progress for %0d cycles at record %0d (source %0d of %0d, sink %0d)",
                       PROGRESS_CYCLES, program_counter, source_index, source_limit, sink_index));
        finish_run();
      end

      input_handshake = (snap_s_tvalid === 1'b1) && (snap_s_tready === 1'b1);
      output_handshake = (snap_m_tvalid === 1'b1) && (snap_m_tready === 1'b1);

      // Port levels around the core reset
      if (!rst_n && powered_up && cycle - 1 - core_fall_cycle == CORE_ASSERT_MAX) begin
        core_assert_checks++;
      end
      if (!rst_n && cycle - 1 - core_fall_cycle >= CORE_ASSERT_MAX) begin
        if (snap_s_tready !== 1'b0) begin
          fail($sformatf("s_axis_tready is %b while rst_n is asserted", snap_s_tready));
        end
        if (snap_m_tvalid !== 1'b0) begin
          fail($sformatf("m_axis_tvalid is %b while rst_n is asserted", snap_m_tvalid));
        end
      end
      if (rst_n && powered_up && cycle - core_rise_cycle > CORE_RISE_MAX + 1) begin
        if ($isunknown(snap_s_tready) || $isunknown(snap_m_tvalid)) begin
          fail("s_axis_tready or m_axis_tvalid unknown after reset");
        end
      end
      if (rst_n && core_rise_pending) begin
        if (snap_s_tready === 1'b1) begin
          $display("cycle %0d: s_axis_tready rose %0d cycles after rst_n was released", cycle, cycle - 1 - core_rise_cycle);
          if (cycle - 1 - core_rise_cycle < CORE_RISE_MIN || cycle - 1 - core_rise_cycle > CORE_RISE_MAX) begin
            fail($sformatf("s_axis_tready rose %0d cycles after rst_n was released", cycle - 1 - core_rise_cycle));
          end
          core_rise_pending = 1'b0;
        end else if (cycle - 1 - core_rise_cycle > CORE_RISE_MAX) begin
          fail($sformatf("s_axis_tready still low %0d cycles after rst_n was released", cycle - 1 - core_rise_cycle));
          core_rise_pending = 1'b0;
        end
      end

      // Output data and sideband are zero while m_axis_tvalid is low
      if (powered_up && snap_m_tvalid === 1'b0 && {snap_m_tuser, snap_m_tlast, snap_m_tdata} !== 38'd0) begin
        fail($sformatf("m_axis_tuser %b, tlast %b, tdata %09h while m_axis_tvalid is low",
                       snap_m_tuser, snap_m_tlast, snap_m_tdata));
      end

      // AXI4-Lite outputs while ctl_rst_n alone is asserted
      if (!ctl_rst_n && rst_n && core_rise_cycle < ctl_fall_cycle && cycle - 1 - ctl_fall_cycle >= CTL_ASSERT_MAX) begin
        if (cycle - 1 - ctl_fall_cycle == CTL_ASSERT_MAX) begin
          ctl_assert_checks++;
        end
        if ({snap_awready, snap_wready, snap_arready, snap_bvalid, snap_rvalid} !== 5'b0) begin
          fail($sformatf("AXI4-Lite ready and valid outputs %b %0d cycles after ctl_rst_n was asserted",
                         {snap_awready, snap_wready, snap_arready, snap_bvalid, snap_rvalid}, cycle - 1 - ctl_fall_cycle));
        end
        if ({snap_bresp, snap_rresp, snap_rdata} !== 36'd0) begin
          fail($sformatf("s_axil_bresp %b, rresp %b, rdata %08h not zero after the control reset",
                         snap_bresp, snap_rresp, snap_rdata));
        end
      end

      // Note how long each address channel has been offered
      if (snap_arvalid !== 1'b1) begin
        read_offer_since = NEVER;
      end else if (read_offer_since == NEVER) begin
        read_offer_since = cycle - 1;
      end
      if (snap_awvalid !== 1'b1 || snap_wvalid !== 1'b1 || (write_address & 16'hFFFC) == ADDR_COMMIT) begin
        write_offer_since = NEVER;
      end else if (write_offer_since == NEVER) begin
        write_offer_since = cycle - 1;
      end

      // AXI4-Lite ready after ctl_rst_n is released, for a transfer offered in time to be
      // taken by the bound
      if (ctl_rst_n && ctl_rise_pending) begin
        if (snap_arready === 1'b1 || snap_awready === 1'b1) begin
          $display("cycle %0d: AXI4-Lite ready rose %0d cycles after ctl_rst_n was released", cycle, cycle - 1 - ctl_rise_cycle);
          ctl_ready_checks++;
          ctl_rise_pending = 1'b0;
        end else if (cycle - 1 - ctl_rise_cycle >= CTL_RISE_MAX) begin
          if (read_offer_since <= ctl_rise_cycle + CTL_RISE_MAX - 2 || write_offer_since <= ctl_rise_cycle + CTL_RISE_MAX - 2) begin
            fail($sformatf("AXI4-Lite ready still low %0d cycles after ctl_rst_n was released", cycle - 1 - ctl_rise_cycle));
            ctl_ready_checks++;
          end
          ctl_rise_pending = 1'b0;
        end
      end

      // Drive scan_in at random
      scan_state ^= scan_state << 13;
      scan_state ^= scan_state >> 17;
      scan_state ^= scan_state << 5;
      scan_in <= scan_state[15:0];

      // Input slots lost to something other than the pacing of LANES below 9, where a
      // slot is two cycles
      if (snap_s_tvalid !== 1'b1 || !rst_n) begin
        offer_run_start = cycle + 1;
      end else if (snap_s_tready === 1'b0 && powered_up && !(lanes < 9 && last_slot == cycle - 1)) begin
        lost_slots++;
        last_slot = cycle;
      end

      // Input handshake
      if (input_handshake) begin
        if (!rst_n && cycle - 1 - core_fall_cycle >= CORE_ASSERT_MAX) begin
          fail("pixel accepted during core reset");
        end
        if (lanes < 9 && last_accept == cycle - 1) begin
          fail("pixels accepted in two consecutive cycles with LANES below 9");
        end
        last_accept = cycle;
        last_slot = cycle;
        accept_cycle[source_offer] = cycle;
        fresh[source_offer] = (in_flight == 0);
        in_flight++;
        accepted_total++;
        last_progress = cycle;
        if (in_flight > most_in_flight) begin
          most_in_flight = in_flight;
        end
        if (in_flight > queue_size) begin
          fail($sformatf("%0d pixels in flight with a queue of %0d", in_flight, queue_size));
        end
        if (measure_armed) begin
          measure_armed = 1'b0;
          measuring = 1'b1;
          measure_first = cycle;
          measure_first_time = $realtime;
          measure_count = 0;
          if (in_flight == 1) begin
            latency_pending = 1'b1;
            latency_accept = cycle;
          end
        end
        if (measuring && measure_count > 0 && cycle - measure_last != ((lanes == 9) ? 1 : 2)) begin
          fail($sformatf("pixel %0d accepted %0d cycles after the previous one while the output is always ready",
                         source_offer, cycle - measure_last));
        end
        if (measuring) begin
          measure_last = cycle;
          measure_last_time = $realtime;
          measure_count++;
        end
        source_index = source_offer + 1;
        source_offering = 1'b0;
        if (source_index % 1000 == 0) begin
          $display("cycle %0d: %0d pixels sent", cycle, source_index);
        end
      end
      if (lanes < 9 && last_accept == cycle - 1 && snap_s_tready === 1'b1 && !input_handshake) begin
        fail("s_axis_tready high in the cycle after an accepted pixel with LANES below 9");
      end

      // Latency of a pixel that found the pipeline empty
      if (latency_pending && snap_m_tvalid === 1'b1 && cycle > latency_accept) begin
        latency_pending = 1'b0;
        latency_measured = int'(cycle - 1 - latency_accept);
      end

      // Output checks
      if (snap_m_tready === 1'b0) begin
        ready_run_start = cycle + 1;
      end
      if (held_output && rst_n && cycle - core_fall_cycle > CORE_ASSERT_MAX + 2) begin
        if (snap_m_tvalid !== 1'b1 || {snap_m_tuser, snap_m_tlast, snap_m_tdata} !== held_value) begin
          fail("m_axis output changed while it waited for m_axis_tready");
        end
      end
      held_output = (snap_m_tvalid === 1'b1) && (snap_m_tready !== 1'b1);
      held_value = {snap_m_tuser, snap_m_tlast, snap_m_tdata};
      if (snap_m_tvalid === 1'b1 && in_flight == 0 && powered_up) begin
        fail("m_axis_tvalid high with no pixel in flight");
      end

      if (output_handshake && !powered_up) begin
      end else if (output_handshake && in_flight > 0) begin
        output_total++;
        last_progress = cycle;
        if (sink_index >= pixel_count) begin
          fail("output beyond the last expected pixel");
        end else begin
          record = records[pixel_base + sink_index];
          expected = record[71:36];
          alternative = record[35:0];
          got = snap_m_tdata;
          if (record[123]) begin
            frame_accept = accept_cycle[sink_index];
          end
          if (snap_m_tuser !== record[123] || snap_m_tlast !== record[122]) begin
            fail($sformatf("pixel %0d: tuser/tlast %b%b, expected %b%b", sink_index, snap_m_tuser, snap_m_tlast, record[123], record[122]));
          end
          tag = field(record, 116, 4);
          either = 1'b0;
          use_new = 1'b0;
          why = "";
          if (record[120] && expected != alternative) begin
            if (tag_config[tag]) begin
              use_new = tag_handshake[tag] <= frame_accept;
              why = $sformatf(" (frame taken at %0d, write at %0d)", frame_accept, tag_handshake[tag]);
            end else begin
              if (accept_cycle[sink_index] < tag_handshake[tag]) begin
                use_new = 1'b0;
              end else if (accept_cycle[sink_index] > tag_response[tag]) begin
                use_new = 1'b1;
              end else begin
                either = !tag_new_seen[tag];
                use_new = tag_new_seen[tag];
              end
              why = $sformatf(" (accepted at %0d, commit at %0d, response after %0d)", accept_cycle[sink_index], tag_handshake[tag], tag_response[tag]);
            end
          end
          if (record[120] && expected != alternative && got === alternative && !tag_new_seen[tag]) begin
            $display("cycle %0d: pixel %0d is the first to use write %0d%s", cycle, sink_index, tag, why);
          end
          if (either && got === alternative) begin
            tag_new_seen[tag] = 1'b1;
          end else if (either && got === expected) begin
          end else if (got !== (use_new ? alternative : expected)) begin
            if (either) begin
              why = {" or the other outcome", why};
            end
            fail($sformatf("pixel %0d: expected %s, got %s%s", sink_index,
                           pixel_text(use_new ? alternative : expected), pixel_text(got), why));
          end else if (use_new && record[120]) begin
            tag_new_seen[tag] = 1'b1;
          end
          if (record[120] && !tag_config[tag] && got === expected && expected != alternative && tag_new_seen[tag] && !use_new) begin
            fail($sformatf("pixel %0d: old node used after a pixel that used the new one", sink_index));
          end

          // Fixed latency while the output has been ready
          if ((fresh[sink_index] || previous_on_time) && ready_run_start <= accept_cycle[sink_index]) begin
            if (cycle != accept_cycle[sink_index] + latency + 1) begin
              fail($sformatf("pixel %0d: accepted at %0d, output at %0d, expected at %0d", sink_index,
                             accept_cycle[sink_index], cycle, accept_cycle[sink_index] + latency + 1));
            end
          end
          previous_on_time = (cycle == accept_cycle[sink_index] + latency + 1);
        end
        sink_index++;
        in_flight--;
        if (sink_index % 1000 == 0) begin
          $display("cycle %0d: %0d pixels checked", cycle, sink_index);
        end
      end else if (output_handshake) begin
        fail("output handshake with no pixel in flight");
      end

      // Apply reset requests
      if (cycle >= core_release_at) begin
        core_request = 1'b1;
        core_release_at = NEVER;
      end
      if (ctl_on_write && write_predicted) begin
        ctl_on_write = 1'b0;
        ctl_assert_at = cycle;
      end
      if (cycle >= ctl_assert_at) begin
        ctl_request = 1'b0;
        ctl_assert_at = NEVER;
        if (ctl_hold > 0) begin
          ctl_release_at = cycle + ctl_hold;
        end
      end
      if (cycle >= ctl_release_at) begin
        ctl_request = 1'b1;
        ctl_release_at = NEVER;
      end
      core_next = core_request;
      ctl_next = ctl_request;
      if (rst_n && !core_next) begin
        core_fall_cycle = cycle;
        core_resets++;
        $display("cycle %0d: rst_n asserted", cycle);
      end
      if (ctl_rst_n && !ctl_next) begin
        ctl_fall_cycle = cycle;
        // The monitor may take a write at this very edge, and it belongs to the old epoch
        ctl_epoch <= ctl_epoch + 1;
        ctl_resets++;
        for (int n = 0; n < 5; n++) begin
          staged_valid[n] = 1'b0;
        end
        $display("cycle %0d: ctl_rst_n asserted", cycle);
      end
      if ((rst_n || ctl_rst_n) && !core_next && !ctl_next) begin
        both_fall_cycle = cycle;
      end
      if (!rst_n && !ctl_rst_n && (core_next || ctl_next)) begin
        if (powered_up) begin
          $display("cycle %0d: ctl_clk_out stopped %0d cycles after both resets were asserted", cycle,
                   (last_pulse < both_fall_cycle) ? 0 : last_pulse + 1 - both_fall_cycle);
        end
        both_rise_cycle = cycle;
        start_seen = NEVER;
      end
      if (!ctl_rst_n && ctl_next) begin
        ctl_rise_cycle = cycle;
        ctl_rise_pending = 1'b1;
        shown_bresp = '0;
        shown_read = '0;
        $display("cycle %0d: ctl_rst_n released", cycle);
      end
      if (!rst_n && core_next) begin
        core_rise_cycle = cycle;
        core_rise_pending = !test_mode;
        powered_up = 1'b1;
        source_index = core_resume;
        sink_index = core_resume;
        in_flight = 0;
        previous_on_time = 1'b0;
        held_output = 1'b0;
        latency_pending = 1'b0;
        $display("cycle %0d: rst_n released, stream resumes at pixel %0d", cycle, core_resume);
      end
      rst_n <= core_next;
      ctl_rst_n <= ctl_next;

      // Source
      if (cycle >= limit_later_at) begin
        source_limit = limit_later_value;
        limit_later_at = NEVER;
      end
      source_phase++;
      if (!core_next) begin
        source_offering = 1'b0;
        s_axis_tvalid <= 1'b0;
      end else if (!source_offering) begin
        bit offer;
        offer = source_index < source_limit;
        case (source_mode)
          RANDOM: offer = offer && (draw(100) < source_argument);
          PERIODIC: offer = offer && (source_phase % ((source_argument >> 8) + (source_argument & 255)) < (source_argument >> 8));
          default: ;
        endcase
        if (offer) begin
          record = records[pixel_base + source_index];
          source_offering = 1'b1;
          source_offer = source_index;
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= record[107:72];
          s_axis_tuser <= record[123];
          s_axis_tlast <= record[122];
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end

      // Sink
      if (!powered_up) begin
        m_axis_tready <= 1'b0;
      end else case (sink_mode)
        ALWAYS: m_axis_tready <= 1'b1;
        STALL: m_axis_tready <= 1'b0;
        RANDOM: m_axis_tready <= draw(100) < sink_argument;
        BURSTS: begin
          if (sink_run <= 0) begin
            sink_run = 1 + draw(sink_argument);
            m_axis_tready <= !m_axis_tready;
          end
          sink_run--;
        end
        default: m_axis_tready <= 1'b1;
      endcase
    end
  end

  // AXI4-Lite monitor on ctl_clk_out
  always @(posedge ctl_clk_out) begin
    bit window;
    int slot;
    if (ctl_clk_out === 1'b1 && !finished) begin
      ctl_edge_before = ctl_edge;
      ctl_edge = cycle;
      window = !ctl_rst_n || (cycle - 1 - ctl_rise_cycle <= CTL_RISE_MAX) || !powered_up;

      // Levels and unknowns
      if (!window) begin
        if ($isunknown({snap_awready, snap_wready, snap_arready, snap_bvalid, snap_rvalid})) begin
          fail("AXI4-Lite ready or valid unknown after reset");
        end
      end
      if (!window && snap_awready !== snap_wready) begin
        fail("s_axil_awready and s_axil_wready differ");
      end

      // Drop the responses that a control reset cancelled once it is released
      if (ctl_rst_n) begin
        while (expect_head != expect_tail && expect_epoch[expect_head % RESPONSE_SLOTS] != ctl_epoch) begin
          responses_dropped++;
          writes_done++;
          expect_head++;
        end
        if (read_outstanding && read_epoch != ctl_epoch) begin
          read_outstanding = 1'b0;
          reads_done++;
        end
      end

      // Held responses
      if (!window && previous_bvalid_held && (snap_bvalid !== 1'b1 || snap_bresp !== previous_bresp)) begin
        fail("s_axil_bvalid or s_axil_bresp changed before s_axil_bready");
      end
      if (!window && previous_rvalid_held && (snap_rvalid !== 1'b1 || {snap_rresp, snap_rdata} !== previous_read)) begin
        fail("s_axil_rvalid or its data changed before s_axil_rready");
      end

      // Response values keep the last response while the valids are low
      // Inside a reset window the outputs are followed, not judged, because
      // from a random start the control registers show their power-up values
      // until the control reset reaches them.
      if (window || snap_bvalid === 1'b1) begin
        shown_bresp = snap_bresp;
      end else if (snap_bresp !== shown_bresp) begin
        fail($sformatf("s_axil_bresp is %b while s_axil_bvalid is low, after a response of %b", snap_bresp, shown_bresp));
      end
      if (window || snap_rvalid === 1'b1) begin
        shown_read = {snap_rresp, snap_rdata};
      end else if ({snap_rresp, snap_rdata} !== shown_read) begin
        fail($sformatf("s_axil_rresp and rdata are %b %08h while s_axil_rvalid is low, after a response of %b %08h",
                       snap_rresp, snap_rdata, shown_read[33:32], shown_read[31:0]));
      end

      previous_bvalid_held = snap_bvalid === 1'b1 && snap_bready !== 1'b1;
      previous_bresp = snap_bresp;
      previous_rvalid_held = snap_rvalid === 1'b1 && snap_rready !== 1'b1;
      previous_read = {snap_rresp, snap_rdata};

      // One-cycle responses
      if (response_due && !window && snap_bvalid !== 1'b1) begin
        fail($sformatf("no write response in the cycle after the write to %04h", write_address));
      end
      response_due = 1'b0;
      if (read_due && !window && snap_rvalid !== 1'b1) begin
        fail($sformatf("no read data in the cycle after the read of %04h", read_address));
      end
      read_due = 1'b0;

      // Time at which a tracked commit's response rises
      if (snap_bvalid === 1'b1 && !previous_bvalid && expect_head != expect_tail) begin
        slot = expect_head % RESPONSE_SLOTS;
        if (expect_tracked[slot]) begin
          tag_response[expect_tag[slot]] = ctl_edge_before;
        end
      end
      previous_bvalid = snap_bvalid === 1'b1;

      // Write response
      if (snap_bvalid === 1'b1 && snap_bready === 1'b1) begin
        if (expect_head == expect_tail) begin
          if (!window) begin
            fail("write response without a write");
          end
        end else begin
          slot = expect_head % RESPONSE_SLOTS;
          if (expect_epoch[slot] != ctl_epoch) begin
            $display("cycle %0d: note: write response sent after ctl_rst_n was asserted", cycle);
          end
          if (snap_bresp !== expect_response[slot]) begin
            fail($sformatf("write response %b, expected %b", snap_bresp, expect_response[slot]));
          end
          // A commit takes exactly one input slot while pixels are offered all along
          if (expect_commit[slot] && offer_run_start == commit_offer_start && commit_offer_start <= commit_cycle
              && ready_run_start <= commit_offer_start && core_fall_cycle < commit_offer_start
              && ctl_fall_cycle < commit_offer_start) begin
            commit_slot_checks++;
            if (lost_slots - commit_slots_at != 1) begin
              fail($sformatf("the commit accepted at %0d took %0d input slots", commit_cycle, lost_slots - commit_slots_at));
            end
          end
          if (expect_commit[slot] && (core_fall_cycle > expect_cycle[slot] || ctl_fall_cycle > expect_cycle[slot])) begin
            $display("cycle %0d: response to the commit accepted at %0d, after a reset at %0d", cycle, expect_cycle[slot],
                     (core_fall_cycle > ctl_fall_cycle) ? core_fall_cycle : ctl_fall_cycle);
          end
          if (expect_tracked[slot] && tag_response[expect_tag[slot]] == NEVER) begin
            tag_response[expect_tag[slot]] = ctl_edge_before;
          end
          expect_head++;
          writes_done++;
          last_progress = cycle;
        end
      end

      // Read data
      if (snap_rvalid === 1'b1 && snap_rready === 1'b1) begin
        if (!read_outstanding) begin
          if (!window) begin
            fail("read data without a read");
          end
        end else begin
          logic [31:0] expected;
          expected = read_expected;
          if (read_paired && read_handshake_cycle > paired_write_handshake) begin
            expected = read_alternative;
          end
          if (read_busy_check) begin
            expected[9] = (tag_handshake[read_tag] < read_handshake_cycle) && (read_handshake_cycle <= tag_response[read_tag]);
          end
          if (snap_rresp !== read_response || (snap_rdata & read_mask) !== (expected & read_mask)) begin
            fail($sformatf("read %04h: got %08h %b, expected %08h %b under mask %08h", read_address,
                           snap_rdata, snap_rresp, expected & read_mask, read_response, read_mask));
          end
          last_read_data = snap_rdata;
          read_outstanding = 1'b0;
          reads_done++;
          last_progress = cycle;
        end
      end

      // First access after a reset
      if ((snap_awvalid === 1'b1 && snap_awready === 1'b1) || (snap_arvalid === 1'b1 && snap_arready === 1'b1)) begin
        longint released;
        released = (core_rise_cycle > ctl_rise_cycle) ? core_rise_cycle : ctl_rise_cycle;
        if (released > release_reported) begin
          release_reported = released;
          $display("cycle %0d: first register access after the reset released at %0d", cycle, released);
        end
      end

      // Write handshake
      if ((snap_awvalid === 1'b1 && snap_awready === 1'b1) || (snap_wvalid === 1'b1 && snap_wready === 1'b1)) begin
        if (!(snap_awvalid === 1'b1 && snap_awready === 1'b1 && snap_wvalid === 1'b1 && snap_wready === 1'b1)) begin
          fail("write address and data handshakes at different edges");
        end
        if (!ctl_rst_n && cycle - 1 - ctl_fall_cycle >= CTL_ASSERT_MAX) begin
          fail("write accepted during control reset");
        end
        if (expect_tail - expect_head > 0 && expect_epoch[(expect_tail - 1) % RESPONSE_SLOTS] == ctl_epoch) begin
          fail("write accepted before the previous response was taken");
        end
        if (write_after_core && (cycle - core_rise_cycle < CORE_RISE_MIN || !rst_n)) begin
          fail($sformatf("committing word accepted while the core was in reset (rst_n released at %0d)", core_rise_cycle));
        end
        slot = expect_tail % RESPONSE_SLOTS;
        expect_response[slot] = write_response;
        expect_tag[slot] = write_tag;
        expect_tracked[slot] = write_tracked;
        expect_epoch[slot] = ctl_epoch;
        expect_commit[slot] = (write_address & 16'hFFFC) == ADDR_COMMIT && write_response == 2'b00;
        expect_cycle[slot] = cycle;
        if (expect_commit[slot]) begin
          commit_slots_at = lost_slots;
          commit_offer_start = offer_run_start;
          commit_cycle = cycle;
        end
        expect_tail++;
        if (write_tracked) begin
          tag_handshake[write_tag] = cycle;
          tag_response[write_tag] = NEVER;
          tag_config[write_tag] = write_config;
          tag_new_seen[write_tag] = 1'b0;
        end
        if (read_paired && paired_write_handshake == NEVER) begin
          paired_write_handshake = cycle;
        end
        response_due = (write_address & 16'hFFFC) != ADDR_COMMIT;
        write_handshakes++;
        last_progress = cycle;
      end

      // Read handshake
      if (snap_arvalid === 1'b1 && snap_arready === 1'b1) begin
        if (!ctl_rst_n && cycle - 1 - ctl_fall_cycle >= CTL_ASSERT_MAX) begin
          fail("read accepted during control reset");
        end
        if (read_outstanding && read_epoch == ctl_epoch) begin
          fail("read accepted before the previous read data was taken");
        end
        read_outstanding = 1'b1;
        read_handshake_cycle = cycle;
        read_epoch = ctl_epoch;
        read_due = 1'b1;
        read_handshakes++;
        last_progress = cycle;
      end
    end
  end

  // Ready on the response channels
  always @(negedge clk) begin
    if (!ctl_rst_n) begin
      s_axil_bready <= 1'b0;
      s_axil_rready <= 1'b0;
    end else if (axi_ready_mode == RANDOM) begin
      s_axil_bready <= draw(100) < axi_ready_argument;
      s_axil_rready <= draw(100) < axi_ready_argument;
    end else begin
      s_axil_bready <= 1'b1;
      s_axil_rready <= 1'b1;
    end
  end

  // AXI4-Lite write; returns 0 when a control reset cut it short
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           input logic [1:0] response, input int flags, input int tag, output bit done);
    int handshakes;
    int epoch;
    done = 1'b0;
    if (!ctl_rst_n) begin
      return;
    end
    epoch = ctl_epoch;
    handshakes = write_handshakes;
    write_response = response;
    write_tag = tag;
    write_tracked = (flags & TRACKED) != 0;
    write_config = (flags & CONFIG_KIND) != 0;
    write_after_core = (flags & AFTER_CORE) != 0;
    write_address = address;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobes;
    @(negedge clk);
    if ((flags & (AW_FIRST | W_FIRST)) != 0) begin
      s_axil_awvalid = (flags & AW_FIRST) != 0;
      s_axil_wvalid = (flags & W_FIRST) != 0;
      repeat (3) @(posedge ctl_clk_out);
      @(negedge clk);
    end
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    wait (write_handshakes > handshakes || !ctl_rst_n);
    if (write_handshakes > handshakes) begin
      done = 1'b1;
      @(negedge clk);
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    write_after_core = 1'b0;
    if (done && (flags & POSTED) == 0) begin
      wait (writes_done > handshakes || ctl_epoch != epoch);
      done = ctl_epoch == epoch;
    end
  endtask

  // AXI4-Lite read, checked by the monitor; one marked THROUGH_RESET is offered during a
  // control reset and held until it is accepted after the release
  task automatic axi_read(input logic [127:0] record, output bit done);
    int handshakes;
    int epoch;
    bit held;
    done = 1'b0;
    held = (field(record, 118, 6) & THROUGH_RESET) != 0;
    if (!ctl_rst_n && !held) begin
      return;
    end
    epoch = ctl_epoch;
    handshakes = read_handshakes;
    read_address = record[111:96];
    read_response = record[117:116];
    read_alternative = record[95:64];
    read_mask = record[63:32];
    read_expected = record[31:0];
    read_busy_check = (field(record, 118, 6) & BUSY_CHECK) != 0;
    read_tag = field(record, 112, 4);
    @(negedge clk);
    s_axil_araddr = record[111:96];
    s_axil_arvalid = 1'b1;
    wait (read_handshakes > handshakes || (!ctl_rst_n && !held));
    if (read_handshakes > handshakes) begin
      @(negedge clk);
    end
    s_axil_arvalid = 1'b0;
    if (held) begin
      epoch = read_epoch;
    end
    wait (reads_done > handshakes || ctl_epoch != epoch);
    done = ctl_epoch == epoch;
  endtask

  // Load one node; staging words equal to the last ones written may be skipped
  task automatic write_node(input logic [127:0] record, output bit done);
    logic [31:0] words [0:4];
    int flags;
    flags = field(record, 120, 4);
    for (int n = 0; n < 4; n++) begin
      words[n] = {4'b0, record[24 * n + 23 -: 12], 4'b0, record[24 * n + 11 -: 12]};
    end
    words[4] = {4'b0, record[119:116], record[115:112], record[111:108], 4'b0, record[107:96]};
    done = 1'b1;
    for (int n = 0; n < 5 && done; n++) begin
      if (n == 4 || (flags & SKIP_STAGED) == 0 || !staged_valid[n] || staged[n] != words[n]) begin
        axi_write(ADDR_COEF01 + 16'(4 * n), words[n], 4'hF, 2'b00, POSTED, 0, done);
        staged[n] = words[n];
        staged_valid[n] = done;
      end
    end
  endtask

  task automatic wait_responses();
    wait ((expect_head == expect_tail && !read_outstanding) || finished);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Control program
  task automatic run_action(input logic [127:0] record);
    int code;
    int argument;
    int second;
    code = field(record, 116, 8);
    argument = record[31:0];
    second = record[63:32];
    case (code)
      RELEASE: begin
        @(negedge clk);
        source_limit = argument;
      end
      RELEASE_LATER: begin
        @(negedge clk);
        limit_later_value = argument;
        limit_later_at = cycle + second;
      end
      WAIT_IN: wait (source_index >= argument || finished);
      WAIT_OUT: wait (sink_index >= argument || finished);
      WAIT_CYCLES: wait_cycles(argument);
      RESP_WAIT: wait_responses();
      CORE_RESET, BOTH_RESET: begin
        @(negedge clk);
        core_request = 1'b0;
        core_resume = second;
        if (code == BOTH_RESET) begin
          ctl_request = 1'b0;
        end
        if (argument > 0) begin
          core_release_at = cycle + argument;
        end
        wait (!rst_n);
      end
      CORE_RELEASE, BOTH_RELEASE: begin
        @(negedge clk);
        core_request = 1'b1;
        if (code == BOTH_RELEASE) begin
          ctl_request = 1'b1;
        end
        wait (rst_n);
      end
      CTL_RESET: begin
        @(negedge clk);
        ctl_hold = argument;
        if (second == ON_WRITE) begin
          ctl_on_write = 1'b1;
        end else begin
          ctl_assert_at = cycle + second;
        end
      end
      CTL_RELEASE: begin
        @(negedge clk);
        ctl_request = 1'b1;
        wait (ctl_rst_n);
      end
      CTL_WAIT: begin
        wait ((ctl_assert_at == NEVER && ctl_release_at == NEVER && !ctl_on_write && ctl_rst_n) || finished);
      end
      BURST_END: begin
        wait ((ctl_assert_at == NEVER && !ctl_on_write && !ctl_rst_n) || finished);
        burst = 1'b0;
      end
      BURST_BEGIN: begin
        burst = 1'b1;
        burst_aborted = 1'b0;
      end
      SINK_MODE: begin
        @(negedge clk);
        sink_mode = argument;
        sink_argument = second;
        sink_run = 0;
      end
      SOURCE_MODE: begin
        @(negedge clk);
        source_mode = argument;
        source_argument = second;
      end
      AXI_READY_MODE: begin
        @(negedge clk);
        axi_ready_mode = argument;
        axi_ready_argument = second;
      end
      QUEUE_FULL: begin
        @(negedge clk);
        if (most_in_flight != queue_size || in_flight != queue_size) begin
          fail($sformatf("queue not full under backpressure: %0d in flight, most %0d, queue %0d", in_flight, most_in_flight, queue_size));
        end
        if (s_axis_tready !== 1'b0) begin
          fail("s_axis_tready high with every queue entry taken");
        end
        $display("cycle %0d: queue full with %0d pixels in flight", cycle, in_flight);
        most_in_flight = 0;
      end
      TEST_MODE: begin
        @(negedge clk);
        test_mode = argument[0];
        $display("cycle %0d: test_mode %0d", cycle, argument[0]);
      end
      MEASURE_BEGIN: measure_armed = 1'b1;
      MEASURE_END: begin
        real rate;
        measuring = 1'b0;
        if (measure_count < 2 || latency_measured < 0) begin
          fail("workload measurement window is empty");
        end else begin
          rate = real'(measure_count - 1) / real'(measure_last - measure_first);
          $display("FIGURE rate_pct %0.2f", 100.0 * rate / nominal_rate);
          $display("FIGURE latency_cycles %0d", latency_measured);
          $display("FIGURE stream_begin_ns %0.1f", measure_first_time);
          $display("FIGURE stream_end_ns %0.1f", measure_last_time);
          $display("measured %0d pixels over %0d cycles, %0.4f pixels per cycle", measure_count,
                   measure_last - measure_first, rate);
          if (latency_measured != latency) begin
            fail($sformatf("latency %0d, expected %0d", latency_measured, latency));
          end
        end
      end
      default: fail($sformatf("unknown action %0d", code));
    endcase
  endtask

  task automatic run_record(input logic [127:0] record, output bit more);
    int kind;
    int flags;
    bit done;
    kind = field(record, 124, 4);
    flags = field(record, 118, 6);
    more = 1'b1;
    done = 1'b1;
    if (burst && burst_aborted && kind != KIND_ACTION) begin
      return;
    end
    case (kind)
      KIND_WRITE: begin
        axi_write(record[111:96], record[31:0], record[35:32], record[117:116], flags, field(record, 112, 4), done);
        if (record[111:96] >= ADDR_COEF01 && record[111:96] <= ADDR_COMMIT + 3) begin
          staged_valid[(record[111:96] - ADDR_COEF01) >> 2] = 1'b0;
        end
      end
      KIND_READ: begin
        if ((flags & PAIRED) != 0) begin
          logic [127:0] partner;
          bit write_done;
          program_counter++;
          partner = records[program_counter];
          read_paired = 1'b1;
          paired_write_handshake = NEVER;
          @(negedge clk);
          fork
            axi_read(record, done);
            axi_write(partner[111:96], partner[31:0], partner[35:32], partner[117:116], field(partner, 118, 6),
                      field(partner, 112, 4), write_done);
          join
          $display("cycle %0d: read and write of %04h accepted at %0d and %0d", cycle, record[111:96],
                   read_handshake_cycle, paired_write_handshake);
          read_paired = 1'b0;
          done = done && write_done;
        end else begin
          axi_read(record, done);
        end
      end
      KIND_NODE: write_node(record, done);
      KIND_ACTION: run_action(record);
      default: begin
        more = 1'b0;
      end
    endcase
    if (!done) begin
      if (burst) begin
        $display("cycle %0d: register traffic cut short by ctl_rst_n at record %0d", cycle, program_counter);
        burst_aborted = 1'b1;
      end else begin
        fail($sformatf("record %0d cut short by a control reset", program_counter));
      end
    end
  endtask

  initial begin : control
    string path;
    bit more;
    bit done;
    logic [127:0] status_read;

    for (int n = 0; n < 16; n++) begin
      tag_handshake[n] = NEVER;
      tag_response[n] = NEVER;
      tag_config[n] = 1'b0;
      tag_new_seen[n] = 1'b0;
    end
    for (int n = 0; n < 5; n++) begin
      staged[n] = '0;
      staged_valid[n] = 1'b0;
    end
    for (int n = 0; n < MAX_RECORDS; n++) begin
      records[n] = '0;
      accept_cycle[n] = 0;
      fresh[n] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) begin
      random_state = 1;
    end

    // Load the case
    path = {"tests/cases/", test_name, ".hex"};
    $readmemh(path, records);
    while (control_count < MAX_RECORDS && field(records[control_count], 124, 4) != KIND_PIXELS
           && field(records[control_count], 124, 4) != KIND_END) begin
      control_count++;
    end
    if (control_count >= MAX_RECORDS || field(records[control_count], 124, 4) != KIND_PIXELS) begin
      $display("ERROR run %s: cannot read %s", test_name, path);
      errors++;
      finish_run();
    end
    pixel_base = control_count + 1;
    while (pixel_base + pixel_count < MAX_RECORDS && field(records[pixel_base + pixel_count], 124, 4) == KIND_PIXEL) begin
      pixel_count++;
    end
    $display("run %s, seed %0d, period %0.3f ns: %0d control records, %0d pixels from %s",
             test_name, seed, period_ns, control_count, pixel_count, path);

    // Both resets from power-up, released together, with a read offered at once
    repeat (12) @(negedge clk);
    core_request = 1'b1;
    ctl_request = 1'b1;
    wait (rst_n && ctl_rst_n);
    status_read = '0;
    status_read[111:96] = ADDR_STATUS;
    status_read[63:32] = 32'hFFFF_FEF0;
    axi_read(status_read, done);
    lanes = last_read_data[3:0];
    if (!done || lanes < 5 || lanes > 9) begin
      fail($sformatf("STATUS reads %08h: LANES outside 5 to 9", last_read_data));
      finish_run();
    end
    latency = (lanes == 9) ? 17 : 18;
    queue_size = (lanes == 9) ? 20 : 11;
    nominal_rate = (lanes == 9) ? 1.0 : 0.5;
    $display("cycle %0d: LANES %0d, latency %0d, queue %0d", cycle, lanes, latency, queue_size);

    // Run the records
    program_counter = 0;
    more = 1'b1;
    while (more && program_counter < control_count && !finished) begin
      run_record(records[program_counter], more);
      last_progress = cycle;
      program_counter++;
    end
    wait (sink_index >= source_index || finished);
    wait_responses();
    repeat (latency + 8) @(negedge clk);
    if (in_flight != 0) begin
      fail($sformatf("%0d pixels still in flight at the end", in_flight));
    end
    if (accepted_total == 0) begin
      fail("no pixel was sent");
    end
    $display("reset delays judged: %0d core and %0d control assertions, %0d control releases",
             core_assert_checks, ctl_assert_checks, ctl_ready_checks);
    if (commit_slot_checks > 0) begin
      $display("%0d commits were seen to take one input slot each", commit_slot_checks);
    end
    if (responses_dropped > 0) begin
      $display("%0d write responses were dropped by control resets", responses_dropped);
    end
    finish_run();
  end

endmodule
