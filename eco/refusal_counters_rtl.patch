diff -ruN a/rtl/grimsby_ifu.v b/rtl/grimsby_ifu.v
--- a/rtl/grimsby_ifu.v
+++ b/rtl/grimsby_ifu.v
@@ -713,7 +713,9 @@
     .fault_set     (fault_set),
     .fill_dropped  (fill_dropped),
     .acc_count     (acc_count),
-    .at_thresh     (at_thresh)
+    .at_thresh     (at_thresh),
+    .r4_load0      (~stall_0 | core_rst),
+    .r4_load1      (~stall_1 | core_rst)
   );
 
 endmodule
diff -ruN a/rtl/ifu_csr.v b/rtl/ifu_csr.v
--- a/rtl/ifu_csr.v
+++ b/rtl/ifu_csr.v
@@ -29,7 +29,9 @@
   input  wire [31:0]  fault_set,
   input  wire         fill_dropped,
   input  wire [11:0]  acc_count,
-  input  wire [5:0]   at_thresh
+  input  wire [5:0]   at_thresh,
+  input  wire         r4_load0,
+  input  wire         r4_load1
 );
 
   localparam [1:0] RESP_OKAY = 2'b00;
@@ -37,6 +39,7 @@
   localparam [4:0] THRESH_MAX = QUEUE_DEPTH;
   localparam [4:0] THRESH_MIN = 5'd2;
   localparam [7:0] DEPTH_FIELD = QUEUE_DEPTH;
+  localparam [7:0] REVISION = 8'd1;
 
   // the clocks are synchronous and edge-aligned, so the handshake and its
   // payload cross without synchronizers and are timed in one core cycle
@@ -194,8 +197,10 @@
   reg  [191:0] snap_slots;
   reg  [31:0]  cycle_count;
   reg  [31:0]  snap_cycles;
+  wire [31:0]  snap_refused0;
+  wire [31:0]  snap_refused1;
 
-  wire [31:0] info = {8'd0, 8'd6, 8'd32, DEPTH_FIELD};
+  wire [31:0] info = {REVISION, 8'd6, 8'd32, DEPTH_FIELD};
   wire [31:0] status = {25'd0, |fault_reg, at_thresh};
 
   reg  [31:0] read_value;
@@ -227,6 +232,8 @@
       10'h01c: read_value = snap_slots[159:128];
       10'h01d: read_value = snap_slots[191:160];
       10'h01e: read_value = snap_cycles;
+      10'h020: read_value = snap_refused0;
+      10'h021: read_value = snap_refused1;
       default: mapped = 1'b0;
     endcase
   end
@@ -346,6 +353,16 @@
       snap_cycles <= cycle_count;
   end
 
+  ifu_refusal_count u_refusal (
+    .clk           (core_clk),
+    .rst           (core_rst),
+    .r4_load0      (r4_load0),
+    .r4_load1      (r4_load1),
+    .snapshot      (snapshot),
+    .snap_refused0 (snap_refused0),
+    .snap_refused1 (snap_refused1)
+  );
+
   assign weight = weight_reg;
   assign thresh = thresh_reg;
 
diff -ruN a/rtl/ifu_refusal_count.v b/rtl/ifu_refusal_count.v
--- a/rtl/ifu_refusal_count.v
+++ b/rtl/ifu_refusal_count.v
@@ -0,0 +1,46 @@
+module ifu_refusal_count (
+  input  wire        clk,
+  input  wire        rst,
+  input  wire        r4_load0,
+  input  wire        r4_load1,
+  input  wire        snapshot,
+  output reg  [31:0] snap_refused0,
+  output reg  [31:0] snap_refused1
+);
+
+  // r4_loadP is port P's R4 clock-gate enable, !stall | rst, so a refusal is
+  // its complement. It is registered first and counted a cycle later, which
+  // leaves the accept path with one more load and no logic.
+  reg        r4_load0_q;
+  reg        r4_load1_q;
+  reg [31:0] refused0;
+  reg [31:0] refused1;
+
+  always @(posedge clk) begin
+    r4_load0_q <= r4_load0;
+    r4_load1_q <= r4_load1;
+  end
+
+  // refusal counters
+  always @(posedge clk) begin
+    if (rst) begin
+      refused0 <= 32'd0;
+      refused1 <= 32'd0;
+    end else begin
+      refused0 <= refused0 + {31'd0, ~r4_load0_q};
+      refused1 <= refused1 + {31'd0, ~r4_load1_q};
+    end
+  end
+
+  // copies taken by SNAPSHOT
+  always @(posedge clk) begin
+    if (rst) begin
+      snap_refused0 <= 32'd0;
+      snap_refused1 <= 32'd0;
+    end else if (snapshot) begin
+      snap_refused0 <= refused0;
+      snap_refused1 <= refused1;
+    end
+  end
+
+endmodule
