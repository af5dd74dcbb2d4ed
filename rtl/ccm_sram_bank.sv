// Grid bank with read register

module ccm_sram_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         ram_ce,
  input  logic         ram_we,
  input  logic [7:0]   ram_address,
  input  logic [107:0] ram_write_data,
  input  logic         read_valid,

  output logic [107:0] read_word
);

  logic [127:0] macro_read;
  logic [19:0]  unused_read;
  logic         read_ready;

  // Place the macro
  fakeram_256x128 u_ram (
    .rd_out  (macro_read),
    .addr_in (ram_address),
    .we_in   (ram_we),
    .wd_in   ({20'd0, ram_write_data}),
    .clk     (clk),
    .ce_in   (ram_ce)
  );

  assign unused_read = macro_read[127:108];

  // Mark the cycle in which the read data is out
  always_ff @(posedge clk) begin
    if (rst) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= read_valid;
    end
  end

  // Register the word beside the macro
  logic read_clk;

  ccm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_ready),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= macro_read[107:0];
  end

endmodule
