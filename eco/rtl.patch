--- a/rtl/dcal.sv
+++ b/rtl/dcal.sv
@@ -172,6 +172,7 @@
   logic                   cap_valid;
   logic                   aborted;
   logic                   lms_busy;
+  logic [3:0]             sat_lane;
 
   dcal_regs #(
     .TAPS (TAPS)
@@ -224,7 +225,8 @@
     .cal_pending    (cal_pending),
     .cap_valid      (cap_valid),
     .aborted        (aborted),
-    .lms_busy       (lms_busy)
+    .lms_busy       (lms_busy),
+    .sat_lane       (sat_lane)
   );
 
   // Coefficient bank and LMS engine
@@ -396,11 +398,17 @@
   logic [3:0]  acc_req;
   logic [3:0]  acc_ack;
   logic [31:0] acc_rdata [4];
+  logic [3:0]  sat_phase;
 
   for (genvar j = 0; j < 4; j++) begin : gen_acc_req
     assign acc_req[j] = tbl_req && tbl_phase == 2'(j);
   end
 
+  // Saturation flags by input lane. Unit j takes lane (j - D) mod 4, so lane p's sample is in unit (p + D) mod 4.
+  for (genvar p = 0; p < 4; p++) begin : gen_sat_lane
+    assign sat_lane[p] = sat_phase[2'(p) + cfg_delay[1:0]];
+  end
+
   assign tbl_ack = |acc_ack;
   assign tbl_rdata = acc_rdata[tbl_phase];
 
@@ -427,7 +435,8 @@
     .acc_ack   (acc_ack[0]),
     .acc_rdata (acc_rdata[0]),
     .code_s3   (code_s3[7:0]),
-    .res_s3    (res_s3[13:0])
+    .res_s3    (res_s3[13:0]),
+    .sat_s3    (sat_phase[0])
   );
 
   dcal_coarse_unit #(
@@ -453,7 +462,8 @@
     .acc_ack   (acc_ack[1]),
     .acc_rdata (acc_rdata[1]),
     .code_s3   (code_s3[15:8]),
-    .res_s3    (res_s3[27:14])
+    .res_s3    (res_s3[27:14]),
+    .sat_s3    (sat_phase[1])
   );
 
   dcal_coarse_unit #(
@@ -479,7 +489,8 @@
     .acc_ack   (acc_ack[2]),
     .acc_rdata (acc_rdata[2]),
     .code_s3   (code_s3[23:16]),
-    .res_s3    (res_s3[41:28])
+    .res_s3    (res_s3[41:28]),
+    .sat_s3    (sat_phase[2])
   );
 
   dcal_coarse_unit #(
@@ -505,7 +516,8 @@
     .acc_ack   (acc_ack[3]),
     .acc_rdata (acc_rdata[3]),
     .code_s3   (code_s3[31:24]),
-    .res_s3    (res_s3[55:42])
+    .res_s3    (res_s3[55:42]),
+    .sat_s3    (sat_phase[3])
   );
 
   dcal_sram_256x32 u_table0 (
--- a/rtl/dcal_coarse_unit.sv
+++ b/rtl/dcal_coarse_unit.sv
@@ -1,7 +1,8 @@
 // Coarse-code unit of one coarse DAC phase, with the level table of that phase. The input register holds lane PHASE,
 // and the unit takes the code of the lane that its phase converts, (PHASE - rot) mod 4, straight to the macro address
 // pins. The level is registered at the macro pins and subtracted from the sample into a 14-bit residual. Register-file
-// accesses to the table wait until no enabled sample is left in stages 0 to 2.
+// accesses to the table wait until no enabled sample is left in stages 0 to 2. sat_s3 marks a stage-3 residual that
+// was saturated.
 module dcal_coarse_unit #(
     parameter int PHASE = 0
 ) (
@@ -25,7 +26,8 @@
     output logic        acc_ack,
     output logic [31:0] acc_rdata,
     output logic [7:0]  code_s3,
-    output logic [13:0] res_s3
+    output logic [13:0] res_s3,
+    output logic        sat_s3
 );
 
   logic        run_s0;
@@ -100,6 +102,15 @@
     end
   end
 
+  // Saturation flag
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      sat_s3 <= 1'b0;
+    end else begin
+      sat_s3 <= run_s2 & ~fits;
+    end
+  end
+
   // Register-file access
   assign busy = run_s0 | run_s1 | run_s2;
   assign serve = (acc_req | pending) & ~busy;
--- a/rtl/dcal_regs.sv
+++ b/rtl/dcal_regs.sv
@@ -53,7 +53,8 @@
   input  logic                     cal_pending,
   input  logic                     cap_valid,
   input  logic                     aborted,
-  input  logic                     lms_busy
+  input  logic                     lms_busy,
+  input  logic [3:0]               sat_lane
 );
 
   localparam int K0 = (TAPS - 1) / 2;
@@ -73,7 +74,7 @@
 
   assign addr = req_addr;
   assign reg_index = addr[5:2];
-  assign reg_hit = addr[15:6] == 10'd0 && reg_index <= 4'd8;
+  assign reg_hit = addr[15:6] == 10'd0 && reg_index <= 4'd9;
   assign tap_listed = 32'(addr[4:2]) < TAPS;
   assign shadow_tap_hit = addr[15:7] == 9'h040 && tap_listed;
   assign shadow_ofs_hit = addr[15:4] == 12'h208;
@@ -91,6 +92,7 @@
   localparam logic [3:0] LMS_STEP = 4'd6;
   localparam logic [3:0] COUNT = 4'd7;
   localparam logic [3:0] FRAME = 4'd8;
+  localparam logic [3:0] SAT = 4'd9;
 
   // Refusals
   logic run_busy;
@@ -115,6 +117,7 @@
         COARSE_DELAY: write_ok = delay_ok;
         CAP_LAG: write_ok = 1'b1;
         LMS_STEP: write_ok = 1'b1;
+        SAT: write_ok = 1'b1;
         default: write_ok = 1'b0;
       endcase
     end else if (shadow_tap_hit || shadow_ofs_hit) begin
@@ -204,6 +207,21 @@
     end
   end
 
+  // Saturation flags
+  // A saturation wins over a clearing write in the same cycle, so none is lost.
+  logic [3:0] sat;
+  logic       sat_write;
+
+  assign sat_write = accepted && req_write && reg_hit && reg_index == SAT;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      sat <= 4'd0;
+    end else begin
+      sat <= (sat & ~({4{sat_write}} & req_wdata[3:0])) | sat_lane;
+    end
+  end
+
   // Read data
   logic        lms_active;
   logic [19:0] shadow_value [4][8];
@@ -241,6 +259,8 @@
         LMS_STEP: read_data = {19'd0, cfg_ofs_shift, 3'd0, cfg_tap_shift};
         COUNT: read_data = {swap_count, pass_count};
         FRAME: read_data = {23'd0, frame_cnt};
+        // Other addresses of this index read 0 as they did before the flags
+        SAT: read_data = reg_hit ? {28'd0, sat} : 32'd0;
         default: read_data = 32'd0;
       endcase
     end
