diff -ruN a/rtl/dcal.sv b/rtl/dcal.sv
--- a/rtl/dcal.sv
+++ b/rtl/dcal.sv
@@ -179,6 +179,7 @@
   ) u_regs (
     .clk            (clk_core),
     .rst            (rst_core),
+    .scan_en        (scan_en),
     .req_valid      (req_valid),
     .req_write      (req_write),
     .req_addr       (req_addr),
@@ -243,6 +244,7 @@
   ) u_coef_bank (
     .clk            (clk_core),
     .rst            (rst_core),
+    .scan_en        (scan_en),
     .enable         (cfg_enable),
     .frame_cnt      (frame_cnt),
     .reg_we         (shadow_we),
@@ -272,6 +274,7 @@
   ) u_lms (
     .clk       (clk_core),
     .rst       (rst_core),
+    .scan_en   (scan_en),
     .enable    (cfg_enable),
     .go        (lms_go),
     .rd_valid  (rd_valid),
@@ -313,6 +316,7 @@
   dcal_capture u_capture (
     .clk           (clk_core),
     .rst           (rst_core),
+    .scan_en       (scan_en),
     .enable        (cfg_enable),
     .cal_auto      (cfg_cal_auto),
     .cap_lag       (cfg_cap_lag),
diff -ruN a/rtl/dcal_capture.sv b/rtl/dcal_capture.sv
--- a/rtl/dcal_capture.sv
+++ b/rtl/dcal_capture.sv
@@ -6,6 +6,7 @@
 module dcal_capture (
   input  logic        clk,
   input  logic        rst,
+  input  logic        scan_en,
   input  logic        enable,
   input  logic        cal_auto,
   input  logic [7:0]  cap_lag,
@@ -138,6 +139,20 @@
 
   assign channels_idle = waiting == 2'b00 && running == 2'b00;
 
+  // Clock gate
+  // The counters and word addresses of both channels load only in these cycles.
+  logic count_load;
+  logic count_clk;
+
+  assign count_load = start || lms_go || waiting != 2'b00 || running != 2'b00 || reg_rd;
+
+  dcal_clk_gate u_count_gate (
+      .clk    (clk),
+      .en     (count_load),
+      .test_en(scan_en),
+      .gclk   (count_clk)
+  );
+
   for (genvar c = 0; c < 2; c++) begin : gen_channel
     logic [7:0] lag;
 
@@ -160,7 +175,7 @@
       end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge count_clk) begin
       if (start) begin
         count[c] <= lag;
         word[c] <= 9'd0;
diff -ruN a/rtl/dcal_coef_bank.sv b/rtl/dcal_coef_bank.sv
--- a/rtl/dcal_coef_bank.sv
+++ b/rtl/dcal_coef_bank.sv
@@ -8,6 +8,7 @@
 ) (
   input  logic                     clk,
   input  logic                     rst,
+  input  logic                     scan_en,
   input  logic                     enable,
   input  logic [8:0]               frame_cnt,
   input  logic                     reg_we,
@@ -100,7 +101,31 @@
   assign wr_tap = lms_we ? lms_tap : reg_tap;
   assign wr_data = lms_we ? lms_wdata : reg_wdata;
 
-  always_ff @(posedge clk) begin
+  // Clock gates
+  // Each set is clocked only in the cycles that load it, a reset included.
+  logic shadow_load;
+  logic active_load;
+  logic shadow_clk;
+  logic active_clk;
+
+  assign shadow_load = rst || wr_en;
+  assign active_load = rst || swap;
+
+  dcal_clk_gate u_shadow_gate (
+      .clk    (clk),
+      .en     (shadow_load),
+      .test_en(scan_en),
+      .gclk   (shadow_clk)
+  );
+
+  dcal_clk_gate u_active_gate (
+      .clk    (clk),
+      .en     (active_load),
+      .test_en(scan_en),
+      .gclk   (active_clk)
+  );
+
+  always_ff @(posedge shadow_clk) begin
     if (rst) begin
       for (int q = 0; q < 4; q++) begin
         for (int k = 0; k < TAPS; k++) begin
@@ -123,7 +148,7 @@
   end
 
   // Active set
-  always_ff @(posedge clk) begin
+  always_ff @(posedge active_clk) begin
     if (rst) begin
       for (int q = 0; q < 4; q++) begin
         for (int k = 0; k < TAPS; k++) begin
diff -ruN a/rtl/dcal_lms.sv b/rtl/dcal_lms.sv
--- a/rtl/dcal_lms.sv
+++ b/rtl/dcal_lms.sv
@@ -8,6 +8,7 @@
 ) (
   input  logic                     clk,
   input  logic                     rst,
+  input  logic                     scan_en,
   input  logic                     enable,
   input  logic                     go,
   input  logic                     rd_valid,
@@ -47,10 +48,11 @@
   logic [5:0]         booth_two [4];
   logic signed [13:0] window [WINDOW];
   logic               in_last;
+  logic               product_clk;
 
   assign taken = rd_valid && rd_obs[48];
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge product_clk) begin
     for (int q = 0; q < 4; q++) begin
       for (int d = 0; d < 6; d++) begin
         logic [12:0] coded;
@@ -64,7 +66,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge product_clk) begin
     for (int u = 0; u < 4; u++) begin
       window[u] <= rd_valid ? rd_ref[14*(3-u) +: 14] : 14'sd0;
     end
