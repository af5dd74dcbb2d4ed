// Bank address generator

module ccm_bank_addr #(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         pixel_valid,
  input  logic         marker_valid,
  input  logic [3:0]   node_i,
  input  logic [3:0]   node_j,
  input  logic [3:0]   node_k,
  input  logic [2:0]   commit_bank,
  input  logic [7:0]   commit_address,
  input  logic [107:0] commit_data,

  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_address,
  output logic [107:0] ram_write_data,
  output logic         read_valid
);

  localparam logic [2:0] PARITY = 3'(BANK);

  // Find this bank's corner address
  logic [2:0] half_i;
  logic [2:0] half_j;
  logic [2:0] half_k;
  logic [4:0] block;
  logic [7:0] read_address;

  assign half_i = node_i[3:1] + {2'd0, node_i[0] & ~PARITY[0]};
  assign half_j = node_j[3:1] + {2'd0, node_j[0] & ~PARITY[1]};
  assign half_k = node_k[3:1] + {2'd0, node_k[0] & ~PARITY[2]};
  assign block = {half_k, 2'd0} + {1'd0, half_k, 1'd0} + {2'd0, half_j};
  assign read_address = {block, half_i};

  // Select the committing bank
  logic write_select;

  assign write_select = marker_valid & (commit_bank == PARITY);

  // Register the macro pins
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      ram_ce <= pixel_valid | write_select;
      ram_we <= write_select;
      read_valid <= pixel_valid;
    end
  end

  logic address_clk;
  logic data_clk;

  ccm_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (pixel_valid | write_select),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    ram_address <= write_select ? commit_address : read_address;
  end

  ccm_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_select),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    ram_write_data <= commit_data;
  end

endmodule
