diff -ruN a/rtl/dcal_lane_out.sv b/rtl/dcal_lane_out.sv
--- a/rtl/dcal_lane_out.sv
+++ b/rtl/dcal_lane_out.sv
@@ -47,15 +47,12 @@
   // Forwarding hold
   // The gate passes its first pulse one cycle after lane_en rises, so the hold is released from a register one
   // cycle late as well. Released straight from lane_en, dac_ck rose within the dead cycle and the DAC took a word
-  // that no launch edge had refreshed.
+  // that no launch edge had refreshed. The register has no reset, because it must follow the enable that the gate
+  // latched before a reset edge too.
   logic stopped;
 
   always_ff @(posedge clk) begin
-    if (rst) begin
-      stopped <= 1'b0;
-    end else begin
-      stopped <= ~lane_en;
-    end
+    stopped <= ~lane_en;
   end
 
   // dac_ck rises half a cycle after the launch edge, and stays low while the lane is off or in scan
