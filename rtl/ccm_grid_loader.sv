// Grid commit register and write slot

module ccm_grid_loader (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         control_reset,
  input  logic         scan_en,

  input  logic         commit_request,
  input  logic [107:0] staged_data,
  input  logic [3:0]   staged_i,
  input  logic [3:0]   staged_j,
  input  logic [3:0]   staged_k,

  input  logic         marker_slot,
  input  logic         marker_send,
  output logic         write_waiting,
  output logic         busy,
  output logic         done,

  output logic [2:0]   commit_bank,
  output logic [7:0]   commit_address,
  output logic [107:0] commit_data
);

  logic pending;
  logic issued;
  logic request;
  logic capture;
  logic written;
  logic both_reset;

  // Ignore the request while the control registers are in reset, since they are unknown until
  // their first ctl_clk edges.
  assign request = commit_request & ~control_reset;
  assign capture = request & ~pending & ~done;
  assign both_reset = core_reset & control_reset;

  // The pin registers take the core reset too, so a marker at that edge writes nothing.
  assign written = marker_send & ~core_reset;

  // Copy the staged node
  logic capture_clk;

  ccm_clock_gate u_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    commit_data <= staged_data;
    commit_bank <= {staged_k[0], staged_j[0], staged_i[0]};
    commit_address <= {5'd0, staged_k[3:1]} * 8'd48 + {5'd0, staged_j[3:1]} * 8'd8 + {5'd0, staged_i[3:1]};
  end

  // Track the commit until its write is at the macro pins
  always_ff @(posedge clk) begin
    if (both_reset) begin
      pending <= 1'b0;
      done <= 1'b0;
    end else begin
      if (capture) begin
        pending <= 1'b1;
      end else if (written) begin
        pending <= 1'b0;
      end
      if (written) begin
        done <= 1'b1;
      end else if (~request) begin
        done <= 1'b0;
      end
    end
  end

  // A core reset cancels the marker in flight, so it is sent again.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      issued <= 1'b0;
    end else if (marker_send) begin
      issued <= 1'b0;
    end else if (marker_slot) begin
      issued <= 1'b1;
    end
  end

  assign write_waiting = pending & ~issued;
  assign busy = pending | done;

endmodule
