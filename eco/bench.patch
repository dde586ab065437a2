--- a/model/dcal_model_pkg.sv
+++ b/model/dcal_model_pkg.sv
@@ -139,6 +139,12 @@
     int residual_saturations;
     int fine_saturations;
 
+    // Saturated residuals per input lane since reset, by input cycle, and those counts at the last clear of SAT
+    longint sat_running [4];
+    longint sat_total [4][HIST_CYCLES];
+    longint clear_early [4];
+    longint clear_late [4];
+
     // Coefficient sets
     dcal_set active;
     dcal_set shadow;
@@ -219,6 +225,12 @@
         obs_hist[m] = 0;
         obs_valid_hist[m] = 0;
       end
+      for (int p = 0; p < 4; p++) begin
+        sat_running[p] = 0;
+        clear_early[p] = 0;
+        clear_late[p] = 0;
+        for (int m = 0; m < HIST_CYCLES; m++) sat_total[p][m] = 0;
+      end
     endfunction
 
     // Register images
@@ -265,7 +277,10 @@
           code = coarse_code(x);
           difference = longint'(x) - longint'(level(int'((n + delay) % 4), code));
           res = int'(sat(difference, 14));
-          if (res != difference) residual_saturations++;
+          if (res != difference) begin
+            residual_saturations++;
+            sat_running[p]++;
+          end
         end else begin
           code = 8'h80;
           res = 0;
@@ -278,6 +293,46 @@
       slot = int'(cycle % HIST_CYCLES);
       obs_hist[slot] = obs;
       obs_valid_hist[slot] = obs_valid;
+      for (int p = 0; p < 4; p++) sat_total[p][slot] = sat_running[p];
+    endfunction
+
+    // Saturation flags
+    function longint saturations_until(int lane, longint m);
+      if (m < 0) return 0;
+      if (m > cycle) m = cycle;
+      return sat_total[lane][int'(m % HIST_CYCLES)];
+    endfunction
+
+    // A SAT write performed in one of the input cycles first to last clears the samples up to that cycle less 5
+    function void sat_clear(bit [3:0] lanes, longint first, longint last);
+      for (int p = 0; p < 4; p++) begin
+        if (lanes[p]) begin
+          clear_early[p] = saturations_until(p, first - 5);
+          clear_late[p] = saturations_until(p, last - 5);
+        end
+      end
+    endfunction
+
+    // A SAT read performed in one of the input cycles first to last shows the samples up to that cycle less 5. A
+    // flag is certain when its lane saturated after the latest clear and before the earliest read it could be, and
+    // possible when it did so after the earliest clear and before the latest read.
+    function void sat_range(longint first, longint last, output bit [3:0] certain, output bit [3:0] possible);
+      for (int p = 0; p < 4; p++) begin
+        certain[p] = saturations_until(p, first - 5) > clear_late[p];
+        possible[p] = saturations_until(p, last - 5) > clear_early[p];
+      end
+    endfunction
+
+    // Returns an empty string for a legal SAT word, else what is wrong with it
+    function string sat_read_fault(bit [31:0] data, longint first, longint last);
+      bit [3:0] certain;
+      bit [3:0] possible;
+      if (data[31:4] != 0) return $sformatf("SAT %h has bits above 3", data);
+      sat_range(first, last, certain, possible);
+      if ((data[3:0] & certain) != certain || (data[3:0] & ~possible) != 0)
+        return $sformatf("SAT %h, flags set for certain %b, possibly set %b (input cycles %0d to %0d)", data,
+                         certain, possible, first, last);
+      return "";
     endfunction
 
     function int code_at(longint n);
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -147,6 +147,66 @@
 ``FIGURE latency_cycles``, which must be 9 plus one for lanes with ``p + k0 >= 4`` (10 at ``TAPS = 6``). TAPS is
 read from the ID register.
 
+Saturation flags
+----------------
+
+From release 1.1 the model keeps, per input lane, the count of saturated residuals up to every input cycle, and every
+read of SAT is checked against it. The bench knows the cycle of an access only to within its transfer, so a flag is
+required when its lane saturated after the latest cycle in which the last clear can have been performed and before
+the earliest cycle of the read, and allowed when it did so after the earliest clear and before the latest read. Only
+samples close to an access are left open. Every run reads SAT after reset and at its end. A read that must give a
+known word drives hwdata with all ones in its data phase, which bits 31:4 must not show.
+
+The tests place saturating samples on chosen lanes and input cycles. Four codes get levels that put the residual at
+8,191, 8,192, -8,192 and -8,193 or 30,000 either way, the same in every phase, so the flag must follow the input lane
+whatever table the coarse delay selects. While a test moves the level of code 0x80 off its code, the neutral stream
+uses code 0x81, and the lane clocks are stopped while ENABLE changes, because those samples then depend on the cycle
+at which it does.
+
+The cycle rule is checked in the two runs without hclk drift. Every access of the sweep starts with the bridge idle on
+an hclk edge of one clock-order signature (section Clock periods), so it is performed a fixed number of input cycles
+after its address phase. Three FRAME reads at the start of the sweep measure that number, and the input cycles from
+the starting edge to the address phase. A single
+saturating sample is then moved over the eight input cycles before a clearing write of its lane, and before a read,
+on every lane. The write performed in input cycle ``w`` must leave the sample of ``w - 4`` set and clear that of
+``w - 5``, and the read in cycle ``r`` must show the sample of ``r - 5`` and not that of ``r - 4``. A design in which
+the clear wins over a saturation in the same cycle moves the first boundary by one cycle and fails.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 14 86
+
+   * - Run
+     - SAT checks
+   * - ``latency``
+     - Each lane alone at 8,191 and -8,192 (no flag) and at 8,192, -8,193 and 30,000 either way (its flag alone), at
+       D of 36 to 39, and the sweeps of a sample across a clearing write and a read.
+   * - ``datapath``
+     - Every lane flagged by the table words far off their codes, random reads and clears among rare saturations, the
+       limits at D of 38, one bit cleared alone, writes of 0 and of bits 31:4 alone, lane 1 saturating on every sample
+       while it is cleared, no flag while ENABLE is 0, and the zero samples of a cycle without smp_valid.
+   * - ``ahb_errors``
+     - 0x0024 is served and 0x0028 stays unlisted. Other sizes and unaligned addresses get ERROR and change nothing,
+       bits 31:4 read 0 and are ignored, and a clear goes among back-to-back transfers.
+   * - ``resets``
+     - Core resets while lanes saturate clear SAT, also those of one and two cycles, and SAT is the first access at
+       the first (ERROR), second (either) and third (served) hclk edge after release.
+   * - ``hreset_mid``
+     - hresetn in mid-traffic keeps the flags set before it and takes those of saturations during it, and SAT is read
+       in the first cycle after release.
+   * - ``scan_mode``
+     - Flags counted on scan_clk, a clear and a read among back-to-back transfers in scan mode, and the sweeps again
+       at another hclk phase.
+
+A SAT access cut by hresetn and a clear met by a core reset are not tested. ENABLE changes only while no sample
+saturates, so the cycle at which a flag starts or stops with ENABLE is not checked. hrdata of an ERROR response is
+not checked, because the interface gives it no value.
+
+The lanes are not compared through the core resets of one and two cycles in ``resets``. After a synchronized reset
+that short the datapath puts out the samples that were in flight, as *DCAL interface* (section Resets) now says and
+*DCAL design review* records (DR24). Release 1.0 does the same, and its ``reset_short`` does not show it because
+ENABLE is 0 there.
+
 Clock alignment
 ---------------
 
--- a/tb/dcal_bench_pkg.sv
+++ b/tb/dcal_bench_pkg.sv
@@ -14,6 +14,7 @@
   localparam bit [15:0] STEP_ADDR = 16'h0018;
   localparam bit [15:0] COUNT_ADDR = 16'h001C;
   localparam bit [15:0] FRAME_ADDR = 16'h0020;
+  localparam bit [15:0] SAT_ADDR = 16'h0024;
   localparam bit [15:0] TABLE_BASE = 16'h1000;
   localparam bit [15:0] SHADOW_TAP_BASE = 16'h2000;
   localparam bit [15:0] SHADOW_OFS_BASE = 16'h2080;
@@ -45,6 +46,13 @@
   localparam int RANDOM = 1;
   localparam int SINE = 2;
 
+  // Codes whose levels put the residual at the saturation limits, or far beyond them, in every phase
+  localparam int SAT_EDGE_HIGH = 8'h40;
+  localparam int SAT_EDGE_LOW = 8'hC0;
+  localparam int SAT_FAR_HIGH = 8'h41;
+  localparam int SAT_FAR_LOW = 8'hBF;
+  localparam int SAT_FAR = 30000;
+
   // The receiver returns the error of output cycle c on the edge of input cycle c + OBS_LAG
   localparam int OBS_LAG = 3;
   localparam int LOOP_LAG = 9 + OBS_LAG;
@@ -220,7 +228,7 @@
           address_count++;
           in_data_phase = 1;
           #(DRIVE_DELAY);
-          drive_wdata(list_write[current] ? list_wdata[current] : 32'h0);
+          drive_wdata(list_wdata[current]);
           if (next < list_length) drive_address(next);
           else drive_idle();
         end else begin
@@ -331,6 +339,19 @@
     int      impulse_fine_phase = 0;
     int      quiet_fine [4];
 
+    // Samples that the SAT tests place, once at a given input cycle or on every cycle outside quiet stretches
+    longint inject_cycle = -1;
+    bit [3:0] inject_lanes = 0;
+    bit     inject_invalid = 0;
+    int     inject_sample [4];
+    longint injected_at = -1;
+    bit [3:0] steady_lanes = 0;
+    int     steady_sample [4];
+
+    // Input cycles in which the transfers just made may have been performed
+    longint transfer_first = 0;
+    longint transfer_last = 0;
+
     // DAC and receiver model
     int  coarse_true [4][256];
     real dac_gain [4];
@@ -551,11 +572,17 @@
 
     // Stimulus
 
+    // The level of code 0x80, or of code 0x81 while a test moves the first one off its code
     function int neutral_sample(int lane);
       int phase;
       phase = (lane + model.delay) % 4;
-      if (!model.table_known[phase][8'h80]) return 0;
-      return int'(sext(longint'(model.table_word[phase][8'h80]), 17));
+      for (int code = 8'h80; code <= 8'h81; code++) begin
+        int level;
+        if (!model.table_known[phase][code]) return 0;
+        level = int'(sext(longint'(model.table_word[phase][code]), 17));
+        if (coarse_code(level) == code) return level;
+      end
+      return 0;
     endfunction
 
     function int sample_of_code(int code);
@@ -613,6 +640,16 @@
         impulse_watch = 1;
         impulse_request = -1;
       end
+      if (core_up && quiet_depth == 0 && steady_lanes != 0) begin
+        for (int p = 0; p < 4; p++) if (steady_lanes[p]) sample[p] = steady_sample[p];
+        valid = 1;
+      end
+      if (core_up && model.cycle + 1 == inject_cycle) begin
+        for (int p = 0; p < 4; p++) if (inject_lanes[p]) sample[p] = inject_sample[p];
+        valid = !inject_invalid;
+        injected_at = inject_cycle;
+        inject_cycle = -1;
+      end
       for (int p = 0; p < 4; p++) drive_data[16*p +: 16] = 16'(sample[p]);
       drive_valid = valid;
       vif.smp_data = drive_data;
@@ -968,7 +1005,7 @@
       if (size != 3'd2 || addr[1:0] != 2'b00) return ERROR;
       case (addr)
         ID_ADDR, STATUS_ADDR, COUNT_ADDR, FRAME_ADDR: return write ? ERROR : OKAY;
-        CTRL_ADDR, LAG_ADDR, STEP_ADDR: return OKAY;
+        CTRL_ADDR, LAG_ADDR, STEP_ADDR, SAT_ADDR: return OKAY;
         // Several CMD bits are taken together, or not at all when one of them gets ERROR
         CMD_ADDR: begin
           int result;
@@ -1061,6 +1098,7 @@
         end
         DELAY_ADDR: begin model.delay = int'(data[5:0]); return; end
         LAG_ADDR: begin model.cap_lag = int'(data[7:0]); return; end
+        SAT_ADDR: begin model.sat_clear(data[3:0], transfer_first, transfer_last); return; end
         STEP_ADDR: begin
           model.tap_shift = int'(data[4:0]);
           model.ofs_shift = int'(data[12:8]);
@@ -1103,6 +1141,7 @@
       bit quiet;
       bit lanes_change;
       bit [31:0] expected;
+      longint first;
       predicted = (expect_mode == AUTO) ? predict(write, addr, data, size) : expect_mode;
       quiet = 0;
       lanes_change = 0;
@@ -1113,9 +1152,12 @@
       end
       if (quiet) quiet_begin();
       if (lanes_change) lane_unsure_until = edge_count + 100000;
+      first = model.cycle;
       ahb.clear_list();
       ahb.add(write, addr, data, size);
       ahb.run_list();
+      transfer_first = first - 2;
+      transfer_last = model.cycle + 2;
       status = ahb.list_status[0];
       read_data = ahb.list_rdata[0];
       if (status == LOST) mismatch($sformatf("transfer to %h lost without hresetn", addr));
@@ -1123,6 +1165,7 @@
         mismatch($sformatf("%s %h (data %h size %0d) got %s, expected %s", write ? "write" : "read", addr, data,
                            size, status == OKAY ? "OKAY" : "ERROR", predicted == OKAY ? "OKAY" : "ERROR"));
       if (status == OKAY && write && size == 3'd2) apply_write(addr, data);
+      if (status == OKAY && !write && size == 3'd2 && addr == SAT_ADDR) check_sat_word(read_data, "");
       if (status == OKAY && !write && size == 3'd2 && expected_read(addr, expected) && read_data !== expected)
         mismatch($sformatf("read %h gave %h, expected %h", addr, read_data, expected));
       if (lanes_change) lane_unsure_until = edge_count + 6;
@@ -1186,9 +1229,20 @@
       mismatch($sformatf("FRAME %0d outside input cycles %0d..%0d", data, first, last));
     endtask
 
+    // SAT against the model, over the input cycles in which the read may have been performed
+    function void check_sat_word(bit [31:0] data, string why);
+      string fault;
+      fault = model.sat_read_fault(data, transfer_first, transfer_last);
+      if (fault != "") mismatch({why, fault});
+    endfunction
+
     // Runs the transfer list back to back and checks each transfer in order against the register map
     task automatic run_checked_list(input string why);
+      longint first;
+      first = model.cycle;
       ahb.run_list();
+      transfer_first = first - 2;
+      transfer_last = model.cycle + 2;
       for (int i = 0; i < ahb.list_length; i++) begin
         int expected;
         bit [31:0] value;
@@ -1198,6 +1252,8 @@
                              ahb.list_status[i], expected));
         if (ahb.list_status[i] != OKAY || ahb.list_size[i] != 3'd2) continue;
         if (ahb.list_write[i]) apply_write(ahb.list_addr[i], ahb.list_wdata[i]);
+        else if (ahb.list_addr[i] == SAT_ADDR)
+          check_sat_word(ahb.list_rdata[i], $sformatf("%s: transfer %0d: ", why, i));
         else if (expected_read(ahb.list_addr[i], value) && ahb.list_rdata[i] !== value)
           mismatch($sformatf("%s: transfer %0d read %h from %h, expected %h", why, i, ahb.list_rdata[i],
                              ahb.list_addr[i], value));
@@ -1594,6 +1650,7 @@
       check_reg(LAG_ADDR, 0);
       check_reg(STEP_ADDR, 32'h0000_0308);
       check_reg(COUNT_ADDR, 0);
+      check_sat(4'h0, "at reset");
       check_frame_reg();
       if (full) begin
         check_shadow("reset");
@@ -1654,7 +1711,12 @@
     endtask
 
     task automatic finish_run();
+      bit [31:0] flags;
       wait_cycles(40);
+
+      // Flags that the run left, against the model
+      read_reg(SAT_ADDR, flags);
+
       if (fail_count == 0 && ahb.fault_count == 0 && checked_cycles < 100)
         mismatch($sformatf("only %0d output cycles checked", checked_cycles));
       if (model.unknown_reads != 0) mismatch($sformatf("bench read %0d unloaded table words", model.unknown_reads));
@@ -1671,6 +1733,361 @@
       $finish;
     endtask
 
+    // Saturation flags
+
+    function int sat_level(int code);
+      int base;
+      base = int'($signed(16'({8'(code ^ 8'h80), 8'h00}))) + 128;
+      case (code)
+        SAT_EDGE_HIGH: return base - 8192;
+        SAT_EDGE_LOW: return base + 8192;
+        SAT_FAR_HIGH: return base - SAT_FAR;
+        default: return base + SAT_FAR;
+      endcase
+    endfunction
+
+    // A sample with the given residual in every phase
+    function int sat_sample(int residual);
+      int code;
+      int sample;
+      if (residual >= SAT_FAR - 128) code = SAT_FAR_HIGH;
+      else if (residual >= 0) code = SAT_EDGE_HIGH;
+      else if (residual > 127 - SAT_FAR) code = SAT_EDGE_LOW;
+      else code = SAT_FAR_LOW;
+      sample = sat_level(code) + residual;
+      if (coarse_code(sample) != code)
+        stop_failed($sformatf("bench: no saturation code gives the residual %0d", residual));
+      return sample;
+    endfunction
+
+    task automatic load_sat_codes();
+      int codes [4] = '{SAT_EDGE_HIGH, SAT_EDGE_LOW, SAT_FAR_HIGH, SAT_FAR_LOW};
+      bit was_enabled;
+      was_enabled = model.enable;
+      if (was_enabled) set_enable(0);
+      ahb.clear_list();
+      for (int j = 0; j < 4; j++)
+        foreach (codes[n]) begin
+          bit [31:0] word;
+          word = random32();
+          word[16:0] = 17'(sat_level(codes[n]));
+          ahb.add(1, TABLE_BASE + 16'(j * 16'h400 + codes[n] * 4), word);
+        end
+      run_table_list();
+      if (was_enabled) set_enable(1);
+    endtask
+
+    function void saturate_at(longint cycle, bit [3:0] lanes, int residual, bit invalid = 0);
+      inject_cycle = cycle;
+      inject_lanes = lanes;
+      inject_invalid = invalid;
+      for (int p = 0; p < 4; p++) if (lanes[p]) inject_sample[p] = sat_sample(residual);
+    endfunction
+
+    task automatic saturate_once(input bit [3:0] lanes, input int residual, input bit invalid = 0);
+      saturate_at(model.cycle + 3, lanes, residual, invalid);
+      for (int guard = 0; inject_cycle >= 0; guard++) begin
+        if (guard > 8) stop_failed("bench: a saturating sample was never placed");
+        @(posedge vif.core_clk);
+      end
+    endtask
+
+    function void saturate_steady(bit [3:0] lanes, int residual);
+      steady_lanes = lanes;
+      for (int p = 0; p < 4; p++) if (lanes[p]) steady_sample[p] = sat_sample(residual);
+    endfunction
+
+    // A SAT read that the model checks, and this against the flags that the test made as well. hwdata is all ones
+    // in its data phase, so that bits 31:4 cannot take it up unseen.
+    task automatic check_sat(input bit [3:0] expected, input string why);
+      int status;
+      bit [31:0] data;
+      access(0, SAT_ADDR, 32'hFFFF_FFFF, AUTO, status, data);
+      if (data !== 32'(expected)) mismatch($sformatf("SAT %h %s, expected %h", data, why, expected));
+    endtask
+
+    // Each lane alone at both limits, which do not flag, and one and far beyond them, which do. The flag is that
+    // of the input lane, whichever table the coarse delay sends the sample to.
+    task automatic sat_lane_ends();
+      int residuals [6] = '{8191, -8192, 8192, -8193, SAT_FAR, -SAT_FAR};
+      write_reg(SAT_ADDR, 32'hF);
+      for (int lane = 0; lane < 4; lane++)
+        foreach (residuals[n]) begin
+          bit over;
+          over = residuals[n] > 8191 || residuals[n] < -8192;
+          saturate_once(4'(1 << lane), residuals[n]);
+          wait_cycles(12);
+          check_sat(over ? 4'(1 << lane) : 4'h0, $sformatf("after the residual %0d on lane %0d at D %0d",
+                                                        residuals[n], lane, model.delay));
+          if (over) write_reg(SAT_ADDR, 32'(1 << lane));
+        end
+      check_sat(4'h0, "after the limits of every lane");
+      note($sformatf("SAT at D %0d: each lane flagged alone beyond its limits and not at them", model.delay));
+    endtask
+
+    // One bit cleared alone leaves the others. A write of 0, or of bits 31:4 alone, changes nothing.
+    task automatic sat_clear_alone();
+      int order [4] = '{2, 0, 3, 1};
+      bit [3:0] left;
+      saturate_once(4'hF, -SAT_FAR);
+      wait_cycles(12);
+      check_sat(4'hF, "with every lane saturated");
+      write_reg(SAT_ADDR, 32'h0);
+      check_sat(4'hF, "after a write of 0");
+      write_reg(SAT_ADDR, 32'hFFFF_FFF0);
+      check_sat(4'hF, "after a write of bits 31:4");
+      left = 4'hF;
+      foreach (order[n]) begin
+        left[order[n]] = 0;
+        write_reg(SAT_ADDR, 32'hA5A5_A5A0 | 32'(1 << order[n]));
+        check_sat(left, $sformatf("after lane %0d was cleared alone", order[n]));
+      end
+    endtask
+
+    // No flag while the datapath is disabled, however far the samples lie from their levels
+    task automatic sat_disabled();
+      set_enable(0);
+      saturate_steady(4'hF, SAT_FAR);
+      wait_cycles(40);
+      check_sat(4'h0, "with saturating samples on every lane and ENABLE 0");
+      steady_lanes = 0;
+      set_enable(1);
+      wait_cycles(12);
+      check_sat(4'h0, "after ENABLE was set again");
+    endtask
+
+    // A cycle without smp_valid enters as zero samples, which read the level of code 0x80. With that level at
+    // -9000 they saturate, and the neutral stream takes the level of code 0x81 meanwhile. Its samples then depend
+    // on the cycle at which ENABLE changes, so the lane clocks stop while it does.
+    task automatic sat_invalid_cycle();
+      write_reg(CTRL_ADDR, model.ctrl_word() & ~32'hF0);
+      set_enable(0);
+      for (int j = 0; j < 4; j++) write_reg(TABLE_BASE + 16'(j * 16'h400 + 8'h80 * 4), 32'(-9000));
+      set_enable(1);
+      write_reg(CTRL_ADDR, model.ctrl_word() | 32'hF0);
+      wait_cycles(12);
+      check_sat(4'h0, "with the level of code 0x80 at -9000");
+      saturate_once(4'h0, 0, 1);
+      wait_cycles(12);
+      check_sat(4'hF, "after a cycle without smp_valid");
+      write_reg(SAT_ADDR, 32'hF);
+      check_sat(4'h0, "after the flags of a cycle without smp_valid were cleared");
+      write_reg(CTRL_ADDR, model.ctrl_word() & ~32'hF0);
+      set_enable(0);
+      for (int j = 0; j < 4; j++) write_reg(TABLE_BASE + 16'(j * 16'h400 + 8'h80 * 4), table_image(j, 8'h80));
+      set_enable(1);
+      write_reg(CTRL_ADDR, model.ctrl_word() | 32'hF0);
+    endtask
+
+    // Lane 1 saturating on every sample: its clear is answered OKAY, and a read right after it shows the bit again
+    task automatic sat_steady_clear();
+      int status;
+      saturate_steady(4'h2, -SAT_FAR);
+      wait_cycles(20);
+      write_expect(SAT_ADDR, 32'h2, OKAY, status);
+      check_sat(4'h2, "right after a clear of lane 1, which saturates on every sample");
+      steady_lanes = 0;
+      wait_cycles(12);
+      write_reg(SAT_ADDR, 32'h2);
+      check_sat(4'h0, "after lane 1 stopped saturating and was cleared");
+    endtask
+
+    // Reads and clears at random while the lanes saturate now and then
+    task automatic sat_random_traffic();
+      bit [15:0] values_seen;
+      int reads;
+      values_seen = 0;
+      reads = 0;
+      for (int n = 0; n < 120; n++) begin
+        bit [31:0] data;
+        wait_cycles(random_range(4, 60));
+        if (random_range(0, 2) == 0) write_reg(SAT_ADDR, random32());
+        else begin
+          read_reg(SAT_ADDR, data);
+          values_seen[data[3:0]] = 1;
+          reads++;
+        end
+      end
+      note($sformatf("SAT read %0d times among random clears, %0d of the 16 values seen", reads,
+                     $countones(values_seen)));
+      if ($countones(values_seen) < 6) mismatch("bench: the random SAT traffic gave too few different values");
+    endtask
+
+    // An access made at a given hclk edge, with the model's input cycle at that edge
+    task automatic timed_access(input bit write, input bit [15:0] addr, input bit [31:0] data,
+                                output longint edge_cycle, output bit [31:0] read_data);
+      int status;
+      fork
+        access(write, addr, data, OKAY, status, read_data);
+        begin
+          ahb.after_address(0.0);
+          edge_cycle = model.cycle;
+        end
+      join
+    endtask
+
+    // Clock schedule, in ticks from time 0. The model's input cycle advances a quarter period after each falling
+    // edge of core_clk.
+    function longint core_rises_until(longint at_ticks);
+      longint first;
+      first = core_offset_ticks + core_period_ticks / 2;
+      if (at_ticks < first) return 0;
+      return (at_ticks - first) / core_period_ticks + 1;
+    endfunction
+
+    function longint input_cycles_until(longint at_ticks);
+      longint first;
+      first = core_offset_ticks + core_period_ticks + core_period_ticks / 4;
+      if (at_ticks < first) return 0;
+      return (at_ticks - first) / core_period_ticks + 1;
+    endfunction
+
+    // The order of the core_clk edges and input cycles around an access whose address phase comes two hclk edges
+    // after the edge at start_ticks. Two accesses with equal signatures start with the bridge idle at the same
+    // point of the core_clk cycle as far as the design and the model can tell, so they are performed the same
+    // number of input cycles after their address phase. An edge with an input cycle starting in its time step, or
+    // while the bench waits 50 ps at a time for the address phase, has no signature.
+    function string edge_signature(longint start_ticks);
+      longint address_ticks;
+      string text;
+      address_ticks = start_ticks + 2 * hclk_period_ticks;
+      if (input_cycles_until(start_ticks) != input_cycles_until(start_ticks - 1) ||
+          input_cycles_until(address_ticks + 5000) != input_cycles_until(address_ticks - 1))
+        return "";
+      text = $sformatf("%0d", input_cycles_until(address_ticks) - input_cycles_until(start_ticks));
+      for (int j = 0; j <= 4; j++)
+        text = {text, $sformatf(" %0d", core_rises_until(address_ticks + j * hclk_period_ticks) -
+                                       input_cycles_until(address_ticks))};
+      return text;
+    endfunction
+
+    // The signature that most hclk edges of the run share. Without drift at 1.0 ns every hclk edge meets core_clk
+    // at the same point, so all have the same one. At other periods the edges move over the core_clk cycle, and
+    // each point that they reach is counted once.
+    function string sweep_reference();
+      int count [string];
+      string best;
+      longint position;
+      longint step;
+      longint points;
+      longint common;
+      longint other;
+      step = hclk_period_ticks % core_period_ticks;
+      common = core_period_ticks;
+      other = step;
+      while (other != 0) begin
+        longint rest;
+        rest = common % other;
+        common = other;
+        other = rest;
+      end
+      points = core_period_ticks / common;
+      position = hclk_phase_ticks % core_period_ticks;
+      best = "";
+      for (longint n = 0; n < points; n++) begin
+        string signature;
+        signature = edge_signature(position + 16 * core_period_ticks);
+        if (signature != "") begin
+          if (!count.exists(signature)) count[signature] = 0;
+          count[signature]++;
+          if (best == "" || count[signature] > count[best]) best = signature;
+        end
+        position = (position + step) % core_period_ticks;
+      end
+      if (best == "") stop_failed("bench: no hclk edge of this run can start a timed access");
+      return best;
+    endfunction
+
+    // Waits for the next hclk edge whose signature is the reference
+    task automatic wait_sweep_edge(input string reference);
+      forever begin
+        realtime now;
+        now = $realtime;
+        if (edge_signature(longint'(now * 100000.0)) == reference) break;
+        @(posedge vif.hclk);
+      end
+    endtask
+
+    // An access that starts with the bridge idle at an hclk edge of the reference signature is performed a fixed
+    // number of input cycles after its address phase. FRAME reads measure that number, and the input cycles from
+    // the starting edge to the address phase, which are 8 at 1.0 ns.
+    task automatic access_offset(input string reference, output int lead, output int offset);
+      for (int n = 0; n < 3; n++) begin
+        longint start;
+        longint edge_cycle;
+        bit [31:0] data;
+        int measured;
+        wait_hclk(12);
+        @(posedge vif.hclk);
+        wait_sweep_edge(reference);
+        start = model.cycle;
+        timed_access(0, FRAME_ADDR, 0, edge_cycle, data);
+        measured = int'((longint'(data) - edge_cycle % FRAME_CYCLES + FRAME_CYCLES) % FRAME_CYCLES);
+        if (n == 0) begin
+          offset = measured;
+          lead = int'(edge_cycle - start);
+        end else if (measured != offset || edge_cycle - start != lead)
+          mismatch($sformatf("FRAME read %0d input cycles after its address phase and %0d after its start, %0d and %0d before",
+                             measured, edge_cycle - start, offset, lead));
+      end
+    endtask
+
+    // One saturating sample swept over the eight input cycles before a clearing write of its lane, and before a
+    // read. The write performed in cycle w must clear the sample of w - 5 and leave those from w - 4 on set, and
+    // the read in cycle r must show the sample of r - 5 and not that of r - 4, with w and r measured by FRAME reads.
+    task automatic sat_cycle_sweep();
+      int lead;
+      int offset;
+      string reference;
+      string outcomes;
+      string access_name;
+      reference = sweep_reference();
+      access_offset(reference, lead, offset);
+      note($sformatf("accesses are performed %0d input cycles after the model's cycle at their address phase", offset));
+      note($sformatf("a timed access starts %0d input cycles before its address phase (edge signature %s)", lead,
+                     reference));
+      write_reg(SAT_ADDR, 32'hF);
+      check_sat(4'h0, "before the sweep");
+      for (int read = 0; read < 2; read++) begin
+        if (read) access_name = "read";
+        else access_name = "clearing write";
+        for (int lane = 0; lane < 4; lane++) begin
+          outcomes = "";
+          for (int step = -8; step <= -1; step++) begin
+            longint start;
+            longint edge_cycle;
+            longint access_cycle;
+            bit [31:0] data;
+            bit expected;
+            wait_hclk(12);
+            @(posedge vif.hclk);
+            wait_sweep_edge(reference);
+            start = model.cycle;
+            if (offset + step < 2) stop_failed("bench: the SAT sweep starts too early to place its sample");
+            saturate_at(start + lead + offset + step, 4'(1 << lane), SAT_FAR);
+            timed_access(!read, SAT_ADDR, read ? 32'h0 : 32'(1 << lane), edge_cycle, data);
+            access_cycle = edge_cycle + offset;
+            if (edge_cycle != start + lead || injected_at - access_cycle != step)
+              stop_failed($sformatf("bench: the SAT sweep placed its sample %0d input cycles from the access, not %0d",
+                                    injected_at - access_cycle, step));
+            wait_cycles(16);
+            if (read) expected = step <= -5;
+            else begin
+              expected = step >= -4;
+              read_reg(SAT_ADDR, data);
+            end
+            if (data[lane] !== expected)
+              mismatch($sformatf("SAT bit %0d is %b with the sample %0d input cycles before the %s", lane, data[lane],
+                                 -step, access_name));
+            outcomes = {outcomes, data[lane] ? "1" : "0"};
+            write_reg(SAT_ADDR, 32'hF);
+          end
+          note($sformatf("lane %0d, sample 8 to 1 input cycles before the %s: %s", lane, access_name, outcomes));
+        end
+      end
+      check_sat(4'h0, "after the sweep");
+    endtask
+
     // Runs
 
     // Sustained stream with background calibration, for throughput and power
@@ -1719,12 +2136,14 @@
       int coarse_cycles;
       int fine_cycles;
       setup(8'h70, 8'h8F, 0);
+      load_sat_codes();
       for (int d = 36; d <= 44; d++) begin
         set_enable(0);
         write_reg(DELAY_ADDR, d);
         check_reg(DELAY_ADDR, d);
         set_enable(1);
         measure_lanes(worst, worst_coarse);
+        if (d < 40) sat_lane_ends();
         if (worst_coarse != (3 + d) / 4) mismatch($sformatf("worst coarse lane at D %0d leaves after %0d cycles", d, worst_coarse));
         if (worst != 9 + (3 + k0) / 4) mismatch($sformatf("worst fine lane at D %0d leaves after %0d cycles", d, worst));
       end
@@ -1743,6 +2162,8 @@
       measure_lanes(worst, worst_coarse);
       write_reg(DELAY_ADDR, 36 + k0);
 
+      sat_cycle_sweep();
+
       stream_mode = RANDOM;
       valid_percent = 70;
       wait_cycles(1500);
@@ -1774,6 +2195,26 @@
       special_percent = 20;
       set_enable(1);
       wait_cycles(1000);
+      check_sat(4'hF, "with every lane saturating often");
+
+      // SAT among rare saturations, then each case with a neutral stream
+      load_sat_codes();
+      code_low = 8'h78;
+      code_high = 8'h88;
+      special_percent = 2;
+      sat_random_traffic();
+      code_low = 8'h70;
+      code_high = 8'h8F;
+      stream_mode = NEUTRAL;
+      wait_cycles(20);
+      sat_lane_ends();
+      sat_clear_alone();
+      sat_steady_clear();
+      sat_disabled();
+      sat_invalid_cycle();
+      stream_mode = RANDOM;
+      special_percent = 20;
+      wait_cycles(200);
 
       // Large taps and offsets saturate the fine word
       set = model.shadow.copy();
@@ -2171,10 +2612,11 @@
     task automatic run_ahb_errors();
       int status;
       bit [31:0] data;
-      int unlisted [$] = '{16'h0024, 16'h0028, 16'h0100, 16'h0FFC, 16'h2018, 16'h201C, 16'h2090, 16'h20FC,
+      int unlisted [$] = '{16'h0028, 16'h0100, 16'h0FFC, 16'h2018, 16'h201C, 16'h2090, 16'h20FC,
                            16'h2118, 16'h2190, 16'h21FC, 16'h2200, 16'h2FFC, 16'h3000, 16'h3FFC, 16'h6000,
                            16'h8000, 16'hFFFC};
       setup(8'h70, 8'h8F, 0);
+      load_sat_codes();
       stream_mode = RANDOM;
       valid_percent = 95;
 
@@ -2196,6 +2638,25 @@
         write_expect(16'(unlisted[n]), 32'h5555_AAAA, AUTO, status);
       end
 
+      // SAT takes word transfers only, and its bits 31:4 read 0 and are ignored on write
+      saturate_once(4'hF, SAT_FAR);
+      wait_cycles(12);
+      check_sat(4'hF, "with every lane saturated");
+      for (int size = 0; size < 8; size++) begin
+        if (size == 2) continue;
+        access(0, SAT_ADDR, 0, ERROR, status, data, 3'(size));
+        access(1, SAT_ADDR, 32'hF, ERROR, status, data, 3'(size));
+      end
+      for (int offset = 1; offset < 4; offset++) begin
+        read_expect(SAT_ADDR + 16'(offset), ERROR, status, data);
+        write_expect(SAT_ADDR + 16'(offset), 32'hFFFF_FFFF, ERROR, status);
+      end
+      check_sat(4'hF, "after refused writes");
+      write_expect(SAT_ADDR, 32'hFFFF_FFF0, OKAY, status);
+      check_sat(4'hF, "after a write of bits 31:4");
+      write_expect(SAT_ADDR, 32'hF, OKAY, status);
+      check_sat(4'h0, "after a write of 0xF");
+
       // Read-only locations, and the bits that read 0
       write_expect(ID_ADDR, 32'h0, ERROR, status);
       write_expect(STATUS_ADDR, 32'h3F, ERROR, status);
@@ -2452,17 +2913,22 @@
         check_active("CAPTURE and CALIBRATE in one write");
       end
 
-      // Back-to-back transfers mixing OKAY and ERROR
+      // Back-to-back transfers mixing OKAY and ERROR, with a clear of lane 0 among them
+      saturate_once(4'h3, -SAT_FAR);
+      wait_cycles(12);
       ahb.clear_list();
       ahb.add(0, ID_ADDR, 0);
-      ahb.add(1, 16'h0024, 32'h1);
+      ahb.add(1, SAT_ADDR, 32'h1);
       ahb.add(0, LAG_ADDR, 0);
       ahb.add(0, 16'h0002, 0, 3'd2);
       ahb.add(1, STATUS_ADDR, 32'h0);
       ahb.add(0, STEP_ADDR, 0);
+      transfer_first = model.cycle - 2;
       ahb.run_list();
+      transfer_last = model.cycle + 2;
+      if (ahb.list_status[1] == OKAY) apply_write(SAT_ADDR, 32'h1);
       begin
-        int expected [6] = '{OKAY, ERROR, OKAY, ERROR, ERROR, OKAY};
+        int expected [6] = '{OKAY, OKAY, OKAY, ERROR, ERROR, OKAY};
         for (int i = 0; i < 6; i++)
           if (ahb.list_status[i] != expected[i])
             mismatch($sformatf("pipelined transfer %0d got %0d, expected %0d", i, ahb.list_status[i], expected[i]));
@@ -2470,6 +2936,8 @@
         if (ahb.list_rdata[2] !== 32'(model.cap_lag)) mismatch("pipelined CAP_LAG read");
         if (ahb.list_rdata[5] !== model.step_word()) mismatch("pipelined LMS_STEP read");
       end
+      check_sat(4'h2, "after a clear of lane 0 among back-to-back transfers");
+      write_reg(SAT_ADDR, 32'h2);
 
       // hready low holds the address phase, and an IDLE transfer does nothing
       fork
@@ -2529,6 +2997,7 @@
       longint frame;
       dcal_set set;
       setup(8'h70, 8'h8F, 0);
+      load_sat_codes();
       stream_mode = RANDOM;
       valid_percent = 90;
       write_reg(LAG_ADDR, 32'h33);
@@ -2542,6 +3011,10 @@
 
       // Core reset alone in mid-traffic, with an access during it. The reset lasts 40 ns at any core_clk period,
       // so that the write's address phase comes on the first hclk edge after the pin rises, and must get ERROR.
+      // Lanes 1 and 3 saturate up to the reset, which clears their flags.
+      saturate_steady(4'hA, SAT_FAR);
+      wait_cycles(20);
+      check_sat(4'hA, "with lanes 1 and 3 saturating");
       fork
         core_reset_pulse(cycles_covering(40.0));
         begin
@@ -2555,6 +3028,7 @@
                               ahb.address_time - core_release_time));
       wait_hclk(3);
       check_reset_values(1);
+      steady_lanes = 0;
       check_capture("core reset");
       for (int j = 0; j < 4; j++) check_reg(TABLE_BASE + 16'(j * 16'h400 + 8'h80 * 4), model.table_word[j][8'h80]);
       set_enable(1);
@@ -2621,12 +3095,70 @@
         check_reg(LAG_ADDR, model.cap_lag);
       end
 
-      // Lanes through a reset while enabled and streaming
+      // SAT as the first access after a core reset that came while every lane saturated. No sample in the
+      // pipeline then may set a flag.
+      for (int edge_index = 1; edge_index <= 3; edge_index++) begin
+        int expected;
+        set_enable(1);
+        saturate_steady(4'hF, edge_index % 2 ? SAT_FAR : -SAT_FAR);
+        wait_cycles(40);
+        check_sat(4'hF, "with every lane saturating");
+        vif.core_rst_n = 0;
+        wait_hclk(12);
+        expected = (edge_index == 1) ? ERROR : (edge_index == 2) ? EITHER : OKAY;
+        #(0.5);
+        if (edge_index == 1) begin
+          ahb.start_now = 1;
+          fork
+            read_expect(SAT_ADDR, expected, status, data);
+            begin
+              #(1.0);
+              vif.core_rst_n = 1;
+            end
+          join
+          ahb.start_now = 0;
+        end else begin
+          #(1.0);
+          vif.core_rst_n = 1;
+          if (edge_index == 3) @(posedge vif.hclk);
+          read_expect(SAT_ADDR, expected, status, data);
+        end
+        if (status == OKAY && data !== 32'h0)
+          mismatch($sformatf("SAT %h in the first access after a core reset", data));
+        note($sformatf("SAT read with its address phase at hclk edge %0d after release: %s", edge_index,
+                       status == OKAY ? "OKAY" : "ERROR"));
+        wait_hclk(3);
+        check_sat(4'h0, "after a core reset, with ENABLE 0 and every lane saturating");
+        steady_lanes = 0;
+      end
+
+      // Core resets of one and two cycles while every lane saturates. The samples in the pipeline then must not set
+      // a flag once the reset has ended. The lanes are not compared through these resets, because the datapath
+      // puts out the samples that were in flight after a reset this short.
+      for (int low_cycles = 1; low_cycles <= 2; low_cycles++) begin
+        set_enable(1);
+        saturate_steady(4'hF, -SAT_FAR);
+        wait_cycles(40);
+        check_sat(4'hF, "with every lane saturating");
+        checks_on = 0;
+        core_reset_pulse(low_cycles);
+        wait_cycles(16);
+        checks_on = 1;
+        wait_hclk(2);
+        check_sat(4'h0, $sformatf("after a core reset of %0d cycles that met saturating samples", low_cycles));
+        steady_lanes = 0;
+      end
+
+      // Lanes through a reset while enabled and streaming, lanes 0 and 2 saturating
       set_enable(1);
       wait_cycles(600);
+      saturate_steady(4'h5, -SAT_FAR);
+      wait_cycles(20);
+      check_sat(4'h5, "with lanes 0 and 2 saturating");
       core_reset_pulse(12);
       wait_hclk(3);
       check_reset_values(0);
+      steady_lanes = 0;
       set_enable(1);
       wait_cycles(400);
       measure_latency();
@@ -2865,6 +3397,7 @@
       int status;
       bit [31:0] data;
       setup(8'h70, 8'h8F, 0);
+      load_sat_codes();
       stream_mode = RANDOM;
       valid_percent = 90;
       write_reg(LAG_ADDR, 32'h22);
@@ -2884,6 +3417,29 @@
       check_reg(DELAY_ADDR, 36 + k0);
       check_frame_reg();
 
+      // SAT through an AHB reset: lanes 0 and 2 flagged before it, lane 1 once and lane 3 on every sample during
+      // it, and SAT read in the first cycle after release
+      saturate_once(4'h5, SAT_FAR);
+      wait_cycles(12);
+      check_sat(4'h5, "with lanes 0 and 2 saturated");
+      @(posedge vif.hclk);
+      #(2.1);
+      ahb.set_hresetn(0);
+      wait_hclk(3);
+      saturate_once(4'h2, -SAT_FAR);
+      saturate_steady(4'h8, SAT_FAR);
+      wait_hclk(6);
+      #(0.5);
+      ahb.set_hresetn(1);
+      ahb.start_now = 1;
+      read_expect(SAT_ADDR, OKAY, status, data);
+      ahb.start_now = 0;
+      if (data !== 32'hF) mismatch($sformatf("SAT %h in the first cycle after hresetn rose, expected f", data));
+      steady_lanes = 0;
+      wait_cycles(12);
+      write_reg(SAT_ADDR, 32'hF);
+      check_sat(4'h0, "after the flags kept through hresetn were cleared");
+
       // hwdata cleared between address and data phase: CTRL must keep ENABLE
       write_through_hreset(CTRL_ADDR, model.ctrl_word(), 1.0, 1, 0, "CTRL, fall before the data phase");
       write_through_hreset(LAG_ADDR, 32'h5A, 1.0, 1, 0, "CAP_LAG, fall before the data phase, data cleared");
@@ -3287,13 +3843,14 @@
       ahb.add(1, STEP_ADDR, 32'h0000_0A13);
       ahb.add(0, STEP_ADDR, 0);
       ahb.add(0, ID_ADDR, 0);
-      ahb.add(1, 16'h0024, 32'h1);
+      ahb.add(1, SAT_ADDR, 32'h1);
       ahb.add(1, LAG_ADDR, 32'hA3);
       ahb.add(0, CTRL_ADDR, 0);
       ahb.add(0, LAG_ADDR, 0);
       ahb.add(1, DELAY_ADDR, 32'(36 + k0 + 4));
       ahb.add(0, DELAY_ADDR, 0);
       ahb.add(0, FRAME_ADDR, 0);
+      ahb.add(0, SAT_ADDR, 0);
       run_checked_list("scan mode");
       quiet_end();
       wait_cycles(60);
@@ -3319,9 +3876,17 @@
         write_reg(addr, table_image(j, 8'h78 + j));
         check_reg(addr, model.table_word[j][8'h78 + j]);
       end
+      load_sat_codes();
       set_enable(1);
       wait_cycles(100);
 
+      // SAT counts input cycles on scan_clk
+      saturate_once(4'h4, -SAT_FAR);
+      wait_cycles(12);
+      check_sat(4'h4, "in scan mode after lane 2 saturated");
+      write_reg(SAT_ADDR, 32'h4);
+      check_sat(4'h0, "in scan mode after lane 2 was cleared");
+
       // Back to functional mode
       switch_scan_mode(0, 0);
       note("scan_mode 0");
@@ -3333,6 +3898,7 @@
       ahb.add(0, STEP_ADDR, 0);
       ahb.add(0, COUNT_ADDR, 0);
       run_checked_list("functional mode after scan");
+      sat_cycle_sweep();
       wait_cycles(400);
       measure_latency();
       check_active("functional mode after scan");
