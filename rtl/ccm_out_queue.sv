// Output queue and input credits

module ccm_out_queue #(
  parameter int DEPTH = 11
) (
  input  logic        clk,
  input  logic [3:0]  reset,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_valid_copy,
  input  logic [35:0] in_pixel,
  input  logic [1:0]  in_side,

  input  logic        accept,
  output logic        credit_available,
  output logic        credit_spare,

  output logic [35:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(DEPTH);
  localparam logic [COUNT_BITS-1:0] ONE = COUNT_BITS'(1);

  // Number the reset copies
  localparam int RESET_LOW = 0;
  localparam int RESET_HIGH = 1;
  localparam int RESET_COUNT = 2;
  localparam int RESET_WRITE = 3;

  logic pop;

  assign pop = m_axis_tvalid & m_axis_tready;

  // Write the entries
  // The entry gates take a copy of the input valid, and the write pointer a reset copy of its
  // own, so that every register stays within the load limit.
  logic [DEPTH-1:0]       write_select;
  logic [DEPTH-1:0][37:0] entry;

  for (genvar n = 0; n < DEPTH; n++) begin : g_entry
    logic        entry_clk;
    logic [37:0] stored;

    ccm_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid_copy & write_select[n]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {in_side, in_pixel};
    end

    assign entry[n] = stored;
  end

  // Advance the one-hot pointers
  logic [DEPTH-1:0] read_low;
  logic [DEPTH-1:0] read_high;

  always_ff @(posedge clk) begin
    if (reset[RESET_WRITE]) begin
      write_select <= DEPTH'(1);
    end else if (in_valid) begin
      write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset[RESET_LOW]) begin
      read_low <= DEPTH'(1);
    end else if (pop) begin
      read_low <= {read_low[DEPTH-2:0], read_low[DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset[RESET_HIGH]) begin
      read_high <= DEPTH'(1);
    end else if (pop) begin
      read_high <= {read_high[DEPTH-2:0], read_high[DEPTH-1]};
    end
  end

  // Count the entries
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_in;
  logic                  valid_if_pop;
  logic                  valid_if_hold;
  logic                  valid_next;
  logic                  shown_low;
  logic                  shown_high;

  assign count_in = count + COUNT_BITS'(in_valid);
  assign valid_if_pop = count_in > ONE;
  assign valid_if_hold = count_in != '0;
  assign valid_next = pop ? valid_if_pop : valid_if_hold;

  always_ff @(posedge clk) begin
    if (reset[RESET_COUNT]) begin
      count <= '0;
    end else begin
      count <= count_in - COUNT_BITS'(pop);
    end
  end

  // The valid flag is copied twice more to mask the output data halves.
  always_ff @(posedge clk) begin
    if (reset[RESET_HIGH]) begin
      m_axis_tvalid <= 1'b0;
      shown_high <= 1'b0;
    end else begin
      m_axis_tvalid <= valid_next;
      shown_high <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset[RESET_LOW]) begin
      shown_low <= 1'b0;
    end else begin
      shown_low <= valid_next;
    end
  end

  // Select the head
  logic [37:0] head;

  always_comb begin
    head = '0;
    for (int n = 0; n < DEPTH; n++) begin
      head[18:0] = head[18:0] | (entry[n][18:0] & {19{read_low[n]}});
      head[37:19] = head[37:19] | (entry[n][37:19] & {19{read_high[n]}});
    end
  end

  assign m_axis_tdata = {head[35:19] & {17{shown_high}}, head[18:0] & {19{shown_low}}};
  assign m_axis_tuser = head[36] & shown_high;
  assign m_axis_tlast = head[37] & shown_high;

  // Credits return one cycle after the output handshake
  logic                  pop_seen;
  logic [COUNT_BITS-1:0] credits;

  always_ff @(posedge clk) begin
    if (reset[RESET_HIGH]) begin
      pop_seen <= 1'b0;
    end else begin
      pop_seen <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (reset[RESET_COUNT]) begin
      credits <= FULL;
    end else begin
      credits <= credits - COUNT_BITS'(accept) + COUNT_BITS'(pop_seen);
    end
  end

  assign credit_available = (credits != '0) | pop_seen;
  assign credit_spare = (credits > ONE) | ((credits == ONE) & pop_seen);

endmodule
