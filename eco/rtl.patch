diff -ruN a/rtl/ccm.sv b/rtl/ccm.sv
--- a/rtl/ccm.sv
+++ b/rtl/ccm.sv
@@ -127,6 +127,7 @@
   logic [3:0]   frame_shift_x;
   logic [3:0]   frame_shift_y;
   logic [3:0]   frame_shift_z;
+  logic [11:0]  frame_clip_level;
 
   ccm_csr #(
     .LANES (LANES)
@@ -166,7 +167,8 @@
     .frame_nodes_z  (frame_nodes_z),
     .frame_shift_x  (frame_shift_x),
     .frame_shift_y  (frame_shift_y),
-    .frame_shift_z  (frame_shift_z)
+    .frame_shift_z  (frame_shift_z),
+    .frame_clip_level (frame_clip_level)
   );
 
   // Load the grid
@@ -397,6 +399,7 @@
   logic             matrix_valid;
   logic             matrix_valid_copy;
   logic [35:0]      matrix_pixel;
+  logic [35:0]      matrix_clipped;
   logic [1:0]       matrix_side;
 
   for (genvar n = 0; n < 9; n++) begin : g_coefficient
@@ -419,9 +422,11 @@
     .in_pixel            (matrix_in_pixel),
     .in_enable           (line_data[DELAY][38]),
     .in_side             (line_data[DELAY][37:36]),
+    .in_clip_level       (frame_clip_level),
     .out_valid           (matrix_valid),
     .out_valid_copy      (matrix_valid_copy),
     .out_pixel           (matrix_pixel),
+    .out_clipped         (matrix_clipped),
     .out_side            (matrix_side)
   );
 
@@ -434,7 +439,7 @@
     .scan_en          (scan_en),
     .in_valid         (matrix_valid),
     .in_valid_copy    (matrix_valid_copy),
-    .in_pixel         (matrix_pixel),
+    .in_pixel         (matrix_clipped),
     .in_side          (matrix_side),
     .accept           (accept),
     .credit_available (credit_available),
diff -ruN a/rtl/ccm_csr.sv b/rtl/ccm_csr.sv
--- a/rtl/ccm_csr.sv
+++ b/rtl/ccm_csr.sv
@@ -41,7 +41,8 @@
   output logic [3:0]   frame_nodes_z,
   output logic [3:0]   frame_shift_x,
   output logic [3:0]   frame_shift_y,
-  output logic [3:0]   frame_shift_z
+  output logic [3:0]   frame_shift_z,
+  output logic [11:0]  frame_clip_level
 );
 
   // Number the register slots
@@ -51,6 +52,8 @@
   localparam int STATUS = 3;
   localparam int COEF01 = 4;
   localparam int COMMIT = 8;
+  localparam logic [13:0] CLIP_ADDRESS = 14'd4;
+  localparam logic [3:0] REVISION = 4'd1;
 
   // Number the reset copies
   localparam int RESET_CONFIG = 0;
@@ -59,6 +62,8 @@
   localparam int RESET_PORT = 6;
   localparam int RESET_READ = 7;
   localparam int RESET_VIEW = 9;
