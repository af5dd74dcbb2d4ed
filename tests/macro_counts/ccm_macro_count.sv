// SRAM macro access counter

module ccm_macro_count (
  input wire clk,
  input wire ce_in,
  input wire we_in
);

  longint pulses = 0;
  longint reads = 0;
  longint writes = 0;
  longint unknown = 0;
  logic   previous_clk = 1'bx;
  int     bank = -1;
  string  path;

  // Find the bank in the instance path
  // The path names the bank as g_bank[N] in the RTL and in the flat netlist alike, where the macro's
  // instance name keeps the RTL hierarchy in one escaped name.
  function automatic int bank_of(input string text);
    string key = "g_bank[";
    for (int n = 0; n + key.len() < text.len(); n++) begin
      if (text.substr(n, n + key.len() - 1) == key) begin
        byte digit = text.getc(n + key.len());
        if (digit >= "0" && digit <= "7" && text.getc(n + key.len() + 1) == "]") begin
          return digit - "0";
        end
      end
    end
    return -1;
  endfunction

  initial begin
    path = $sformatf("%m");
    bank = bank_of(path);
    if (bank < 0) begin
      $display("ERROR macro count: no bank index in %s", path);
    end else begin
      $display("macro count: bank %0d at %s", bank, path);
    end
  end

  // Count the clean rising edges of the macro clock and the accesses that they make
  // An edge from or to an unknown level, or one with an unknown chip or write enable, is counted apart,
  // since the macro model may or may not act on it.
  always @(clk) begin
    if (previous_clk === 1'b0 && clk === 1'b1) begin
      pulses++;
      if (ce_in === 1'b1 && we_in === 1'b0) begin
        reads++;
      end else if (ce_in === 1'b1 && we_in === 1'b1) begin
        writes++;
      end else if (ce_in !== 1'b0) begin
        unknown++;
      end
    end else if (clk !== previous_clk && clk !== 1'b0) begin
      unknown++;
    end
    previous_clk = clk;
  end

  final begin
    $display("FIGURE macro_%0d_pulses %0d", bank, pulses);
    $display("FIGURE macro_%0d_reads %0d", bank, reads);
    $display("FIGURE macro_%0d_writes %0d", bank, writes);
    $display("FIGURE macro_%0d_unknown %0d", bank, unknown);
  end

endmodule

// Count at every macro, in the RTL and in a netlist
bind fakeram_256x128 ccm_macro_count u_macro_count (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);
