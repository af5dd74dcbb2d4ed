// Release 1.3 of ccm8k and ccm8k side by side

`timescale 1ns/1ps

module ccm_handshake_tb;

  // Register map
  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_GRID = 16'h0004;
  localparam logic [15:0] ADDR_CELL = 16'h0008;
  localparam logic [15:0] ADDR_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_CLIP = 16'h0010;
  localparam logic [15:0] ADDR_COEF01 = 16'h0020;
  localparam logic [15:0] ADDR_COMMIT = 16'h0030;

  // STATUS.REVISION of each side
  localparam logic [3:0] REVISION_BEFORE = 4'd1;
  localparam logic [3:0] REVISION_SPARE = 4'd3;

  // Sides of the comparison
  localparam int BEFORE = 0;
  localparam int SPARE = 1;

  // Register slots counted by the bench, unmapped addresses last
  localparam int SLOTS = 11;
  localparam int SLOT_UNMAPPED = 10;

  // Sink modes
  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_BURSTS = 2;
  localparam int SINK_STALL = 3;

  // Reset sequences, random ones first and then those of the locked reset cases
  localparam int RESET_CORE = 0;
  localparam int RESET_CONTROL = 1;
  localparam int RESET_JOINT = 2;
  localparam int RESET_CORE_FIRST = 3;
  localparam int RESET_CONTROL_FIRST = 4;
  localparam int RESET_CORE_HELD = 5;
  localparam int RESET_CORE_COMMIT = 6;
  localparam int RESET_CONTROL_BURST = 7;
  localparam int RESET_CONTROL_ON_WRITE = 8;
  localparam int RESET_CONTROL_ON_COMMIT = 9;
  localparam int RESET_CONTROL_AT_FRAME = 10;
  localparam int RESET_JOINT_HELD = 11;
  localparam int RESET_OVERLAP_CORE = 12;
  localparam int RESET_OVERLAP_CONTROL = 13;
  localparam int RESET_TEST_MODE = 14;
  localparam int RESET_IN_READ = 15;
  localparam int RESET_KINDS = 16;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int REPORT_LIMIT = 20;
  localparam longint PROGRESS_CYCLES = 50000;
  localparam longint WATCHDOG_CYCLES = 100000;
  localparam int DRAIN_CYCLES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic test_mode = 1'b0;

  // Inputs common to both sides
  logic [35:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        m_axis_tready = 1'b0;
  logic [15:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_bready = 1'b0;
  logic [15:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_rready = 1'b0;
  logic [15:0] scan_in = '0;

  // Outputs of each side
  logic [1:0]       ctl_clk_out;
  logic [1:0]       s_axis_tready;
  logic [1:0][35:0] m_axis_tdata;
  logic [1:0]       m_axis_tvalid;
  logic [1:0]       m_axis_tuser;
  logic [1:0]       m_axis_tlast;
  logic [1:0]       awready;
  logic [1:0]       wready;
  logic [1:0][1:0]  bresp;
  logic [1:0]       bvalid;
  logic [1:0]       arready;
  logic [1:0][31:0] rdata;
  logic [1:0][1:0]  rresp;
  logic [1:0]       rvalid;
  logic [1:0][15:0] scan_out;

  ccm u_before (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .ctl_clk_out    (ctl_clk_out[BEFORE]),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready[BEFORE]),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tdata   (m_axis_tdata[BEFORE]),
    .m_axis_tvalid  (m_axis_tvalid[BEFORE]),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tuser   (m_axis_tuser[BEFORE]),
    .m_axis_tlast   (m_axis_tlast[BEFORE]),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (awready[BEFORE]),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (wready[BEFORE]),
    .s_axil_bresp   (bresp[BEFORE]),
    .s_axil_bvalid  (bvalid[BEFORE]),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (arready[BEFORE]),
    .s_axil_rdata   (rdata[BEFORE]),
    .s_axil_rresp   (rresp[BEFORE]),
    .s_axil_rvalid  (rvalid[BEFORE]),
    .s_axil_rready  (s_axil_rready),
    .scan_in        (scan_in),
    .scan_out       (scan_out[BEFORE]),
    .scan_en        (1'b0),
    .test_mode      (test_mode)
  );

  ccm_spare u_spare (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .ctl_clk_out    (ctl_clk_out[SPARE]),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready[SPARE]),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tdata   (m_axis_tdata[SPARE]),
    .m_axis_tvalid  (m_axis_tvalid[SPARE]),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tuser   (m_axis_tuser[SPARE]),
    .m_axis_tlast   (m_axis_tlast[SPARE]),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (awready[SPARE]),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (wready[SPARE]),
    .s_axil_bresp   (bresp[SPARE]),
    .s_axil_bvalid  (bvalid[SPARE]),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (arready[SPARE]),
    .s_axil_rdata   (rdata[SPARE]),
    .s_axil_rresp   (rresp[SPARE]),
    .s_axil_rvalid  (rvalid[SPARE]),
    .s_axil_rready  (s_axil_rready),
    .scan_in        (scan_in),
    .scan_out       (scan_out[SPARE]),
    .scan_en        (1'b0),
    .test_mode      (test_mode)
  );

  // Run settings
  int unsigned seed = 1;
  longint      run_cycles = 100000;
  longint      power_up_cycles = 40;
  longint      cycle = 0;
  bit          finished = 1'b0;
  bit          draining = 1'b0;
  int          port_errors = 0;
  int          register_errors = 0;
  int          other_errors = 0;

  // Random numbers, the same in every simulator
  logic [63:0] random_state;

  function automatic int unsigned draw(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return (limit == 0) ? 0 : int'(random_state[47:16] % limit);
  endfunction

  function automatic logic [31:0] draw_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[55:24];
  endfunction

  // Report a port mismatch, a handshake register fault or another fault, each up to its own limit
  task automatic fail_port(input string message);
    port_errors++;
    if (port_errors <= REPORT_LIMIT) begin
      $display("ERROR cycle %0d: port %s", cycle, message);
    end
  endtask

  task automatic fail_register(input string message);
    register_errors++;
    if (register_errors <= REPORT_LIMIT) begin
      $display("ERROR cycle %0d: handshake register %s", cycle, message);
    end
  endtask

  task automatic fail_other(input string message);
    other_errors++;
    if (other_errors <= REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Fill both sides' SRAMs with the same words, since the grid is unknown after power-up
  function automatic logic [127:0] grid_word(input int bank, input int address);
    logic [63:0] state;
    logic [127:0] word;
    state = {32'(seed), 32'(bank * 256 + address + 1)} ^ 64'h9E37_79B9_7F4A_7C15;
    for (int n = 0; n < 4; n++) begin
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      word[32 * n +: 32] = state[47:16];
    end
    return {20'd0, word[107:0]};
  endfunction

  for (genvar b = 0; b < 8; b++) begin : g_fill
    initial begin
      #0.1;
      for (int a = 0; a < 256; a++) begin
        u_before.g_bank[b].u_bank.u_ram.mem[a] = grid_word(b, a);
        u_spare.g_bank[b].u_bank.u_ram.mem[a] = grid_word(b, a);
      end
    end
  end

  // Clock
  always #0.5 clk = ~clk;

  // Port comparison
  // Each port is compared in four states from the first cycle in which it is known on both sides, so from then on
  // an unknown bit on one side against a known one on the other is a mismatch.
  localparam int PORTS = 15;
  localparam int PORT_RDATA = 11;
  string  port_name [PORTS] = '{"ctl_clk_out", "s_axis_tready", "m_axis_tdata", "m_axis_tvalid", "m_axis_tuser",
                                "m_axis_tlast", "s_axil_awready", "s_axil_wready", "s_axil_bresp", "s_axil_bvalid",
                                "s_axil_arready", "s_axil_rdata", "s_axil_rresp", "s_axil_rvalid", "scan_out"};
  longint port_known [PORTS];
  longint port_checks = 0;
  longint one_side_known = 0;
  longint cycles_compared = 0;
  bit     status_data = 1'b0;
  longint revision_masked = 0;

  task automatic compare_port(input int index, input logic [63:0] grade_value, input logic [63:0] spare_value, input int width);
    logic [63:0] mask;
    bit grade_known;
    bit spare_known;
    mask = (width == 64) ? '1 : ((64'd1 << width) - 64'd1);
    if (index == PORT_RDATA && status_data) begin
      mask[15:12] = 4'd0;
      revision_masked++;
    end
    grade_known = !$isunknown(grade_value & mask);
    spare_known = !$isunknown(spare_value & mask);

    // Start on each port once both sides are known after power-up, and note a side known before the other
    if (port_known[index] == NEVER) begin
      if (grade_known && spare_known) begin
        port_known[index] = cycle;
      end else begin
        if (grade_known || spare_known) begin
          one_side_known++;
          $display("cycle %0d: power-up, %s %0h in ccm8k and %0h in release 1.3", cycle, port_name[index],
                   grade_value & mask, spare_value & mask);
        end
        return;
      end
    end
    if ((grade_value & mask) !== (spare_value & mask)) begin
      fail_port($sformatf("%s: %0h in ccm8k, %0h in release 1.3", port_name[index], grade_value & mask, spare_value & mask));
    end
    port_checks++;
  endtask

  // Compare every output just before each rising edge, once the inputs driven at the falling edge have settled
  task automatic compare_ports();
    compare_port(0, 64'(ctl_clk_out[BEFORE]), 64'(ctl_clk_out[SPARE]), 1);
    compare_port(1, 64'(s_axis_tready[BEFORE]), 64'(s_axis_tready[SPARE]), 1);
    compare_port(2, 64'(m_axis_tdata[BEFORE]), 64'(m_axis_tdata[SPARE]), 36);
    compare_port(3, 64'(m_axis_tvalid[BEFORE]), 64'(m_axis_tvalid[SPARE]), 1);
    compare_port(4, 64'(m_axis_tuser[BEFORE]), 64'(m_axis_tuser[SPARE]), 1);
    compare_port(5, 64'(m_axis_tlast[BEFORE]), 64'(m_axis_tlast[SPARE]), 1);
    compare_port(6, 64'(awready[BEFORE]), 64'(awready[SPARE]), 1);
    compare_port(7, 64'(wready[BEFORE]), 64'(wready[SPARE]), 1);
    compare_port(8, 64'(bresp[BEFORE]), 64'(bresp[SPARE]), 2);
    compare_port(9, 64'(bvalid[BEFORE]), 64'(bvalid[SPARE]), 1);
    compare_port(10, 64'(arready[BEFORE]), 64'(arready[SPARE]), 1);
    compare_port(11, 64'(rdata[BEFORE]), 64'(rdata[SPARE]), 32);
    compare_port(12, 64'(rresp[BEFORE]), 64'(rresp[SPARE]), 2);
    compare_port(13, 64'(rvalid[BEFORE]), 64'(rvalid[SPARE]), 1);
    compare_port(14, 64'(scan_out[BEFORE]), 64'(scan_out[SPARE]), 16);
    cycles_compared++;
  endtask

  // Port values that the next rising edge sees, taken from ccm8k
  logic       seen_tready = 1'b0;
  logic       seen_tvalid = 1'b0;
  logic       seen_awready = 1'b0;
  logic       seen_bvalid = 1'b0;
  logic       seen_arready = 1'b0;
  logic       seen_rvalid = 1'b0;
  logic [1:0] seen_bresp = '0;
  logic [1:0] seen_rresp = '0;
  logic [31:0] seen_rdata = '0;
  logic [31:0] seen_spare_rdata = '0;
  logic       seen_read_ready = 1'b0;

  // Handshake registers of release 1.3 before each rising edge, with the divider's mark and the settle mark's clear
  localparam int HANDSHAKES = 5;
  string      handshake_name [HANDSHAKES] = '{"s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready",
                                             "s_axil_rvalid"};
  logic [4:0] handshake_before = '0;
  logic       edge_before = 1'b0;
  logic       clear_before = 1'b0;
  bit         handshake_taken = 1'b0;
  longint     handshake_loads [HANDSHAKES];
  longint     handshake_clears [HANDSHAKES];
  longint     control_edges = 0;
  longint     clear_edges = 0;

  function automatic logic [4:0] handshake_registers();
    return {u_spare.s_axil_rvalid, u_spare.s_axil_arready, u_spare.s_axil_bvalid, u_spare.s_axil_wready,
            u_spare.s_axil_awready};
  endfunction

  always @(negedge clk) begin
    #0.4;
    if (!finished) begin
      compare_ports();
    end
    seen_tready = s_axis_tready[BEFORE];
    seen_tvalid = m_axis_tvalid[BEFORE];
    seen_awready = awready[BEFORE];
    seen_bvalid = bvalid[BEFORE];
    seen_arready = arready[BEFORE];
    seen_rvalid = rvalid[BEFORE];
    seen_bresp = bresp[BEFORE];
    seen_rresp = rresp[BEFORE];
    seen_rdata = rdata[BEFORE];
    seen_spare_rdata = rdata[SPARE];
    seen_read_ready = u_before.port_arready;
    handshake_before = handshake_registers();
    edge_before = u_spare.control_edge;
    clear_before = u_spare.control_clear;
    handshake_taken = 1'b1;
  end

  // Check that each handshake register of release 1.3 changes only at a control edge or under the mark's clear,
  // and take the control clock level in the high phase of clk
  logic ctl_level = 1'b0;

  always @(posedge clk) begin
    logic [4:0] handshake_after;
    #0.25;
    ctl_level = ctl_clk_out[BEFORE];
    if (!finished) begin
      compare_port(0, 64'(ctl_clk_out[BEFORE]), 64'(ctl_clk_out[SPARE]), 1);
    end
    handshake_after = handshake_registers();

    // Start once the values before the first edge have been taken
    if (handshake_taken) begin
      control_edges += (edge_before === 1'b1);
      clear_edges += (clear_before === 1'b1);
      for (int n = 0; n < HANDSHAKES; n++) begin
        if (handshake_after[n] !== handshake_before[n]) begin
          if (clear_before === 1'b1) begin
            handshake_clears[n]++;
          end else if (edge_before === 1'b1) begin
            handshake_loads[n]++;
          end else begin
            fail_register($sformatf("%s of release 1.3 changed from %b to %b at a clk edge that is no control edge (control_edge %b, control_clear %b before the edge)",
                                    handshake_name[n], handshake_before[n], handshake_after[n], edge_before, clear_before));
          end
        end
      end
    end
  end

  // Reset schedule
  longint next_reset = NEVER;
  bit     reset_busy = 1'b0;
  int     reset_kind = 0;
  longint core_fall_at = NEVER;
  longint core_rise_at = NEVER;
  longint control_fall_at = NEVER;
  longint control_rise_at = NEVER;
  longint test_on_at = NEVER;
  longint test_off_at = NEVER;
  int     control_on_write_hold = -1;
  bit     control_on_commit = 1'b0;
  longint reset_planned_at = 0;
  int     control_at_frame_delay = -1;
  int     control_at_frame_hold = 0;
  int     core_at_pixel_delay = -1;
  bit     commit_wanted = 1'b0;
  bit     offer_in_reset = 1'b0;
  longint resets_of_kind [RESET_KINDS];
  longint short_pulses = 0;
  longint core_assertions = 0;
  longint control_assertions = 0;
  longint releases = 0;
  longint first_cycle_accesses = 0;
  longint last_release = 0;
  string  kind_name [RESET_KINDS] = '{"core", "control", "joint", "core-first", "control-first", "core-held",
                                      "core-commit", "control-burst", "control-on-write", "control-on-commit",
                                      "control-at-frame", "joint-held", "overlap-core", "overlap-control",
                                      "test-mode", "reset-in-read"};

  // Pick a reset length, a pulse of one to three cycles in a quarter of the cases
  function automatic int reset_length();
    if (draw(4) == 0) begin
      return 1 + draw(3);
    end
    return 4 + draw(120);
  endfunction

  // Plan the next reset sequence
  task automatic plan_reset();
    int first;
    int second;
    int third;
    reset_kind = draw(RESET_KINDS);
    resets_of_kind[reset_kind]++;
    reset_busy = 1'b1;
    reset_planned_at = cycle;
    offer_in_reset = draw(2) == 0;
    case (reset_kind)
      RESET_CORE: begin
        first = reset_length();
        short_pulses += first <= 3;
        core_fall_at = cycle;
        core_rise_at = cycle + first;
      end
      RESET_CONTROL: begin
        first = reset_length();
        short_pulses += first <= 3;
        control_fall_at = cycle;
        control_rise_at = cycle + first;
      end
      RESET_JOINT: begin
        first = reset_length();
        short_pulses += first <= 3;
        core_fall_at = cycle;
        control_fall_at = cycle;
        core_rise_at = cycle + first;
        control_rise_at = cycle + first;
      end
      RESET_CORE_FIRST, RESET_CONTROL_FIRST: begin
        // Overlap the two resets and release them in either order
        first = 1 + draw(40);
        second = first + reset_length();
        third = first + reset_length();
        short_pulses += (second - first <= 3) + (third - first <= 3);
        if (reset_kind == RESET_CORE_FIRST) begin
          core_fall_at = cycle;
          control_fall_at = cycle + first;
          control_rise_at = cycle + second;
          core_rise_at = cycle + third;
        end else begin
          control_fall_at = cycle;
          core_fall_at = cycle + first;
          core_rise_at = cycle + second;
          control_rise_at = cycle + third;
        end
      end
      RESET_CORE_HELD: begin
        core_fall_at = cycle;
        core_rise_at = cycle + 10 + draw(50);
      end
      RESET_CORE_COMMIT: begin
        core_fall_at = cycle;
        core_rise_at = cycle + 40;
        commit_wanted = 1'b1;
      end
      RESET_CONTROL_BURST: begin
        control_fall_at = cycle + 24;
        control_rise_at = cycle + 24 + 20 + draw(80);
      end
      RESET_CONTROL_ON_WRITE: begin
        control_on_write_hold = 40;
      end
      RESET_CONTROL_ON_COMMIT: begin
        control_on_write_hold = 6;
        control_on_commit = 1'b1;
        commit_wanted = 1'b1;
      end
      RESET_CONTROL_AT_FRAME: begin
        // Near the sampling edge of a frame's white level, or just after its start
        if (draw(2) == 0) begin
          control_at_frame_delay = 16;
          control_at_frame_hold = 30;
        end else begin
          control_at_frame_delay = 1;
          control_at_frame_hold = 20;
        end
      end
      RESET_JOINT_HELD: begin
        core_fall_at = cycle;
        control_fall_at = cycle;
        core_rise_at = cycle + 20;
        control_rise_at = cycle + 20;
      end
      RESET_OVERLAP_CORE: begin
        core_fall_at = cycle;
        control_fall_at = cycle + 12;
        control_rise_at = cycle + 32;
        core_rise_at = cycle + 44;
      end
      RESET_OVERLAP_CONTROL: begin
        control_fall_at = cycle;
        core_fall_at = cycle + 12;
        core_rise_at = cycle + 32;
        control_rise_at = cycle + 44;
      end
      RESET_TEST_MODE: begin
        // Both resets with the synchronizers bypassed, as in scan test
        test_on_at = cycle;
        core_fall_at = cycle + 1;
        control_fall_at = cycle + 1;
        core_rise_at = cycle + 11;
        control_rise_at = cycle + 11;
        test_off_at = cycle + 21;
      end
      default: begin
        core_at_pixel_delay = draw(2);
      end
    endcase
  endtask

  // Pixel source and sink
  int     source_density = 90;
  int     user_chance = 200;
  int     last_chance = 20;
  int     sink_mode = SINK_ALWAYS;
  int     sink_argument = 0;
  int     sink_run = 0;
  longint mode_change = 0;
  longint pixels_in = 0;
  longint pixels_out = 0;
  longint frames_in = 0;
  longint lost_slots = 0;

  // AXI4-Lite master
  // One master drives both sides and follows the handshakes of ccm8k. In aligned stretches it changes its
  // inputs only right after ctl_clk edges, as a master on ctl_clk_out would, and elsewhere after any clk edge.
  bit          aligned = 1'b0;
  int          ready_mode = 0;
  int          ready_argument = 70;
  bit          write_offering = 1'b0;
  bit          read_offering = 1'b0;
  longint      write_start_at = 100;
  longint      read_start_at = 120;
  longint      address_valid_at = NEVER;
  longint      data_valid_at = NEVER;
  longint      last_write_handshake = 0;
  longint      last_read_handshake = 0;
  logic [15:0] write_address = '0;
  logic [31:0] write_value = '0;
  logic [3:0]  write_strobes = '0;
  logic [15:0] read_address = '0;
  logic [15:0] edge_read_address = '0;
  longint      writes_accepted = 0;
  longint      reads_accepted = 0;
  longint      write_responses = 0;
  longint      read_responses = 0;
  longint      error_responses = 0;
  longint      back_to_back = 0;
  longint      commits_offered = 0;
  longint      status_reads = 0;
  bit          status_due = 1'b0;
  bit          write_waiting = 1'b0;
  bit          read_waiting = 1'b0;
  longint      unasked_responses = 0;
  longint      cut_after_ready = 0;
  longint      writes_to [SLOTS];
  longint      reads_of [SLOTS];

  function automatic int slot_of(input logic [15:0] address);
    case (address[15:2])
      14'd0: return 0;
      14'd1: return 1;
      14'd2: return 2;
      14'd3: return 3;
      14'd4: return 4;
      14'd8, 14'd9, 14'd10, 14'd11: return 5 + int'(address[3:2]);
      14'd12: return 9;
      default: return SLOT_UNMAPPED;
    endcase
  endfunction

  // Pick the next write, a committing word when a reset sequence asks for one
  task automatic pick_write();
    int kind;
    logic [31:0] value;
    kind = commit_wanted ? 6 : draw(20);
    commit_wanted = 1'b0;
    write_strobes = (draw(5) == 0) ? 4'(draw(16)) : 4'hF;
    value = draw_word();
    case (kind)
      0, 1, 2, 3, 4, 5: begin
        write_address = ADDR_COEF01 + 16'(4 * draw(4));
        write_value = (draw(4) == 0) ? value : value & 32'h0FFF_0FFF;
      end
      6, 7, 8: begin
        write_address = ADDR_COMMIT;
        write_value = {4'd0, 4'(draw(draw(8) == 0 ? 16 : 5)), 4'(draw(draw(8) == 0 ? 16 : 6)), 4'(draw(16)),
                       4'd0, value[11:0]};
        if (kind == 6) begin
          write_strobes = 4'hF;
        end
        commits_offered++;
      end
      9: begin
        write_address = ADDR_STATUS;
        write_value = value;
      end
      10: begin
        write_address = (draw(2) == 0) ? 16'h0014 + 16'(4 * draw(3)) : 16'(draw_word()) | 16'h0040;
        write_value = value;
      end
      11, 12: begin
        write_address = ADDR_CTRL;
        write_value = (draw(4) == 0) ? value : {31'd0, draw(4) != 0};
      end
      13: begin
        write_address = ADDR_GRID;
        write_value = (draw(4) == 0) ? value : {12'd0, 4'(draw(16)), 4'd0, 4'(draw(16)), 3'd0, 5'(draw(32))};
      end
      14: begin
        write_address = ADDR_CELL;
        write_value = (draw(4) == 0) ? value : {12'd0, 4'(draw(16)), 4'd0, 4'(draw(16)), 4'd0, 4'(draw(16))};
      end
      default: begin
        write_address = ADDR_CLIP;
        write_value = (draw(4) == 0) ? value : {20'd0, (draw(2) == 0) ? 12'hFFF : 12'(draw(4096))};
      end
    endcase
    write_address[1:0] = 2'(draw(4));
  endtask

  task automatic pick_read();
    case (draw(5))
      0: read_address = (draw(2) == 0) ? 16'h0014 + 16'(4 * draw(3)) : 16'(draw_word()) | 16'h0040;
      1: read_address = ADDR_STATUS;
      default: read_address = 16'(4 * draw(13));
    endcase
    read_address[1:0] = 2'(draw(4));
  endtask

  // Offer a write, each valid after its own delay or both at once
  task automatic start_write(input bit now);
    pick_write();
    write_offering = 1'b1;
    write_start_at = NEVER;
    if (now || draw(3) == 0) begin
      address_valid_at = cycle;
      data_valid_at = cycle;
    end else begin
      address_valid_at = cycle + draw(8);
      data_valid_at = cycle + draw(8);
    end
  endtask

  task automatic start_read();
    pick_read();
    read_offering = 1'b1;
    read_start_at = NEVER;
  endtask

  // Follow the handshakes of the rising edge just gone, as ccm8k showed them
  task automatic follow_master();
    if (ctl_level !== 1'b1) begin
      return;
    end

    // Note whether the read data just loaded may be that of STATUS. The read data follows the address that the
    // edge before sampled whenever the read ready of the register block is high, and the settle mark can hide that
    // ready from the port.
    if (seen_read_ready === 1'b1) begin
      status_data = edge_read_address[15:2] == ADDR_STATUS[15:2];
    end
    edge_read_address = s_axil_araddr;
    if (s_axil_awvalid && s_axil_wvalid && seen_awready === 1'b1) begin
      writes_accepted++;
      writes_to[slot_of(write_address)]++;
      write_waiting = 1'b1;
      last_write_handshake = cycle;
      write_offering = 1'b0;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      address_valid_at = NEVER;
      data_valid_at = NEVER;

      // Offer the next write at once now and then
      if (draw(3) == 0) begin
        back_to_back++;
        write_start_at = cycle;
      end else begin
        write_start_at = cycle + 1 + draw(draw(4) == 0 ? 80 : 8);
      end
      if (control_on_write_hold >= 0 && (!control_on_commit || write_address[15:2] == ADDR_COMMIT[15:2])) begin
        control_fall_at = cycle;
        control_rise_at = cycle + control_on_write_hold;
        control_on_write_hold = -1;
        control_on_commit = 1'b0;
      end
    end
    if (s_axil_arvalid && seen_arready === 1'b1) begin
      reads_accepted++;
      reads_of[slot_of(read_address)]++;
      last_read_handshake = cycle;
      status_due = read_address[15:2] == ADDR_STATUS[15:2];
      read_waiting = 1'b1;
      read_offering = 1'b0;
      s_axil_arvalid = 1'b0;
      if (draw(3) == 0) begin
        back_to_back++;
        read_start_at = cycle;
      end else begin
        read_start_at = cycle + 1 + draw(draw(4) == 0 ? 80 : 8);
      end
    end
    if (s_axil_bready && seen_bvalid === 1'b1) begin
      write_responses++;
      if (!write_waiting) begin
        unasked_responses++;
        $display("cycle %0d: write response with no handshake shown before it", cycle);
      end
      write_waiting = 1'b0;
      error_responses += seen_bresp != 2'b00;
    end
    if (s_axil_rready && seen_rvalid === 1'b1) begin
      read_responses++;
      error_responses += seen_rresp != 2'b00;
      if (!read_waiting) begin
        unasked_responses++;
        $display("cycle %0d: read response with no handshake shown before it", cycle);
      end
      read_waiting = 1'b0;

      // Check REVISION on each side in the response to a STATUS read
      if (status_due) begin
        status_reads++;
        if (seen_rdata[15:12] !== REVISION_BEFORE || seen_spare_rdata[15:12] !== REVISION_SPARE) begin
          fail_other($sformatf("STATUS.REVISION %0d in ccm8k and %0d in release 1.3, %0d and %0d expected",
                               seen_rdata[15:12], seen_spare_rdata[15:12], REVISION_BEFORE, REVISION_SPARE));
        end
      end
      status_due = 1'b0;
    end
  endtask

  // Drive the AXI4-Lite inputs for the next cycle
  task automatic drive_master();
    if (aligned && ctl_level !== 1'b1) begin
      return;
    end

    // A control reset cuts off the transfers on offer, unless this one offers through it. A transfer whose ready
    // already shows is still taken at the next control edge, so its response is awaited.
    if (!ctl_rst_n && !offer_in_reset) begin
      if (s_axil_awvalid && s_axil_wvalid && awready[BEFORE] === 1'b1) begin
        write_waiting = 1'b1;
        cut_after_ready++;
      end
      if (s_axil_arvalid && arready[BEFORE] === 1'b1) begin
        read_waiting = 1'b1;
        cut_after_ready++;
      end
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      write_offering = 1'b0;
      read_offering = 1'b0;
      address_valid_at = NEVER;
      data_valid_at = NEVER;
      write_start_at = cycle + 1;
      read_start_at = cycle + 1;
    end else if (!draining) begin
      if (!write_offering && cycle >= write_start_at) begin
        start_write(1'b0);
      end
      if (!read_offering && cycle >= read_start_at) begin
        start_read();
      end
    end

    // Raise each valid on its cycle, with its address and data held while it is high and noise while it is low
    if (write_offering && cycle >= address_valid_at) begin
      s_axil_awvalid = 1'b1;
      s_axil_awaddr = write_address;
    end else if (!s_axil_awvalid) begin
      s_axil_awaddr = 16'(draw_word());
    end
    if (write_offering && cycle >= data_valid_at) begin
      s_axil_wvalid = 1'b1;
      s_axil_wdata = write_value;
      s_axil_wstrb = write_strobes;
    end else if (!s_axil_wvalid) begin
      s_axil_wdata = draw_word();
      s_axil_wstrb = 4'(draw(16));
    end
    if (read_offering) begin
      s_axil_arvalid = 1'b1;
      s_axil_araddr = read_address;
    end else begin
      s_axil_araddr = 16'(draw_word());
    end

    case (ready_mode)
      0: begin
        s_axil_bready = 1'b1;
        s_axil_rready = 1'b1;
      end
      1: begin
        s_axil_bready = draw(100) < ready_argument;
        s_axil_rready = draw(100) < ready_argument;
      end
      default: begin
        s_axil_bready = draw(ready_argument) == 0;
        s_axil_rready = draw(ready_argument) == 0;
      end
    endcase
    if (draining) begin
      s_axil_bready = 1'b1;
      s_axil_rready = 1'b1;
    end
  endtask

  // Offer a write and a read in the first cycle after a reset input is released
  task automatic offer_after_release();
    releases++;
    last_release = cycle;
    if (!ctl_rst_n && !offer_in_reset) begin
      return;
    end
    if (!write_offering) begin
      start_write(1'b1);
    end
    if (!read_offering) begin
      start_read();
    end
    first_cycle_accesses++;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_awaddr = write_address;
    s_axil_wdata = write_value;
    s_axil_wstrb = write_strobes;
    address_valid_at = cycle;
    data_valid_at = cycle;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = read_address;
  endtask

  // Assert and release the resets on their schedule
  task automatic drive_resets();
    bit released;
    released = 1'b0;
    if (!reset_busy && cycle >= next_reset && cycle + 2000 < run_cycles) begin
      plan_reset();
      $display("cycle %0d: reset sequence %s", cycle, kind_name[reset_kind]);
    end
    if (cycle >= test_on_at) begin
      test_mode = 1'b1;
      test_on_at = NEVER;
    end
    if (cycle >= core_fall_at) begin
      rst_n = 1'b0;
      core_assertions++;
      core_fall_at = NEVER;
    end
    if (cycle >= control_fall_at) begin
      ctl_rst_n = 1'b0;
      control_assertions++;
      control_fall_at = NEVER;
    end
    if (cycle >= core_rise_at) begin
      rst_n = 1'b1;
      core_rise_at = NEVER;
      released = 1'b1;
    end
    if (cycle >= control_rise_at) begin
      ctl_rst_n = 1'b1;
      control_rise_at = NEVER;
      released = 1'b1;
    end
    if (cycle >= test_off_at) begin
      test_mode = 1'b0;
      test_off_at = NEVER;
    end
    if (released) begin
      offer_after_release();
    end

    // Give up a sequence whose trigger did not come
    if (reset_busy && cycle > reset_planned_at + 20000) begin
      control_on_write_hold = -1;
      control_on_commit = 1'b0;
      control_at_frame_delay = -1;
      core_at_pixel_delay = -1;
    end

    // Close the sequence once every step of it is done
    if (reset_busy && rst_n && ctl_rst_n && !test_mode && core_fall_at == NEVER && control_fall_at == NEVER
        && test_on_at == NEVER && control_on_write_hold < 0 && control_at_frame_delay < 0 && core_at_pixel_delay < 0) begin
      reset_busy = 1'b0;
      next_reset = cycle + ((draw(4) == 0) ? 20 + draw(300) : 1000 + draw(5000));
    end
  endtask

  // Pick a source, sink and master setting for the next stretch
  task automatic pick_traffic();
    source_density = (draw(4) == 0) ? 100 : 20 + draw(81);
    user_chance = 20 + draw(400);
    last_chance = 4 + draw(60);
    case (draw(6))
      0, 1: begin
        sink_mode = SINK_ALWAYS;
      end
      2: begin
        sink_mode = SINK_RANDOM;
        sink_argument = 30 + draw(70);
      end
      3, 4: begin
        sink_mode = SINK_BURSTS;
        sink_argument = 1 + draw(60);
      end
      default: begin
        sink_mode = SINK_STALL;
        sink_argument = 50 + draw(400);
      end
    endcase
    sink_run = 0;
    aligned = draw(3) == 0;
    ready_mode = draw(3);
    ready_argument = (ready_mode == 1) ? 20 + draw(81) : 2 + draw(20);
    mode_change = cycle + 200 + draw(3000);
  endtask

  // Drive the pixel source and sink
  task automatic drive_pixels();
    bit taken;
    taken = s_axis_tvalid && seen_tready === 1'b1;
    if (taken) begin
      pixels_in++;
      frames_in += s_axis_tuser;

      // Start the reset sequences that wait for a pixel
      if (s_axis_tuser && control_at_frame_delay >= 0) begin
        control_fall_at = cycle + control_at_frame_delay;
        control_rise_at = cycle + control_at_frame_delay + control_at_frame_hold;
        control_at_frame_delay = -1;
      end
      if (core_at_pixel_delay >= 0 && !s_axis_tuser) begin
        core_fall_at = cycle + core_at_pixel_delay;
        core_rise_at = cycle + core_at_pixel_delay + 16;
        core_at_pixel_delay = -1;
        source_density = 100;
      end
    end else if (s_axis_tvalid && seen_tready !== 1'b1) begin
      lost_slots++;
    end
    if (m_axis_tready && seen_tvalid === 1'b1) begin
      pixels_out++;
    end

    if (cycle >= mode_change) begin
      pick_traffic();
    end

    // Hold an offered pixel until it is taken, and offer noise while none is valid
    if (taken || !s_axis_tvalid) begin
      if (draw(100) < source_density) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = {12'(draw(4096)), 12'(draw(4096)), 12'(draw(4096))};
        s_axis_tuser = draw(user_chance) == 0;
        s_axis_tlast = draw(last_chance) == 0;
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata = {4'(draw(16)), draw_word()};
        s_axis_tuser = draw(2) == 0;
        s_axis_tlast = draw(2) == 0;
      end
    end

    case (sink_mode)
      SINK_ALWAYS: m_axis_tready = 1'b1;
      SINK_RANDOM: m_axis_tready = draw(100) < sink_argument;
      SINK_BURSTS: begin
        if (sink_run <= 0) begin
          sink_run = 1 + draw(sink_argument);
          m_axis_tready = !m_axis_tready;
        end
        sink_run--;
      end
      default: begin
        if (sink_run <= 0) begin
          sink_run = m_axis_tready ? sink_argument : 1 + draw(40);
          m_axis_tready = !m_axis_tready;
        end
        sink_run--;
      end
    endcase
    scan_in = 16'(draw_word());
  endtask

  // Report the figures
  task automatic report_progress();
    $display("handshake bench: cycle %0d, %0d writes and %0d reads accepted, %0d core and %0d control assertions, %0d errors",
             cycle, writes_accepted, reads_accepted, core_assertions, control_assertions,
             port_errors + register_errors + other_errors);
  endtask

  task automatic report_summary();
    string line;
    $display("handshake bench: seed %0d, %0d cycles compared, %0d port checks, %0d control edges, %0d edges under the clear",
             seed, cycles_compared, port_checks, control_edges, clear_edges);
    $display("handshake bench: pixels %0d in, %0d out, %0d frames, %0d input slots refused", pixels_in, pixels_out,
             frames_in, lost_slots);
    $display("handshake bench: transfers %0d writes and %0d reads accepted, %0d write and %0d read responses, %0d error responses, %0d back to back, %0d committing words offered",
             writes_accepted, reads_accepted, write_responses, read_responses, error_responses, back_to_back,
             commits_offered);
    line = "";
    for (int n = 0; n < SLOTS; n++) begin
      line = {line, $sformatf(" %0d/%0d", writes_to[n], reads_of[n])};
    end
    $display("handshake bench: writes/reads by register (CTRL GRID CELL STATUS CLIP COEF01 COEF23 COEF45 COEF67 COMMIT unmapped):%s",
             line);
    $display("handshake bench: %0d transfers cut by a control reset after their ready showed, %0d responses with no handshake shown before them on the port",
             cut_after_ready, unasked_responses);
    $display("handshake bench: %0d STATUS reads answered with REVISION checked, %0d cycles with REVISION masked", status_reads,
             revision_masked);
    line = "";
    for (int n = 0; n < RESET_KINDS; n++) begin
      line = {line, $sformatf(" %s %0d", kind_name[n], resets_of_kind[n])};
    end
    $display("handshake bench: resets:%s", line);
    $display("handshake bench: %0d core and %0d control assertions, %0d releases, %0d pulses of 1 to 3 cycles, %0d accesses in the first cycle after a release",
             core_assertions, control_assertions, releases, short_pulses, first_cycle_accesses);
    line = "";
    for (int n = 0; n < HANDSHAKES; n++) begin
      line = {line, $sformatf(" %s %0d/%0d", handshake_name[n], handshake_loads[n], handshake_clears[n])};
    end
    $display("handshake bench: handshake register changes at control edges/under the clear:%s", line);
    line = "";
    for (int n = 0; n < PORTS; n++) begin
      if (port_known[n] == NEVER) begin
        line = {line, $sformatf(" %s never", port_name[n])};
      end else begin
        line = {line, $sformatf(" %s %0d", port_name[n], port_known[n])};
      end
    end
    $display("handshake bench: first cycle known on both sides:%s", line);
    $display("handshake bench: %0d power-up checks with one side known and the other not", one_side_known);
    $display("handshake bench: %0d port mismatches, %0d handshake register faults, %0d other faults", port_errors,
             register_errors, other_errors);
  endtask

  // Run
  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    if ($value$plusargs("cycles=%d", run_cycles)) begin
      $display("cycles %0d", run_cycles);
    end
    random_state = {32'(seed), 32'h2545_F491} ^ 64'hD1B5_4A32_D192_ED03;
    for (int n = 0; n < PORTS; n++) begin
      port_known[n] = NEVER;
    end
    for (int n = 0; n < HANDSHAKES; n++) begin
      handshake_loads[n] = 0;
      handshake_clears[n] = 0;
    end
    for (int n = 0; n < SLOTS; n++) begin
      writes_to[n] = 0;
      reads_of[n] = 0;
    end
    for (int n = 0; n < RESET_KINDS; n++) begin
      resets_of_kind[n] = 0;
    end
    pick_traffic();

    // Hold both resets from time 0 and release them together, with an access in the first cycle after
    power_up_cycles = 8 + draw(60);
    next_reset = power_up_cycles + 500 + draw(3000);
    core_rise_at = power_up_cycles;
    control_rise_at = power_up_cycles;

    while (!finished) begin
      @(negedge clk);
      cycle++;
      follow_master();
      drive_resets();
      drive_master();
      drive_pixels();
      if (cycle % PROGRESS_CYCLES == 0) begin
        report_progress();
      end
      if (cycle - last_write_handshake > WATCHDOG_CYCLES || cycle - last_read_handshake > WATCHDOG_CYCLES) begin
        fail_other($sformatf("no handshake for %0d cycles", WATCHDOG_CYCLES));
        last_write_handshake = cycle;
        last_read_handshake = cycle;
      end
      if (cycle >= run_cycles && !reset_busy && rst_n && ctl_rst_n && !draining) begin
        draining = 1'b1;
        run_cycles = cycle + DRAIN_CYCLES;
      end else if (draining && cycle >= run_cycles) begin
        finished = 1'b1;
      end
    end

    report_summary();
    if (port_errors + register_errors + other_errors == 0 && pixels_out > 0 && writes_accepted > 0
        && reads_accepted > 0 && write_responses > 0 && read_responses > 0 && first_cycle_accesses > 0
        && control_edges > 0) begin
      $display("PORTS PASS");
    end else begin
      $display("PORTS FAIL: %0d errors", port_errors + register_errors + other_errors);
    end
    $finish;
  end

endmodule
