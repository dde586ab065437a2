diff -ruN a/rtl/dcal.sv b/rtl/dcal.sv
--- a/rtl/dcal.sv
+++ b/rtl/dcal.sv
@@ -563,6 +563,7 @@
   // Coarse delay, FIR and lanes
   logic [31:0] code_s7;
   logic [55:0] y_s7;
+  logic        lane_hold;
 
   dcal_coarse_delay u_coarse_delay (
     .clk     (clk_core),
@@ -585,12 +586,19 @@
     .y_s7    (y_s7)
   );
 
+  dcal_lane_hold u_lane_hold (
+    .clk  (clk_core),
+    .rst  (rst_core),
+    .hold (lane_hold)
+  );
+
   dcal_lane_out #(
     .WIDTH       (16),
     .RESET_VALUE (16'h8080)
   ) u_lane_c0 (
     .clk       (clk_core),
     .rst       (rst_core),
+    .hold      (lane_hold),
     .lane_en   (cfg_lane_en[0]),
     .scan_mode (scan_mode),
     .scan_en   (scan_en),
@@ -605,6 +613,7 @@
   ) u_lane_c1 (
     .clk       (clk_core),
     .rst       (rst_core),
+    .hold      (lane_hold),
     .lane_en   (cfg_lane_en[1]),
     .scan_mode (scan_mode),
     .scan_en   (scan_en),
@@ -619,6 +628,7 @@
   ) u_lane_f0 (
     .clk       (clk_core),
     .rst       (rst_core),
+    .hold      (lane_hold),
     .lane_en   (cfg_lane_en[2]),
     .scan_mode (scan_mode),
     .scan_en   (scan_en),
@@ -633,6 +643,7 @@
   ) u_lane_f1 (
     .clk       (clk_core),
     .rst       (rst_core),
+    .hold      (lane_hold),
     .lane_en   (cfg_lane_en[3]),
     .scan_mode (scan_mode),
     .scan_en   (scan_en),
diff -ruN a/rtl/dcal_lane_hold.sv b/rtl/dcal_lane_hold.sv
--- a/rtl/dcal_lane_hold.sv
+++ b/rtl/dcal_lane_hold.sv
@@ -0,0 +1,22 @@
+// Lane hold: the transport stages load their reset codes for the first eight core_clk edges after a core reset.
+module dcal_lane_hold (
+    input  logic clk,
+    input  logic rst,
+    output logic hold
+);
+
+  logic [2:0] count;
+
+  // The first sample after the reset reaches stage 7 on the eighth edge, so stage 8 takes it on the ninth, when hold
+  // has fallen. Every word before it may come from a stage without reset that still held a sample from before.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      count <= '0;
+      hold <= 1'b1;
+    end else if (hold) begin
+      count <= count + 3'd1;
+      hold <= count != 3'd7;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/dcal_lane_out.sv b/rtl/dcal_lane_out.sv
--- a/rtl/dcal_lane_out.sv
+++ b/rtl/dcal_lane_out.sv
@@ -5,6 +5,7 @@
 ) (
     input  logic             clk,
     input  logic             rst,
+    input  logic             hold,
     input  logic             lane_en,
     input  logic             scan_mode,
     input  logic             scan_en,
@@ -17,8 +18,9 @@
   logic gclk;
 
   // Stage 8, transport
+  // The lane hold acts here and leaves the launch flops as they are, since they must land in the lane's timing window.
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst || hold) begin
       data_s8 <= RESET_VALUE;
     end else begin
       data_s8 <= data_s7;