@@ -114,7 +116,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge product_clk) begin
     for (int q = 0; q < 4; q++) begin
       for (int k = 0; k < TAPS; k++) begin
         logic [25:0] sum_a;
@@ -170,7 +172,70 @@
     product_taken <= {product_taken[0], taken};
   end
 
-  always_ff @(posedge clk) begin
+  // Clock gates
+  // Between passes the input stage holds zeros, the products hold what six zero digits give,
+  // and the sums stand still. The product pipeline is clocked while a word is read, while any
+  // input bit is set and while any product differs from the zero-digit value, so it stops only
+  // where every register would load its own value. The sums are clocked for a clear, a word or
+  // a product, and while a low-half carry is still to fold in. A reset opens both gates, so that
+  // none of these registers, which have no reset of their own, holds an unknown enable open
+  // after it.
+  localparam logic [25:0] IDLE_SUM = 26'd22364160;
+
+  logic input_held;
+  logic product_held;
+  logic carry_held;
+  logic product_load;
+  logic sum_load;
+  logic sum_clk;
+
+  always_comb begin
+    input_held = 1'b0;
+    for (int q = 0; q < 4; q++) begin
+      input_held = input_held || booth_neg[q] != 6'd0 || booth_one[q] != 6'd0 || booth_two[q] != 6'd0;
+    end
+    for (int u = 0; u < WINDOW; u++) begin
+      input_held = input_held || window[u] != 14'sd0;
+    end
+  end
+
+  always_comb begin
+    product_held = 1'b0;
+    for (int q = 0; q < 4; q++) begin
+      for (int k = 0; k < TAPS; k++) begin
+        product_held = product_held || part_sum[q][k] != IDLE_SUM || part_carry[q][k] != 26'd0;
+      end
+      product_held = product_held || part_neg[q];
+    end
+  end
+
+  always_comb begin
+    carry_held = 1'b0;
+    for (int q = 0; q < 4; q++) begin
+      for (int k = 0; k < TAPS; k++) begin
+        carry_held = carry_held || tap_carry[q][k] != 3'd0;
+      end
+    end
+  end
+
+  assign product_load = rst || rd_valid || input_held || product_held;
+  assign sum_load = rst || clear || taken || product_taken[1] || carry_held;
+
+  dcal_clk_gate u_product_gate (
+      .clk    (clk),
+      .en     (product_load),
+      .test_en(scan_en),
+      .gclk   (product_clk)
+  );
+
+  dcal_clk_gate u_sum_gate (
+      .clk    (clk),
+      .en     (sum_load),
+      .test_en(scan_en),
+      .gclk   (sum_clk)
+  );
+
+  always_ff @(posedge sum_clk) begin
     for (int q = 0; q < 4; q++) begin
       for (int k = 0; k < TAPS; k++) begin
         logic [LOW+2:0]  low_total;
@@ -204,7 +269,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge sum_clk) begin
     for (int q = 0; q < 4; q++) begin
       ofs_sum[q] <= (clear ? 22'sd0 : ofs_sum[q]) + 22'(obs_err[q]);
     end
diff -ruN a/rtl/dcal_regs.sv b/rtl/dcal_regs.sv
--- a/rtl/dcal_regs.sv
+++ b/rtl/dcal_regs.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic                     clk,
   input  logic                     rst,
+  input  logic                     scan_en,
   input  logic                     req_valid,
   input  logic                     req_write,
   input  logic [15:2]              req_addr,
@@ -154,8 +155,25 @@
   assign tbl_wdata = req_wdata;
   assign cap_rd_word = addr[11:3];
 
+  // Clock gate
+  // Configuration, pass and swap counts and response data load only on a reset, an access,
+  // an access waiting for its unit, a commit or a swap.
+  logic        wait_table;
+  logic        wait_capture;
+  logic        regs_load;
+  logic        regs_clk;
+
+  assign regs_load = rst || req_valid || wait_table || wait_capture || lms_commit || swap;
+
+  dcal_clk_gate u_regs_gate (
+      .clk    (clk),
+      .en     (regs_load),
+      .test_en(scan_en),
+      .gclk   (regs_clk)
+  );
+
   // Configuration registers
-  always_ff @(posedge clk) begin
+  always_ff @(posedge regs_clk) begin
     if (rst) begin
       cfg_enable <= 1'b0;
       cfg_cal_auto <= 1'b0;
@@ -194,10 +212,16 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       frame_cnt <= 9'd0;
+    end else begin
+      frame_cnt <= frame_cnt + 9'd1;
+    end
+  end
+
+  always_ff @(posedge regs_clk) begin
+    if (rst) begin
       pass_count <= 16'd0;
       swap_count <= 16'd0;
     end else begin
-      frame_cnt <= frame_cnt + 9'd1;
       if (lms_commit) begin
         pass_count <= pass_count + 16'd1;
       end
@@ -269,8 +293,6 @@
   // Response
   // Table accesses wait for the coarse unit, which serves them once its pipeline holds no
   // enabled sample. Capture reads take three cycles through the macro pins and read register.
-  logic        wait_table;
-  logic        wait_capture;
   logic [31:0] capture_data;
 
   always_comb begin
@@ -307,7 +329,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge regs_clk) begin
     if (req_valid) begin
       rsp_error <= refused;
       rsp_rdata <= read_data;
