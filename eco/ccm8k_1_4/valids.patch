--- a/rtl/ccm_csr.sv
+++ b/rtl/ccm_csr.sv
@@ -266,13 +266,19 @@
     write_ready_before <= write_ready;
   end
 
+  // Act on a write only at its handshake
+  // A master that enters reset drops its valids while the readies are still high, and nothing is then transferred.
+  logic write_handshake;
+
+  assign write_handshake = write_ready & s_axil_awvalid & s_axil_wvalid;
+
   // Respond, or wait for the loader on a commit
   // bready is the last select of bvalid, between outcomes prepared from registers and kept as nets.
   logic            response_set;
   (* keep *) logic response_if_ready;
   (* keep *) logic response_kept;
 
-  assign response_set = (write_ready & ~write_commit) | (commit_request & loader_done);
+  assign response_set = (write_handshake & ~write_commit) | (commit_request & loader_done);
   assign response_if_ready = ~reset[RESET_PORT] & response_set;
   assign response_kept = ~reset[RESET_PORT] & (response_set | response_valid);
 
@@ -285,7 +291,7 @@
   always_ff @(posedge ctl_clk) begin
     if (reset[RESET_PORT]) begin
       s_axil_bresp <= OKAY;
-    end else if (write_ready & ~write_commit) begin
+    end else if (write_handshake & ~write_commit) begin
       s_axil_bresp <= write_error ? SLVERR : OKAY;
     end else if (commit_request & loader_done) begin
       s_axil_bresp <= OKAY;
@@ -295,7 +301,7 @@
   always_ff @(posedge ctl_clk) begin
     if (reset[RESET_COMMIT]) begin
       commit_request <= 1'b0;
-    end else if (write_ready & write_commit) begin
+    end else if (write_handshake & write_commit) begin
       commit_request <= 1'b1;
     end else if (loader_done) begin
       commit_request <= 1'b0;
@@ -306,7 +312,7 @@
   logic [8:0] write_now;
   logic [8:0] register_clk;
 
-  assign write_now = write_target & {9{write_ready}};
+  assign write_now = write_target & {9{write_handshake}};
 
   for (genvar n = 0; n < 9; n++) begin : g_register_gate
     logic group_reset;
@@ -403,7 +409,7 @@
   logic [11:0] next_clip_level;
   logic        clip_now;
 
-  assign clip_now = write_ready & ~|write_target & ~write_error;
+  assign clip_now = write_handshake & ~|write_target & ~write_error;
   assign clip_written = (write_data[11:0] & write_mask[11:0]) | (clip_level & ~write_mask[11:0]);
 
   always_comb begin
@@ -428,6 +434,7 @@
   // arvalid is the last select of arready, and rready that of rvalid, between outcomes kept as nets. The read
   // address is decoded from its register in the handshake cycle.
   logic            read_clip;
+  logic            read_handshake;
   (* keep *) logic read_if_offered;
   (* keep *) logic read_if_ready;
   (* keep *) logic read_kept;
@@ -435,8 +442,9 @@
   assign read_if_offered = ~reset[RESET_PORT] & ~read_ready & ~read_valid;
   assign read_target = decode(read_address);
   assign read_clip = read_address == CLIP_ADDRESS;
-  assign read_if_ready = ~reset[RESET_PORT] & read_ready;
-  assign read_kept = ~reset[RESET_PORT] & (read_ready | read_valid);
+  assign read_handshake = read_ready & s_axil_arvalid;
+  assign read_if_ready = ~reset[RESET_PORT] & read_handshake;
+  assign read_kept = ~reset[RESET_PORT] & (read_handshake | read_valid);
 
   assign read_start = s_axil_arvalid & read_if_offered;
 
@@ -451,7 +459,7 @@
   always_ff @(posedge ctl_clk) begin
     if (reset[RESET_PORT]) begin
       s_axil_rresp <= OKAY;
-    end else if (read_ready) begin
+    end else if (read_handshake) begin
       s_axil_rresp <= (|read_target | read_clip) ? OKAY : SLVERR;
     end
   end
@@ -461,7 +469,7 @@
 
   ccm_clock_gate u_data_gate (
     .clk         (ctl_clk),
-    .enable      (read_ready | reset[RESET_PORT]),
+    .enable      (read_handshake | reset[RESET_PORT]),
     .test_enable (scan_en),
     .gated_clk   (data_clk)
   );
