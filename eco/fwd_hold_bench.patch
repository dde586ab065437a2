diff -ruN a/tb/dcal_bench_pkg.sv b/tb/dcal_bench_pkg.sv
--- a/tb/dcal_bench_pkg.sv
+++ b/tb/dcal_bench_pkg.sv
@@ -760,6 +760,7 @@
         check_outputs();
       end
       if (hold_on) hold_watch();
+      if (clock_watch_on) clock_watch_fall(ck);
       if (core_up) begin
         receiver();
         watch_impulse();
@@ -781,6 +782,10 @@
 
     function void check_lane_clocks();
       logic [3:0] expected;
+      // reset_lane_clock judges the lane clocks in clock_watch_rise and clock_watch_fall instead. This check expects
+      // LANE_EN's reset value in the low phase right after a one-cycle reset, half a cycle before a held lane's gate
+      // passes its first pulse.
+      if (clock_watch_on) return;
       if (edge_count < lane_unsure_until) return;
       if (!core_up && reset_age < 3) return;
       expected = scan_hold ? 4'b0000 : (core_up ? model.lane_en : 4'b1111);
@@ -5182,6 +5187,188 @@
       measure_latency();
     endtask
 
+    // Lane clocks through core resets
+
+    // LANE_EN after the last rising core_clk edge, and after the edge before it. The gate latches the enable while
+    // core_clk is low, so the launch at an edge and the dac_ck pulse half a cycle later follow LANE_EN as it was
+    // after the edge before. A core reset sets LANE_EN at the first edge at which the synchronized reset acts.
+    bit         clock_watch_on = 0;
+    logic [3:0] clock_watch_enable = 4'hF;
+    logic [3:0] clock_watch_launch = 4'hF;
+    logic [3:0] clock_watch_unsure = 0;
+    longint     clock_watch_unsure_until = 0;
+    bit         clock_watch_reset_next = 0;
+    bit         clock_watch_in_reset = 0;
+    longint     clock_watch_reset_edge = -1;
+    int         clock_watch_reset_edges = 0;
+    logic [3:0] clock_watch_before = 4'hF;
+    int         clock_watch_planned = 0;
+    int         clock_watch_resets = 0;
+    int         clock_watch_held_resets = 0;
+    longint     clock_watch_rises = 0;
+    longint     clock_watch_falls = 0;
+    longint     clock_watch_values = 0;
+    longint     clock_watch_faults [4] = '{0, 0, 0, 0};
+    bit [2:0]   clock_watch_kinds = 0;
+
+    function void clock_watch_start();
+      clock_watch_enable = model.lane_en;
+      clock_watch_launch = model.lane_en;
+      clock_watch_reset_next = !sync_second;
+      clock_watch_in_reset = 0;
+      clock_watch_on = 1;
+    endfunction
+
+    function string clock_watch_place();
+      if (clock_watch_reset_edge < 0) return "before the first core reset of the run";
+      return $sformatf("after edge R+%0d, R the first edge of a core reset of %s, LANE_EN %b before it",
+                       edge_count - clock_watch_reset_edge, cycles_text(clock_watch_planned), clock_watch_before);
+    endfunction
+
+    // One line for the first difference of each kind: a lane clock high while core_clk is high, high while its lane
+    // is held, and low while its lane runs
+    function void clock_watch_compare(bit core_high, logic [3:0] expected, logic [3:0] ck);
+      bit checked;
+      if (!checks_on) return;
+      checked = 0;
+      for (int j = 0; j < 4; j++) begin
+        int kind;
+        if (edge_count < clock_watch_unsure_until && clock_watch_unsure[j]) continue;
+        checked = 1;
+        clock_watch_values++;
+        if (ck[j] === expected[j]) continue;
+        clock_watch_faults[j]++;
+        kind = core_high ? 0 : (expected[j] ? 2 : 1);
+        if (!clock_watch_kinds[kind]) begin
+          string phase;
+          phase = core_high ? "high" : "low";
+          clock_watch_kinds[kind] = 1;
+          mismatch($sformatf("dac_ck[%0d] %b while core_clk is %s %s, expected %b", j, ck[j], phase,
+                             clock_watch_place(), expected[j]));
+        end
+      end
+      if (checked && core_high) clock_watch_rises++;
+      if (checked && !core_high) clock_watch_falls++;
+    endfunction
+
+    // A quarter period after each rising edge, which the bench's copy of the synchronizer has just taken. Every lane
+    // clock is low while core_clk is high.
+    function void clock_watch_rise(logic [3:0] ck);
+      bit in_reset;
+      in_reset = clock_watch_reset_next;
+      clock_watch_reset_next = !sync_second;
+      clock_watch_launch = clock_watch_enable;
+      if (in_reset) begin
+        if (!clock_watch_in_reset) begin
+          clock_watch_resets++;
+          clock_watch_reset_edge = edge_count;
+          clock_watch_reset_edges = 0;
+          clock_watch_before = clock_watch_enable;
+          if (clock_watch_enable != 4'hF) clock_watch_held_resets++;
+        end
+        clock_watch_reset_edges++;
+        clock_watch_enable = 4'hF;
+      end
+      clock_watch_in_reset = in_reset;
+      clock_watch_compare(1, 4'b0000, ck);
+    endfunction
+
+    // A quarter period after each falling edge. A lane clock is high when its lane launched at the rising edge.
+    function void clock_watch_fall(logic [3:0] ck);
+      clock_watch_compare(0, clock_watch_launch, ck);
+    endfunction
+
+    // CTRL with new lane enables. The bench can't tell the edge at which the core performs the write, so the lanes
+    // that change are not judged until two edges after the response.
+    task automatic clock_watch_lanes(input bit [3:0] lanes, input bit enable);
+      clock_watch_unsure = lanes ^ clock_watch_enable;
+      clock_watch_unsure_until = edge_count + 1000000;
+      write_reg(CTRL_ADDR, {24'h0, lanes, 3'b000, enable});
+      clock_watch_enable = model.lane_en;
+      clock_watch_unsure_until = edge_count + 2;
+    endtask
+
+    // core_rst_n low for exactly low_cycles rising core_clk edges, from an eighth of a period after a falling edge
+    // or from three eighths after a rising one
+    task automatic clock_watch_pulse(input int low_cycles, input bit after_rise);
+      int ahead;
+      int resets;
+      ahead = reset_copy_ahead;
+      resets = clock_watch_resets;
+      clock_watch_planned = low_cycles;
+      if (after_rise) begin
+        @(posedge vif.core_clk);
+        #(core_period * 0.375);
+        vif.core_rst_n = 0;
+        wait_cycles(low_cycles);
+        #(core_period * 0.375);
+        vif.core_rst_n = 1;
+      end else core_reset_pulse(low_cycles);
+      wait_cycles(3);
+      if (reset_copy_ahead != ahead)
+        stop_failed("bench: the bench's reset synchronizer took core_rst_n at another edge than the design");
+      if (clock_watch_resets != resets + 1 || clock_watch_reset_edges != low_cycles)
+        stop_failed($sformatf("bench: a core_rst_n pulse of %s gave %0d resets, the last of %0d edges",
+                              cycles_text(low_cycles), clock_watch_resets - resets, clock_watch_reset_edges));
+    endtask
+
+    task automatic clock_watch_trial(input bit [3:0] lanes, input bit enable, input int low_cycles,
+                                     input bit after_rise);
+      clock_watch_lanes(lanes, enable);
+      wait_cycles(enable ? 24 : 8);
+      clock_watch_pulse(low_cycles, after_rise);
+      wait_hclk(3);
+    endtask
+
+    // Core resets of 1 to 40 cycles while LANE_EN holds lanes off, first with the datapath disabled (CTRL 0x50 and
+    // the other patterns), then enabled under random traffic. A held lane's dac_ck must stay low until half a cycle
+    // after the gate's first pulse, and a lane that runs must keep running through the reset.
+    task automatic run_reset_lane_clock();
+      bit [3:0] patterns [7] = '{4'b0101, 4'b1110, 4'b1101, 4'b1011, 4'b0111, 4'b0000, 4'b1010};
+      int lengths [6] = '{1, 2, 3, 4, 8, 40};
+      int trials;
+      setup(8'h70, 8'h8F, 0);
+      stream_mode = RANDOM;
+      valid_percent = 90;
+      clock_watch_start();
+
+      trials = 0;
+      for (int enable = 0; enable < 2; enable++)
+        foreach (patterns[p])
+          foreach (lengths[l]) begin
+            clock_watch_trial(patterns[p], bit'(enable), lengths[l], (enable + p + l) % 2 == 1);
+            trials++;
+          end
+
+      // A COARSE_DELAY write handed to the bridge in the first cycle after one- and two-cycle resets, with the
+      // lanes held. The lanes are judged as in reset_hold as well.
+      hold_on = 1;
+      foreach (patterns[p])
+        for (int low_cycles = 1; low_cycles <= 2; low_cycles++) begin
+          string letter;
+          clock_watch_lanes(patterns[p], 0);
+          clock_watch_planned = low_cycles;
+          hold_delay_trial(low_cycles, 44, 0, letter);
+          trials++;
+        end
+      hold_start(36 + k0);
+      wait_cycles(60);
+      hold_close(0);
+      hold_on = 0;
+      clock_watch_on = 0;
+
+      if (clock_watch_held_resets != trials || clock_watch_resets != trials)
+        stop_failed($sformatf("bench: %0d core resets planned with lanes held, %0d seen, %0d of them with lanes held",
+                              trials, clock_watch_resets, clock_watch_held_resets));
+      note($sformatf("%0d core resets met by a COARSE_DELAY write in the first cycle after: %0d lane words against the idle codes, %0d differed",
+                     hold_count, hold_total_words, hold_total_faults));
+      note($sformatf("lane clocks through %0d core resets with lanes held, at %0d rising and %0d falling core_clk edges: %0d dac_ck values, %0d differed (C0 %0d, C1 %0d, F0 %0d, F1 %0d)",
+                     clock_watch_resets, clock_watch_rises, clock_watch_falls, clock_watch_values,
+                     clock_watch_faults[0] + clock_watch_faults[1] + clock_watch_faults[2] + clock_watch_faults[3],
+                     clock_watch_faults[0], clock_watch_faults[1], clock_watch_faults[2], clock_watch_faults[3]));
+      measure_latency();
+    endtask
+
     function new(virtual dcal_bench_if bus);
       vif = bus;
       ahb = new(bus);
@@ -5224,6 +5411,10 @@
     // Lane clocks are low while core_clk is high
     function void high_phase(logic [3:0] ck);
       lane_clock = ck;
+      if (clock_watch_on) begin
+        clock_watch_rise(ck);
+        return;
+      end
       if (checks_on && edge_count >= lane_unsure_until && lane_clock !== 4'b0000)
         mismatch($sformatf("dac_ck %b while core_clk is high", lane_clock));
     endfunction
@@ -5255,6 +5446,7 @@
         "sat_core_reset": run_sat_core_reset();
         "sat_enable": run_sat_enable();
         "reset_hold": run_reset_hold();
+        "reset_lane_clock": run_reset_lane_clock();
         default: stop_failed({"unknown test ", test_name});
       endcase
       finish_run();