+  // CLIP shares the port copy, which has loads to spare.
+  localparam int RESET_CLIP = RESET_PORT;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -109,7 +114,7 @@
     word[CTRL] = {31'd0, enable};
     word[GRID] = {12'd0, nodes_z, 4'd0, nodes_y, 3'd0, nodes_x};
     word[CELL] = {12'd0, shift_z, 4'd0, shift_y, 4'd0, shift_x};
-    word[STATUS] = {22'd0, commit_request, core_reset, 4'd0, 4'(LANES)};
+    word[STATUS] = {16'd0, REVISION, 2'd0, commit_request, core_reset, 4'd0, 4'(LANES)};
     for (int n = 0; n < 4; n++) begin
       word[COEF01 + n] = {4'd0, coefficient[2 * n + 1], 4'd0, coefficient[2 * n]};
     end
@@ -131,8 +136,10 @@
   logic [3:0] commit_k;
   logic       legal_node;
   logic       committing;
+  logic       write_clip;
 
   assign write_decode = decode(s_axil_awaddr[15:2]);
+  assign write_clip = s_axil_awaddr[15:2] == CLIP_ADDRESS;
   assign commit_j = s_axil_wstrb[2] ? s_axil_wdata[23:20] : node_j;
   assign commit_k = s_axil_wstrb[3] ? s_axil_wdata[27:24] : node_k;
   assign legal_node = (commit_j <= 4'd11) & (commit_k <= 4'd9);
@@ -161,7 +168,7 @@
     write_target_copy <= write_decode;
     write_data <= s_axil_wdata;
     write_strobe <= s_axil_wstrb;
-    write_error <= ~|write_decode | (write_decode[COMMIT] & ~legal_node);
+    write_error <= (~|write_decode & ~write_clip) | (write_decode[COMMIT] & ~legal_node);
     write_commit <= committing;
   end
 
@@ -365,6 +372,30 @@
 
   assign coefficient[8] = last_coefficient;
 
+  // Write CLIP
+  // CLIP is the only register that a write reaches with no target bit set and no error, so its
+  // registered target needs no bit of its own.
+  logic [11:0] clip_level;
+  logic [11:0] clip_written;
+  logic [11:0] next_clip_level;
+  logic        clip_now;
+
+  assign clip_now = s_axil_awready & ~|write_target & ~write_error;
+  assign clip_written = (write_data[11:0] & write_mask[11:0]) | (clip_level & ~write_mask[11:0]);
+
+  always_comb begin
+    next_clip_level = clip_level;
+    if (reset[RESET_CLIP]) begin
+      next_clip_level = 12'hFFF;
+    end else if (clip_now) begin
+      next_clip_level = clip_written;
+    end
+  end
+
+  always_ff @(posedge ctl_clk) begin
+    clip_level <= next_clip_level;
+  end
+
   // Accept one read at a time
   assign read_start = s_axil_arvalid & ~s_axil_arready & ~s_axil_rvalid;
 
@@ -381,6 +412,12 @@
     read_target <= decode(s_axil_araddr[15:2]);
   end
 
+  // Decode a read of CLIP from the port in the handshake cycle, where the address is still held, so
+  // that the read target register keeps its width.
+  logic read_clip;
+
+  assign read_clip = s_axil_araddr[15:2] == CLIP_ADDRESS;
+
   always_ff @(posedge ctl_clk) begin
     if (reset[RESET_PORT]) begin
       s_axil_arready <= 1'b0;
@@ -390,7 +427,7 @@
       s_axil_arready <= read_start;
       if (s_axil_arready) begin
         s_axil_rvalid <= 1'b1;
-        s_axil_rresp <= |read_target ? OKAY : SLVERR;
+        s_axil_rresp <= (|read_target | read_clip) ? OKAY : SLVERR;
       end else if (s_axil_rready) begin
         s_axil_rvalid <= 1'b0;
       end
@@ -409,7 +446,7 @@
 
   logic [31:0] read_value;
 
-  assign read_value = select(read_target, word);
+  assign read_value = select(read_target, word) | {20'd0, clip_level & {12{read_clip}}};
 
   always_ff @(posedge data_clk) begin
     if (reset[RESET_READ]) begin
@@ -492,5 +529,6 @@
   assign frame_shift_x = control_edge ? next_shift_x : shift_x;
   assign frame_shift_y = control_edge ? next_shift_y : shift_y;
   assign frame_shift_z = control_edge ? next_shift_z : shift_z;
+  assign frame_clip_level = control_edge ? next_clip_level : clip_level;
 
 endmodule
diff -ruN a/rtl/ccm_matrix.sv b/rtl/ccm_matrix.sv
--- a/rtl/ccm_matrix.sv
+++ b/rtl/ccm_matrix.sv
@@ -10,9 +10,11 @@
   input  logic [2:0][35:0] in_pixel,
   input  logic             in_enable,
   input  logic [1:0]       in_side,
+  input  logic [11:0]      in_clip_level,
   output logic             out_valid,
   output logic             out_valid_copy,
   output logic [35:0]      out_pixel,
+  output logic [35:0]      out_clipped,
   output logic [1:0]       out_side
 );
 
@@ -220,4 +222,24 @@
     out_side <= product_side;
   end
 
+  // Take the white level as a frame's first pixel enters the result register
+  // A disabled frame takes 4095, which clips nothing, so the enable need not travel further.
+  logic [11:0] white_level;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      white_level <= 12'hFFF;
+    end else if (product_valid & product_side[0]) begin
+      white_level <= product_enable[0] ? in_clip_level : 12'hFFF;
+    end
+  end
+
+  // Clip each colour of the result on its way to the output queue
+  for (genvar r = 0; r < 3; r++) begin : g_clip
+    logic [11:0] value;
+
+    assign value = out_pixel[12*r +: 12];
+    assign out_clipped[12*r +: 12] = value > white_level ? white_level : value;
+  end
+
 endmodule
