diff -ruN a/rtl/ccm.sv b/rtl/ccm.sv
--- a/rtl/ccm.sv
+++ b/rtl/ccm.sv
@@ -179,6 +179,8 @@
   logic [3:0]   config_shift_y;
   logic [3:0]   config_shift_z;
   logic [11:0]  frame_clip_level;
+  logic         status_clipped;
+  logic         status_clear;
 
   ccm_csr #(
     .LANES (LANES)
@@ -187,6 +189,8 @@
     .reset          (control_reset[CONTROL_LOADER-1:0]),
     .scan_en        (scan_en),
     .control_edge   (control_edge),
+    .status_clipped (status_clipped),
+    .status_clear   (status_clear),
     .s_axil_awaddr  (s_axil_awaddr),
     .s_axil_awvalid (s_axil_awvalid),
     .s_axil_wdata   (s_axil_wdata),
@@ -530,11 +534,13 @@
     .in_enable           (line_data[DELAY][38]),
     .in_side             (line_data[DELAY][37:36]),
     .in_clip_level       (frame_clip_level),
+    .status_clear        (status_clear),
     .out_valid           (matrix_valid),
     .out_valid_copy      (matrix_valid_copy),
     .out_pixel           (matrix_pixel),
     .out_clipped         (matrix_clipped),
-    .out_side            (matrix_side)
+    .out_side            (matrix_side),
+    .status_clipped      (status_clipped)
   );
 
   // Queue the output
diff -ruN a/rtl/ccm_csr.sv b/rtl/ccm_csr.sv
--- a/rtl/ccm_csr.sv
+++ b/rtl/ccm_csr.sv
@@ -7,6 +7,8 @@
   input  logic [9:0]   reset,
   input  logic         scan_en,
   input  logic         control_edge,
+  input  logic         status_clipped,
+  output logic         status_clear,
 
   input  logic [15:0]  s_axil_awaddr,
   input  logic         s_axil_awvalid,
@@ -417,6 +419,11 @@
     clip_level <= next_clip_level;
   end
 
+  // Clear CLIPPED at the write's handshake edge
+  // write_ready is high for a whole ctl_clk cycle, two clk edges, and the flag is a clk register, so the clear
+  // waits for the clk edge that is also the ctl_clk edge. A read accepted at that edge still sees the old value.
+  assign status_clear = control_edge & write_now[STATUS] & write_data[10] & write_strobe[1];
+
   // Accept one read at a time
   // arvalid is the last select of arready, and rready that of rvalid, between outcomes kept as nets. The read
   // address is decoded from its register in the handshake cycle.
@@ -461,7 +468,8 @@
 
   logic [31:0] read_value;
 
-  assign read_value = select(read_target, word) | {20'd0, clip_level & {12{read_clip}}};
+  assign read_value = select(read_target, word) | {20'd0, clip_level & {12{read_clip}}}
+                      | {21'd0, status_clipped & read_target[STATUS], 10'd0};
 
   always_ff @(posedge data_clk) begin
     if (reset[RESET_READ]) begin
diff -ruN a/rtl/ccm_matrix.sv b/rtl/ccm_matrix.sv
--- a/rtl/ccm_matrix.sv
+++ b/rtl/ccm_matrix.sv
@@ -11,11 +11,13 @@
   input  logic             in_enable,
   input  logic [1:0]       in_side,
   input  logic [11:0]      in_clip_level,
+  input  logic             status_clear,
   output logic             out_valid,
   output logic             out_valid_copy,
   output logic [35:0]      out_pixel,
   output logic [35:0]      out_clipped,
-  output logic [1:0]       out_side
+  output logic [1:0]       out_side,
+  output logic             status_clipped
 );
 
   // Each output colour sums three products of a signed coefficient and an
@@ -182,6 +184,9 @@
     product_side <= in_side;
   end
 
+  logic [2:0] clamped;
+  logic [2:0] lowered;
+
   // Round and clamp each output colour
   // Bits 25 to 21 of the sum are zero when the rounded value lies in 0..4095,
   // have bit 25 set when it is negative and are otherwise too large. The sum
@@ -244,6 +249,8 @@
       corrected = (rounded & {12{keep}}) | {12{saturate}};
     end
 
+    assign clamped[r] = ~keep;
+
     // Pass the pixel through when disabled
     always_ff @(posedge output_clk) begin
       if (product_enable[r]) begin
@@ -276,7 +283,27 @@
     logic [11:0] value;
 
     assign value = out_pixel[12*r +: 12];
-    assign out_clipped[12*r +: 12] = value > white_level ? white_level : value;
+    assign lowered[r] = value > white_level;
+    assign out_clipped[12*r +: 12] = lowered[r] ? white_level : value;
+  end
+
+  // Flag a clamped or clipped pixel for STATUS
+  // The clamp decisions are formed a stage ahead of the clip, so their term is registered once and both terms
+  // reach the flag at the edge that writes the pixel into the output queue. Each term takes its own stage's
+  // valid bit, because the gated data registers hold the last pixel through blanking. A pixel that counts at
+  // the edge of a clear keeps the flag set.
+  logic clamp_seen;
+
+  always_ff @(posedge clk) begin
+    clamp_seen <= product_valid & product_enable[0] & |clamped;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      status_clipped <= 1'b0;
+    end else begin
+      status_clipped <= clamp_seen | (out_valid & |lowered) | (status_clipped & ~status_clear);
+    end
   end
 
 endmodule
diff -ruN a/rtl/ccm_revision.sv b/rtl/ccm_revision.sv
--- a/rtl/ccm_revision.sv
+++ b/rtl/ccm_revision.sv
@@ -7,24 +7,24 @@
   // Tie each bit, with a cell of the other value beside it
   // A metal-only change moves a bit's net from one cell to the other, so synthesis must not see the value.
   TIEHIx1_ASAP7_75t_L u_bit0_high (
-    .H (revision[0])
+    .H ()
   );
   TIELOx1_ASAP7_75t_L u_bit0_low (
-    .L ()
+    .L (revision[0])
   );
 
   TIEHIx1_ASAP7_75t_L u_bit1_high (
-    .H (revision[1])
+    .H ()
   );
   TIELOx1_ASAP7_75t_L u_bit1_low (
-    .L ()
+    .L (revision[1])
   );
 
   TIEHIx1_ASAP7_75t_L u_bit2_high (
-    .H ()
+    .H (revision[2])
   );
   TIELOx1_ASAP7_75t_L u_bit2_low (
-    .L (revision[2])
+    .L ()
   );
 
   TIEHIx1_ASAP7_75t_L u_bit3_high (
