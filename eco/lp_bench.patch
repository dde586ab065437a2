--- a/tb/dcal_bench_pkg.sv
+++ b/tb/dcal_bench_pkg.sv
@@ -363,6 +363,12 @@
     bit        obs_pipe_valid [16];
     longint    obs_pipe_cycle [16];
     int  obs_drop_percent = 6;
+
+    // Carry-fold passes (run lms): a frame in which the LMS sums are left with one low-half carry, at tap
+    // (fold_q, fold_k) alone, after the last product of the pass. fold_q < 0 turns the stimulus off.
+    int  fold_q = -1;
+    int  fold_k = 0;
+    int  fold_lag = 0;
     real error_power = 0.0;
     longint error_count = 0;
     bit  sum_check_on = 0;
@@ -627,6 +633,22 @@
       return sample;
     endfunction
 
+    // Residual of sample n of a carry-fold frame, for tables whose level of code 0x80 is 128 on every phase,
+    // so that the sample 0x80 + r has residual r. Word FOLD_SEED_WORD, with error 1 on phase fold_q alone,
+    // meets residual 2 at tap fold_k only, so that tap's low-half sum is 2 and every other sum stays 0. The
+    // last word has error 1 on every phase and meets residual -1 at every tap: each sum then falls below
+    // zero in its low half and carries nothing out, except the seeded one, which carries 1. That carry must
+    // still fold into the high half before the pass reads the sum, so the sum gate must stay open for it.
+    localparam int FOLD_SEED_WORD = 256;
+
+    function int fold_residual(int n);
+      int last;
+      last = 4 * (FRAME_CYCLES - 1);
+      if (n == 4 * FOLD_SEED_WORD + fold_q - fold_k) return 2;
+      if (n >= last - 5 && n <= last + 3) return -1;
+      return 0;
+    endfunction
+
     function void drive_inputs();
       int sample [4];
       bit valid;
@@ -670,6 +692,12 @@
         injected_at = inject_cycle;
         inject_cycle = -1;
       end
+      if (core_up && fold_q >= 0) begin
+        int word;
+        word = int'((model.cycle + 1) % FRAME_CYCLES);
+        for (int p = 0; p < 4; p++) sample[p] = 8'h80 + fold_residual(4 * word + p);
+        valid = 1;
+      end
       for (int p = 0; p < 4; p++) drive_data[16*p +: 16] = 16'(sample[p]);
       drive_valid = valid;
       vif.smp_data = drive_data;
@@ -686,6 +714,19 @@
         drive_obs = {random32(), random32()};
         drive_obs_valid = 0;
       end
+      if (core_up && fold_q >= 0) begin
+        int word;
+        word = int'(((model.cycle + 1 - fold_lag) % FRAME_CYCLES + FRAME_CYCLES) % FRAME_CYCLES);
+        drive_obs = 0;
+        drive_obs_valid = 0;
+        if (word == FOLD_SEED_WORD) begin
+          drive_obs[12*fold_q +: 12] = 12'd1;
+          drive_obs_valid = 1;
+        end else if (word == FRAME_CYCLES - 1) begin
+          for (int q = 0; q < 4; q++) drive_obs[12*q +: 12] = 12'd1;
+          drive_obs_valid = 1;
+        end
+      end
       vif.obs_data = drive_obs;
       vif.obs_valid = drive_obs_valid;
     endfunction
@@ -2662,6 +2703,57 @@
       if (model.shadow.ofs[0] != -524288 || model.shadow.ofs[2] != 524287)
         mismatch($sformatf("bench: the saturating pass left offsets %0d and %0d", model.shadow.ofs[0],
                            model.shadow.ofs[2]));
+      carry_fold_passes();
+    endtask
+
+    // One pass for each tap in which only that tap's sum has a low-half carry to fold after the last product
+    // (fold_residual). With no shift, a carry that is not folded changes the tap's update by 2^18, and the
+    // shadow read that settles the pass matches no LMS result.
+    task automatic carry_fold_passes();
+      longint frame;
+      int folded;
+      loop_on = 0;
+      stream_mode = NEUTRAL;
+      set_enable(0);
+      ahb.clear_list();
+      for (int j = 0; j < 4; j++) begin
+        coarse_true[j][8'h80] = 128;
+        ahb.add(1, TABLE_BASE + 16'(j * 16'h400 + 8'h80 * 4), table_image(j, 8'h80));
+      end
+      run_table_list();
+      set_enable(1);
+      write_reg(LAG_ADDR, LOOP_LAG);
+      write_reg(STEP_ADDR, 32'h0);
+      fold_lag = LOOP_LAG;
+      folded = 0;
+      for (int q = 0; q < 4; q++) begin
+        for (int k = 0; k < taps; k++) begin
+          longint grad [4][MAX_TAPS];
+          longint osum [4];
+          int others;
+          fold_q = q;
+          fold_k = k;
+          request_capture(1, frame);
+          if (capture_frame < 0) begin
+            mismatch($sformatf("bench: the carry-fold pass of tap %0d %0d was not taken", q, k));
+            continue;
+          end
+          wait_capture();
+          settle_pass($sformatf("carry fold at tap %0d %0d", q, k), 8);
+          model.gradient(grad, osum);
+          others = 0;
+          for (int q2 = 0; q2 < 4; q2++)
+            for (int k2 = 0; k2 < taps; k2++)
+              if ((q2 != q || k2 != k) && grad[q2][k2] != -1) others++;
+          if (grad[q][k] != 1 || others != 0)
+            mismatch($sformatf("bench: the carry-fold frame of tap %0d %0d gave it a sum of %0d and %0d other sums not -1",
+                               q, k, grad[q][k], others));
+          else folded++;
+        end
+      end
+      fold_q = -1;
+      note($sformatf("carry-fold passes: %0d taps, each with the only low-half carry of its pass", folded));
+      check_active("carry-fold passes");
     endtask
 
     task automatic run_tables();
