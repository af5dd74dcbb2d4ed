// Release 1.2 and ccm8k side by side

`timescale 1ns/1ps

module ccm_ports_tb;

  // Register map
  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_GRID = 16'h0004;
  localparam logic [15:0] ADDR_CELL = 16'h0008;
  localparam logic [15:0] ADDR_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_CLIP = 16'h0010;
  localparam logic [15:0] ADDR_COEF01 = 16'h0020;
  localparam logic [15:0] ADDR_COMMIT = 16'h0030;

  // Sides of the comparison
  localparam int RELEASE = 0;
  localparam int GRADE = 1;

  // Cycles before the first comparison, while the power-up reset settles
  localparam int SETTLE_CYCLES = 16;

  // Cycles around a reset in which no configuration write or overlapping transfer is started. The ccm8k
  // handshake of a write offered while the core is in reset, or while the loader is busy after a control
  // reset, may come one ctl_clk cycle later than that of release 1.2, and a configuration write moved so
  // can meet a frame start differently.
  localparam int QUIET_BEFORE = 100;
  localparam int QUIET_AFTER = 300;

  // Channel states of a master
  localparam int IDLE = 0;
  localparam int OFFER = 1;
  localparam int ANSWER = 2;

  // Sink modes
  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_BURSTS = 2;
  localparam int SINK_STALL = 3;

  localparam int LOG_SLOTS = 1 << 16;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;

  // Inputs common to both sides
  logic [35:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        m_axis_tready = 1'b0;
  logic        s_axil_bready = 1'b0;
  logic        s_axil_rready = 1'b0;
  logic [15:0] scan_in = '0;

  // Inputs of each side's AXI4-Lite master
  logic [1:0][15:0] awaddr = '0;
  logic [1:0]       awvalid = '0;
  logic [1:0][31:0] wdata = '0;
  logic [1:0][3:0]  wstrb = '0;
  logic [1:0]       wvalid = '0;
  logic [1:0][15:0] araddr = '0;
  logic [1:0]       arvalid = '0;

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

  ccm u_release (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .ctl_clk_out    (ctl_clk_out[RELEASE]),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready[RELEASE]),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tdata   (m_axis_tdata[RELEASE]),
    .m_axis_tvalid  (m_axis_tvalid[RELEASE]),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tuser   (m_axis_tuser[RELEASE]),
    .m_axis_tlast   (m_axis_tlast[RELEASE]),
    .s_axil_awaddr  (awaddr[RELEASE]),
    .s_axil_awvalid (awvalid[RELEASE]),
    .s_axil_awready (awready[RELEASE]),
    .s_axil_wdata   (wdata[RELEASE]),
    .s_axil_wstrb   (wstrb[RELEASE]),
    .s_axil_wvalid  (wvalid[RELEASE]),
    .s_axil_wready  (wready[RELEASE]),
    .s_axil_bresp   (bresp[RELEASE]),
    .s_axil_bvalid  (bvalid[RELEASE]),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (araddr[RELEASE]),
    .s_axil_arvalid (arvalid[RELEASE]),
    .s_axil_arready (arready[RELEASE]),
    .s_axil_rdata   (rdata[RELEASE]),
    .s_axil_rresp   (rresp[RELEASE]),
    .s_axil_rvalid  (rvalid[RELEASE]),
    .s_axil_rready  (s_axil_rready),
    .scan_in        (scan_in),
    .scan_out       (scan_out[RELEASE]),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  ccm_grade u_grade (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .ctl_clk_out    (ctl_clk_out[GRADE]),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready[GRADE]),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tdata   (m_axis_tdata[GRADE]),
    .m_axis_tvalid  (m_axis_tvalid[GRADE]),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tuser   (m_axis_tuser[GRADE]),
    .m_axis_tlast   (m_axis_tlast[GRADE]),
    .s_axil_awaddr  (awaddr[GRADE]),
    .s_axil_awvalid (awvalid[GRADE]),
    .s_axil_awready (awready[GRADE]),
    .s_axil_wdata   (wdata[GRADE]),
    .s_axil_wstrb   (wstrb[GRADE]),
    .s_axil_wvalid  (wvalid[GRADE]),
    .s_axil_wready  (wready[GRADE]),
    .s_axil_bresp   (bresp[GRADE]),
    .s_axil_bvalid  (bvalid[GRADE]),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (araddr[GRADE]),
    .s_axil_arvalid (arvalid[GRADE]),
    .s_axil_arready (arready[GRADE]),
    .s_axil_rdata   (rdata[GRADE]),
    .s_axil_rresp   (rresp[GRADE]),
    .s_axil_rvalid  (rvalid[GRADE]),
    .s_axil_rready  (s_axil_rready),
    .scan_in        (scan_in),
    .scan_out       (scan_out[GRADE]),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  // Run settings
  int unsigned seed = 1;
  longint      run_cycles = 100000;
  longint      cycle = 0;
  bit          finished = 1'b0;
  int          errors = 0;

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

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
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
        u_release.g_bank[b].u_bank.u_ram.mem[a] = grid_word(b, a);
        u_grade.g_bank[b].u_bank.u_ram.mem[a] = grid_word(b, a);
      end
    end
  end

  // Clock
  always #0.5 clk = ~clk;

  // Take the control clock level in the high phase of clk
  logic [1:0] ctl_level = '0;

  always @(posedge clk) begin
    #0.25;
    ctl_level = ctl_clk_out;
    if (cycle >= SETTLE_CYCLES && ctl_clk_out[RELEASE] !== ctl_clk_out[GRADE]) begin
      fail($sformatf("ctl_clk_out %b in release 1.2, %b in the grade", ctl_clk_out[RELEASE], ctl_clk_out[GRADE]));
    end
  end

  // Port values at the last falling edge, which the next rising edge sees
  logic [1:0]       seen_tready = '0;
  logic [1:0]       seen_tvalid = '0;
  logic [1:0]       seen_awready = '0;
  logic [1:0]       seen_wready = '0;
  logic [1:0]       seen_bvalid = '0;
  logic [1:0][1:0]  seen_bresp = '0;
  logic [1:0]       seen_arready = '0;
  logic [1:0]       seen_rvalid = '0;
  logic [1:0][1:0]  seen_rresp = '0;
  logic [1:0][31:0] seen_rdata = '0;
  logic             seen_blocked = 1'b0;
  logic             seen_core_reset = 1'b0;
  logic             seen_busy = 1'b0;
  logic             seen_committing = 1'b0;

  // Reset schedule
  longint next_reset = 3000;
  longint reset_end = 0;
  longint quiet_from = 0;
  int     reset_kind = 0;
  int     core_length = 0;
  int     control_length = 0;
  longint reset_start = 0;
  int     core_resets = 0;
  int     control_resets = 0;
  int     both_resets = 0;
  longint last_release = 0;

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
  longint lost_slots = 0;

  // Master state of each side
  int         write_state [2];
  int         read_state [2];
  longint     write_handshake [2];
  longint     read_handshake [2];
  bit         write_taken [2];
  bit         read_taken [2];
  bit         offer_judged = 1'b0;
  bit         shift_expected = 1'b0;
  bit         shift_by_loader = 1'b0;
  longint     write_start_at = 100;
  longint     read_start_at = 150;
  logic [15:0] write_address;
  logic [31:0] write_value;
  logic [3:0]  write_strobes;
  logic [15:0] read_address;
  bit          write_is_config;

  // Responses of each side, in order
  logic [33:0] write_log [2][LOG_SLOTS];
  logic [33:0] read_log [2][LOG_SLOTS];
  int          writes_logged [2];
  int          reads_logged [2];
  int          writes_compared = 0;
  int          reads_compared = 0;
  int          stray_responses [2];
  int          shifted_writes = 0;
  int          shifted_by_loader = 0;
  int          config_writes = 0;
  int          commits = 0;
  longint      cycles_compared = 0;

  // Pick a source and sink setting for the next stretch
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
    mode_change = cycle + 200 + draw(3000);
  endtask

  // Pick the next write, a configuration write only away from resets
  task automatic pick_write(input bit quiet);
    int kind;
    logic [31:0] value;
    kind = draw(quiet ? 16 : 11);
    write_strobes = (draw(5) == 0) ? 4'(draw(16)) : 4'hF;
    write_is_config = 1'b0;
    value = draw_word();
    case (kind)
      0, 1, 2, 3, 4, 5: begin
        write_address = ADDR_COEF01 + 16'(4 * draw(4));
        write_value = value & 32'h0FFF_0FFF;
      end
      6, 7, 8: begin
        write_address = ADDR_COMMIT;
        write_value = {4'd0, 4'(draw(draw(8) == 0 ? 16 : 5)), 4'(draw(draw(8) == 0 ? 16 : 6)), 4'(draw(16)),
                       4'd0, value[11:0]};
        commits++;
      end
      9: begin
        write_address = ADDR_STATUS;
        write_value = value;
      end
      10: begin
        write_address = 16'h0040 + 16'(4 * draw(16)) + 16'(draw(4));
        write_value = value;
      end
      11, 12: begin
        write_address = ADDR_CTRL;
        write_value = {31'd0, draw(4) != 0};
        write_is_config = 1'b1;
      end
      13: begin
        write_address = ADDR_GRID;
        write_value = {12'd0, 4'(draw(16)), 4'd0, 4'(draw(16)), 3'd0, 5'(draw(32))};
        write_is_config = 1'b1;
      end
      14: begin
        write_address = ADDR_CELL;
        write_value = {12'd0, 4'(draw(16)), 4'd0, 4'(draw(16)), 4'd0, 4'(draw(16))};
        write_is_config = 1'b1;
      end
      default: begin
        write_address = ADDR_CLIP;
        write_value = {20'd0, (draw(2) == 0) ? 12'hFFF : 12'(draw(4096))};
        write_is_config = 1'b1;
      end
    endcase
    if (write_is_config) begin
      config_writes++;
    end
  endtask

  task automatic pick_read();
    case (draw(4))
      0: read_address = 16'h0040 + 16'(4 * draw(16)) + 16'(draw(4));
      default: read_address = 16'(4 * draw(13)) + 16'(draw(4));
    endcase
  endtask

  // Compare the responses that both sides have given
  task automatic compare_logs();
    while (writes_compared < writes_logged[RELEASE] && writes_compared < writes_logged[GRADE]) begin
      if (write_log[RELEASE][writes_compared % LOG_SLOTS] !== write_log[GRADE][writes_compared % LOG_SLOTS]) begin
        fail($sformatf("write response %0d: %b in release 1.2, %b in the grade", writes_compared,
                       write_log[RELEASE][writes_compared % LOG_SLOTS][1:0],
                       write_log[GRADE][writes_compared % LOG_SLOTS][1:0]));
      end
      writes_compared++;
    end
    while (reads_compared < reads_logged[RELEASE] && reads_compared < reads_logged[GRADE]) begin
      if (read_log[RELEASE][reads_compared % LOG_SLOTS] !== read_log[GRADE][reads_compared % LOG_SLOTS]) begin
        fail($sformatf("read response %0d: %b %08h in release 1.2, %b %08h in the grade", reads_compared,
                       read_log[RELEASE][reads_compared % LOG_SLOTS][33:32],
                       read_log[RELEASE][reads_compared % LOG_SLOTS][31:0],
                       read_log[GRADE][reads_compared % LOG_SLOTS][33:32],
                       read_log[GRADE][reads_compared % LOG_SLOTS][31:0]));
      end
      reads_compared++;
    end
  endtask

  // Judge the write handshakes of both sides once both are known
  // The grade's handshake is one ctl_clk cycle (two clk cycles) later than that of release 1.2 exactly when
  // release 1.2 saw, at the first edge of the offer, its port free and out of reset, the core in reset or the
  // loader busy, and no committing word. Otherwise both are at the same edge.
  task automatic judge_write_handshakes();
    longint shift;
    shift = write_handshake[GRADE] - write_handshake[RELEASE];
    if (shift != (shift_expected ? 2 : 0)) begin
      fail($sformatf("write to %04h accepted at %0d in release 1.2 and at %0d in the grade, %0d cycles apart expected",
                     write_address, write_handshake[RELEASE], write_handshake[GRADE], shift_expected ? 2 : 0));
    end else if (shift_expected) begin
      shifted_writes++;
      shifted_by_loader += shift_by_loader;
    end
  endtask

  // Pass the handshakes of the rising edge just gone on each side
  task automatic follow_masters();
    for (int side = 0; side < 2; side++) begin
      if (ctl_level[side] === 1'b1 && ctl_rst_n) begin
        if (write_state[side] == OFFER && seen_awready[side] === 1'b1) begin
          if (seen_wready[side] !== 1'b1) begin
            fail($sformatf("side %0d: s_axil_awready without s_axil_wready", side));
          end
          write_handshake[side] = cycle;
          write_taken[side] = 1'b1;
          write_state[side] = ANSWER;
          awvalid[side] = 1'b0;
          wvalid[side] = 1'b0;
          if (write_taken[RELEASE] && write_taken[GRADE]) begin
            judge_write_handshakes();
          end
        end else if (write_state[side] == OFFER && seen_wready[side] === 1'b1) begin
          fail($sformatf("side %0d: s_axil_wready without s_axil_awready", side));
        end else if (write_state[side] == ANSWER && seen_bvalid[side] === 1'b1 && s_axil_bready) begin
          write_log[side][writes_logged[side] % LOG_SLOTS] = {32'd0, seen_bresp[side]};
          writes_logged[side]++;
          write_state[side] = IDLE;
        end else if (write_state[side] != ANSWER && seen_bvalid[side] === 1'b1 && cycle - last_release > 20) begin
          stray_responses[side]++;
          fail($sformatf("side %0d: s_axil_bvalid with no write waiting", side));
        end
        if (read_state[side] == OFFER && seen_arready[side] === 1'b1) begin
          read_handshake[side] = cycle;
          read_taken[side] = 1'b1;
          read_state[side] = ANSWER;
          arvalid[side] = 1'b0;
          if (read_taken[RELEASE] && read_taken[GRADE] && read_handshake[RELEASE] != read_handshake[GRADE]) begin
            fail($sformatf("read of %04h accepted at %0d in release 1.2 and at %0d in the grade", read_address,
                           read_handshake[RELEASE], read_handshake[GRADE]));
          end
        end else if (read_state[side] == ANSWER && seen_rvalid[side] === 1'b1 && s_axil_rready) begin
          read_log[side][reads_logged[side] % LOG_SLOTS] = {seen_rresp[side], seen_rdata[side]};
          reads_logged[side]++;
          read_state[side] = IDLE;
        end else if (read_state[side] != ANSWER && seen_rvalid[side] === 1'b1 && cycle - last_release > 20) begin
          stray_responses[side]++;
          fail($sformatf("side %0d: s_axil_rvalid with no read waiting", side));
        end
      end
    end

    // Note what release 1.2 saw at the first edge that saw the write
    if (ctl_level[RELEASE] === 1'b1 && ctl_rst_n && !offer_judged && write_state[RELEASE] == OFFER) begin
      offer_judged = 1'b1;
      shift_expected = seen_busy === 1'b0 && seen_blocked === 1'b1 && seen_committing === 1'b0;
      shift_by_loader = seen_core_reset !== 1'b1;
    end
  endtask

  // Start new transfers on both sides at once, when both have finished the last one
  task automatic start_masters();
    bit quiet;
    bit writes_idle;
    bit reads_idle;
    quiet = rst_n && ctl_rst_n && cycle < next_reset - QUIET_BEFORE && cycle > last_release + QUIET_AFTER;
    writes_idle = write_state[RELEASE] == IDLE && write_state[GRADE] == IDLE;
    reads_idle = read_state[RELEASE] == IDLE && read_state[GRADE] == IDLE;
    if (!ctl_rst_n) begin
      return;
    end

    // Away from resets the channels run side by side, and near them one transfer at a time
    if (writes_idle && cycle >= write_start_at && (quiet || reads_idle)) begin
      pick_write(quiet);
      offer_judged = 1'b0;
      shift_expected = 1'b0;
      for (int side = 0; side < 2; side++) begin
        awaddr[side] = write_address;
        wdata[side] = write_value;
        wstrb[side] = write_strobes;
        awvalid[side] = 1'b1;
        wvalid[side] = 1'b1;
        write_state[side] = OFFER;
        write_taken[side] = 1'b0;
      end
      write_start_at = cycle + 1 + draw(draw(4) == 0 ? 60 : 6);
      if (!quiet) begin
        read_start_at = write_start_at;
      end
      return;
    end
    if (reads_idle && cycle >= read_start_at && (quiet || writes_idle)) begin
      pick_read();
      for (int side = 0; side < 2; side++) begin
        araddr[side] = read_address;
        arvalid[side] = 1'b1;
        read_state[side] = OFFER;
        read_taken[side] = 1'b0;
      end
      read_start_at = cycle + 1 + draw(draw(4) == 0 ? 60 : 10);
      if (!quiet) begin
        write_start_at = read_start_at;
      end
    end
  endtask

  // Assert and release the resets on their schedule
  task automatic drive_resets();
    if (cycle == next_reset) begin
      reset_kind = draw(3);
      reset_start = cycle;
      core_length = 12 + draw(60);
      control_length = 12 + draw(60);
      case (reset_kind)
        0: begin
          rst_n = 1'b0;
          core_resets++;
          reset_end = cycle + core_length;
        end
        1: begin
          ctl_rst_n = 1'b0;
          control_resets++;
          reset_end = cycle + control_length;
        end
        default: begin
          rst_n = 1'b0;
          ctl_rst_n = 1'b0;
          both_resets++;
          reset_end = cycle + ((core_length > control_length) ? core_length : control_length);
        end
      endcase
      $display("cycle %0d: %s asserted", cycle, (reset_kind == 0) ? "rst_n" : (reset_kind == 1) ? "ctl_rst_n" : "rst_n and ctl_rst_n");
    end

    // A control reset cuts off the transfers in flight on both sides
    if (!ctl_rst_n) begin
      for (int side = 0; side < 2; side++) begin
        awvalid[side] = 1'b0;
        wvalid[side] = 1'b0;
        arvalid[side] = 1'b0;
        write_state[side] = IDLE;
        read_state[side] = IDLE;
      end
    end

    if (!rst_n && (reset_kind == 0 || reset_kind == 2) && cycle == reset_start + core_length) begin
      rst_n = 1'b1;
      last_release = cycle;
    end
    if (!ctl_rst_n && (reset_kind == 1 || reset_kind == 2) && cycle == reset_start + control_length) begin
      ctl_rst_n = 1'b1;
      last_release = cycle;
    end
    if (rst_n && ctl_rst_n && cycle == reset_end) begin
      $display("cycle %0d: released", cycle);

      // Offer a transfer in the first cycle after the release
      write_start_at = cycle;
      read_start_at = cycle;
      next_reset = cycle + 2000 + draw(6000);
    end
  endtask

  // Drive the pixel source and sink
  task automatic drive_pixels();
    bit taken;
    taken = s_axis_tvalid && seen_tready[RELEASE] === 1'b1;
    if (taken) begin
      pixels_in++;
    end else if (s_axis_tvalid && seen_tready[RELEASE] !== 1'b1) begin
      lost_slots++;
    end
    if (m_axis_tready && seen_tvalid[RELEASE] === 1'b1) begin
      pixels_out++;
    end

    if (cycle >= mode_change) begin
      pick_traffic();
    end

    // Hold an offered pixel until it is taken; offer noise while none is valid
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

    s_axil_bready = draw(100) < 70;
    s_axil_rready = draw(100) < 70;
    scan_in = 16'(draw_word());
  endtask

  // Compare the pixel ports of both sides
  task automatic compare_pixel_ports();
    if ({s_axis_tready[RELEASE], m_axis_tvalid[RELEASE], m_axis_tuser[RELEASE], m_axis_tlast[RELEASE], m_axis_tdata[RELEASE]}
        !== {s_axis_tready[GRADE], m_axis_tvalid[GRADE], m_axis_tuser[GRADE], m_axis_tlast[GRADE], m_axis_tdata[GRADE]}) begin
      fail($sformatf("pixel ports: tready %b, tvalid %b, tuser %b, tlast %b, tdata %09h in release 1.2; %b %b %b %b %09h in the grade",
                     s_axis_tready[RELEASE], m_axis_tvalid[RELEASE], m_axis_tuser[RELEASE], m_axis_tlast[RELEASE],
                     m_axis_tdata[RELEASE], s_axis_tready[GRADE], m_axis_tvalid[GRADE], m_axis_tuser[GRADE],
                     m_axis_tlast[GRADE], m_axis_tdata[GRADE]));
    end else if ($isunknown({s_axis_tready[GRADE], m_axis_tvalid[GRADE], m_axis_tuser[GRADE], m_axis_tlast[GRADE],
                             m_axis_tdata[GRADE]})) begin
      fail("pixel ports unknown on both sides");
    end
    cycles_compared++;
  endtask

  // Take the port values that the next rising edge sees
  // Every output comes from a register, so the values at a falling edge hold until the next rising one.
  task automatic take_ports();
    seen_tready = s_axis_tready;
    seen_tvalid = m_axis_tvalid;
    seen_awready = awready;
    seen_wready = wready;
    seen_bvalid = bvalid;
    seen_bresp = bresp;
    seen_arready = arready;
    seen_rvalid = rvalid;
    seen_rresp = rresp;
    seen_rdata = rdata;
  endtask

  // Take what release 1.2 decides a write on, a quarter cycle before each rising edge, once the inputs
  // driven at the falling edge have settled
  always @(negedge clk) begin
    #0.25;
    seen_blocked = u_release.u_csr.core_reset | u_release.u_csr.loader_busy;
    seen_core_reset = u_release.u_csr.core_reset;
    seen_busy = u_release.u_csr.write_busy | u_release.u_csr.reset[6];
    seen_committing = u_release.u_csr.committing;
  end

  // Run
  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    if ($value$plusargs("cycles=%d", run_cycles)) begin
      $display("cycles %0d", run_cycles);
    end
    random_state = {32'(seed), 32'h2545_F491} ^ 64'hD1B5_4A32_D192_ED03;
    for (int side = 0; side < 2; side++) begin
      write_state[side] = IDLE;
      read_state[side] = IDLE;
      write_taken[side] = 1'b0;
      read_taken[side] = 1'b0;
      writes_logged[side] = 0;
      reads_logged[side] = 0;
      stray_responses[side] = 0;
    end
    pick_traffic();

    // Release the power-up reset of both domains
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    last_release = 40;

    while (!finished) begin
      @(negedge clk);
      cycle++;
      follow_masters();
      compare_logs();
      if (cycle >= SETTLE_CYCLES) begin
        compare_pixel_ports();
      end
      drive_resets();
      start_masters();
      drive_pixels();
      take_ports();
      if (cycle >= run_cycles && rst_n && ctl_rst_n) begin
        finished = 1'b1;
      end
    end

    // Let the last responses arrive with both ready inputs high
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    repeat (400) begin
      @(negedge clk);
      cycle++;
      follow_masters();
      take_ports();
    end
    compare_logs();
    if (writes_logged[RELEASE] != writes_logged[GRADE] || reads_logged[RELEASE] != reads_logged[GRADE]) begin
      fail($sformatf("responses: %0d writes and %0d reads in release 1.2, %0d and %0d in the grade",
                     writes_logged[RELEASE], reads_logged[RELEASE], writes_logged[GRADE], reads_logged[GRADE]));
    end

    $display("ports bench: seed %0d, %0d cycles compared, %0d pixels in, %0d out, %0d input slots refused",
             seed, cycles_compared, pixels_in, pixels_out, lost_slots);
    $display("ports bench: %0d write and %0d read responses compared, %0d configuration writes, %0d commit words",
             writes_compared, reads_compared, config_writes, commits);
    $display("ports bench: %0d core, %0d control and %0d joint resets, %0d writes accepted one ctl_clk cycle later, %0d of them behind a commit that a control reset cut off",
             core_resets, control_resets, both_resets, shifted_writes, shifted_by_loader);
    if (errors == 0 && pixels_out > 0 && writes_compared > 0 && reads_compared > 0) begin
      $display("PORTS PASS");
    end else begin
      $display("PORTS FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
