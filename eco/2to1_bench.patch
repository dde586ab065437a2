diff -ruN a/tb/dcal_bench_pkg.sv b/tb/dcal_bench_pkg.sv
--- a/tb/dcal_bench_pkg.sv
+++ b/tb/dcal_bench_pkg.sv
@@ -718,6 +718,7 @@
         check_lane_clocks();
         check_outputs();
       end
+      if (hold_on) hold_watch();
       if (core_up) begin
         receiver();
         watch_impulse();
@@ -762,6 +763,9 @@
       longint c;
       // In scan mode the launch flops still run on the core tree, so every lane is compared
       lane_seen = scan_hold ? 4'b1111 : lane_clock;
+
+      // reset_hold judges the lanes from a core reset to output cycle 8 in hold_watch
+      if (hold_on && (!core_up || model.cycle < 9)) return;
       if (!core_up) begin
         if (reset_age < 2) return;
         if (lane_seen[0] === 1'b1 && lane_c0 !== 16'h8080) mismatch($sformatf("C0 %h in reset", lane_c0));
@@ -3279,23 +3283,31 @@
         steady_lanes = 0;
       end
 
-      // Core resets of one and two cycles while every lane saturates. The samples in the pipeline then must not set
-      // a flag once the reset has ended. The lanes are not compared through these resets, because the datapath
-      // puts out the samples that were in flight after a reset this short.
-      for (int low_cycles = 1; low_cycles <= 2; low_cycles++) begin
+      // Core resets of one to three cycles while every lane saturates. The samples in the pipeline then must not
+      // set a flag once the reset has ended, and the lanes hold the reset codes until the first sample after the
+      // reset reaches them, so every lane stays compared with the model through the reset.
+      for (int low_cycles = 1; low_cycles <= 3; low_cycles++) begin
         set_enable(1);
         saturate_steady(4'hF, -SAT_FAR);
         wait_cycles(40);
         check_sat(4'hF, "with every lane saturating");
-        checks_on = 0;
         core_reset_pulse(low_cycles);
         wait_cycles(16);
-        checks_on = 1;
         wait_hclk(2);
         check_sat(4'h0, $sformatf("after a core reset of %0d cycles that met saturating samples", low_cycles));
         steady_lanes = 0;
       end
 
+      // COARSE_DELAY writes of 44 handed to the bridge just after a one- or two-cycle reset under random traffic.
+      // The lanes are judged as in reset_hold.
+      hold_on = 1;
+      hold_delay_sweep(1, 44);
+      hold_delay_sweep(2, 44);
+      hold_close(0);
+      hold_on = 0;
+      note($sformatf("%0d core resets met by a COARSE_DELAY write: %0d lane words against the idle codes, %0d differed",
+                     hold_count, hold_total_words, hold_total_faults));
+
       // Lanes through a reset while enabled and streaming, lanes 0 and 2 saturating
       set_enable(1);
       wait_cycles(600);
@@ -4714,6 +4726,370 @@
       measure_latency();
     endtask
 
+    // Lanes after a core reset
+
+    // Each reset of reset_hold is judged on its own: the cycles that the bench's copy of the synchronizer held low,
+    // the input cycles of traffic that the model took before it, and the lane words after it
+    bit     hold_on = 0;
+    int     hold_planned = 0;
+    int     hold_age = -1;
+    int     hold_synced = 0;
+    bit     hold_compared = 0;
+    bit     hold_began_held = 0;
+    longint hold_traffic = 0;
+    longint hold_fill = 0;
+    longint hold_last_input = -1;
+    longint hold_reset_input = -1;
+    longint hold_idle_cycles = 0;
+    longint hold_idle_words = 0;
+    longint hold_idle_faults = 0;
+    longint hold_model_cycles = 0;
+    longint hold_first_busy = -1;
+    string  hold_place = "";
+    int     hold_count = 0;
+    longint hold_total_idle = 0;
+    longint hold_total_words = 0;
+    longint hold_total_faults = 0;
+    longint hold_total_model = 0;
+    longint hold_release_rises = 0;
+    int     hold_codes [64];
+    int     hold_residuals [64];
+
+    // True when every part of a lane word that is not idle is the code, or the residual, of one of the last 64
+    // samples taken before the reset. With the unit tap each fine sample is a residual, so a word that left the
+    // pipeline from before the reset is recognized on every lane.
+    function bit hold_from_before(bit coarse, logic [27:0] word);
+      for (int half = 0; half < 2; half++) begin
+        int part;
+        bit found;
+        part = coarse ? int'(word[8 * half +: 8]) : int'(sext(longint'(word[14 * half +: 14]), 14));
+        if (part == (coarse ? 8'h80 : 0)) continue;
+        found = 0;
+        for (int i = 0; i < 64; i++)
+          if (part == (coarse ? hold_codes[i] : hold_residuals[i])) found = 1;
+        if (!found) return 0;
+      end
+      return 1;
+    endfunction
+
+    function string cycles_text(int count);
+      if (count == 1) return "1 cycle";
+      return $sformatf("%0d cycles", count);
+    endfunction
+
+    function void hold_idle_lane(string lane, bit coarse, logic seen, logic [27:0] word);
+      logic [27:0] idle;
+      string place;
+      string origin;
+      if (seen !== 1'b1) return;
+      idle = coarse ? 28'h8080 : 28'h0;
+      hold_idle_words++;
+      if (word === idle) return;
+      hold_idle_faults++;
+      if (!core_up) place = $sformatf("in cycle %0d of a core reset of %s", reset_age + 1, cycles_text(hold_planned));
+      else place = $sformatf("in output cycle %0d after a core reset of %s", model.cycle, cycles_text(hold_synced));
+      if (hold_from_before(coarse, word)) origin = ", from samples taken before the reset";
+      else origin = "";
+      mismatch($sformatf("%s %0h %s, the idle word is %0h%s", lane, word, place, idle, origin));
+    endfunction
+
+    // Every core_clk cycle of reset_hold, after the other checks. From two cycles after the synchronized reset
+    // begins to output cycle 8 after it every lane must carry the idle codes. check_outputs leaves those cycles to
+    // this function and compares the later ones with the model. A reset that comes while the lanes still hold for
+    // the one before finds them idle already, so they are compared from its first cycle.
+    function void hold_watch();
+      logic [3:0] seen;
+      if (!core_up && reset_age == 0) begin
+        hold_close(hold_compared);
+        hold_began_held = hold_compared;
+        hold_fill = hold_traffic;
+        hold_reset_input = hold_last_input;
+        hold_traffic = 0;
+        hold_age = hold_compared ? 2 : 0;
+        hold_idle_cycles = 0;
+        hold_idle_words = 0;
+        hold_idle_faults = 0;
+        hold_model_cycles = 0;
+        hold_first_busy = -1;
+      end else if (hold_age >= 0) hold_age++;
+      if (!core_up) hold_synced = reset_age + 1;
+      if (core_up && model.cycle < 0) hold_release_rises = core_rises_until(ticks_now());
+      hold_compared = 0;
+
+      // Traffic taken, and the codes and residuals of the last 16 input cycles outside the hold
+      if (core_up && model.cycle >= 0) begin
+        hold_last_input = model.cycle;
+        if (model.code_at(4 * model.cycle) != 8'h80) hold_traffic++;
+      end
+      if (core_up && model.cycle >= 9)
+        for (int p = 0; p < 4; p++) begin
+          longint n;
+          n = 4 * model.cycle + p;
+          hold_codes[int'(n % 64)] = model.code_at(n);
+          hold_residuals[int'(n % 64)] = model.res_at(n);
+        end
+
+      if (!checks_on) return;
+      seen = scan_hold ? 4'b1111 : lane_clock;
+      if (!core_up || model.cycle < 9) begin
+        if (hold_age < 2) return;
+        hold_compared = 1;
+        hold_idle_cycles++;
+        hold_idle_lane("C0", 1, seen[0], 28'(lane_c0));
+        hold_idle_lane("C1", 1, seen[1], 28'(lane_c1));
+        hold_idle_lane("F0", 0, seen[2], lane_f0);
+        hold_idle_lane("F1", 0, seen[3], lane_f1);
+      end else begin
+        hold_model_cycles++;
+        if (hold_first_busy < 0 && (lane_c0 !== 16'h8080 || lane_c1 !== 16'h8080 || lane_f0 !== 28'h0 ||
+                                    lane_f1 !== 28'h0))
+          hold_first_busy = model.cycle;
+      end
+    endfunction
+
+    // Each reset is closed when the next one reaches the core domain, or at the end of the run. A reset whose hold
+    // the next one cut short is not counted through.
+    function void hold_close(bit cut);
+      string outcome;
+      longint expected;
+      if (hold_count == 0) return;
+      expected = hold_synced + (hold_began_held ? 10 : 8);
+      if (!cut && (hold_idle_cycles != expected || hold_idle_words != 4 * hold_idle_cycles))
+        stop_failed($sformatf("bench: %0d cycles and %0d lane words at the idle codes after a core reset of %s",
+                              hold_idle_cycles, hold_idle_words, cycles_text(hold_synced)));
+      if (!cut && hold_model_cycles < 16)
+        stop_failed($sformatf("bench: only %0d cycles compared with the model after a core reset", hold_model_cycles));
+      hold_total_idle += hold_idle_cycles;
+      hold_total_words += hold_idle_words;
+      hold_total_faults += hold_idle_faults;
+      hold_total_model += hold_model_cycles;
+      if (cut) outcome = "cut short by the next reset";
+      else if (hold_first_busy >= 0)
+        outcome = $sformatf("then %0d cycles against the model, first traffic word in output cycle %0d",
+                            hold_model_cycles, hold_first_busy);
+      else outcome = $sformatf("then %0d cycles against the model, no traffic word before the next reset",
+                               hold_model_cycles);
+      note($sformatf("core reset %0d of %s %s: %0d cycles with %0d lane words against the idle codes, %0d differed, %s",
+                     hold_count, cycles_text(hold_synced), hold_place, hold_idle_cycles, hold_idle_words,
+                     hold_idle_faults, outcome));
+    endfunction
+
+    // core_rst_n falls an eighth of a period after a falling core_clk edge and rises low_cycles periods later, so
+    // exactly low_cycles rising edges take it low into the first synchronizer flop. The bench's copy of the
+    // synchronizer must have taken the same level as the design at every edge and held its second flop low for
+    // exactly that many cycles, which is the reset that the core domain sees.
+    task automatic hold_pulse(input int low_cycles, input longint fill, input longint last_input, input string place);
+      int ahead;
+      ahead = reset_copy_ahead;
+      hold_planned = low_cycles;
+      core_reset_pulse(low_cycles);
+      wait_cycles(3);
+      hold_count++;
+      if (reset_copy_ahead != ahead)
+        stop_failed("bench: the bench's reset synchronizer took core_rst_n at another edge than the design");
+      if (hold_synced != low_cycles)
+        stop_failed($sformatf("bench: a core_rst_n pulse of %s gave %s of synchronized reset",
+                              cycles_text(low_cycles), cycles_text(hold_synced)));
+      if (fill >= 0 && hold_fill != fill)
+        stop_failed($sformatf("bench: a core reset after %0d input cycles of traffic came after %0d", fill, hold_fill));
+      if (last_input >= 0 && hold_reset_input != last_input)
+        stop_failed($sformatf("bench: a core reset after input cycle %0d came after %0d", last_input,
+                              hold_reset_input));
+      hold_place = place;
+    endtask
+
+    // ENABLE set from 0, so that the traffic starts on a known input cycle, at the trial's coarse delay. The first
+    // access waits until the AHB side has seen the last release. The stream changes from neutral samples to
+    // saturating traffic on the second input cycle after this returns.
+    task automatic hold_start(input int delay);
+      wait_hclk(3);
+      if (model.enable) set_enable(0);
+      if (model.delay != delay) write_reg(DELAY_ADDR, 32'(delay));
+      set_enable(1);
+      hold_traffic = 0;
+    endtask
+
+    task automatic hold_trial(input int low_cycles, input int fill, input int delay);
+      hold_start(delay);
+      repeat (fill - 1) @(posedge vif.core_clk);
+      hold_pulse(low_cycles, fill, -1, $sformatf("after %0d input cycles of traffic at D %0d", fill, delay));
+    endtask
+
+    // A second reset that meets the hold of the first, gap cycles after the core domain left the first. The
+    // samples from before the first reset are still draining then.
+    task automatic hold_second_trial(input int first_cycles, input int gap, input int second_cycles);
+      hold_trial(first_cycles, 60, 36 + k0);
+      repeat (gap) @(posedge vif.core_clk);
+      hold_pulse(second_cycles, 0, -1, $sformatf("that came %0d cycles after the one before ended", gap + 3));
+    endtask
+
+    // A set with other gains and offsets committed in frame 0, and a core reset whose last input cycle in the model
+    // lies offset cycles after the boundary at which the set is swapped in. The input register takes one cycle more
+    // before the reset, so offsets 1, 2 and 3 put the first reset edge one cycle before the swap, on it and after it.
+    task automatic hold_swap_trial(input int low_cycles, input int offset);
+      int gains [4] = '{768, -1024, 1280, -640};
+      int offsets [4] = '{-500, 200, 400, -300};
+      longint swap_frame;
+      longint last_input;
+      hold_start(36 + k0);
+      for (int q = 0; q < 4; q++) begin
+        write_reg(shadow_tap_addr(q, k0), 32'(gains[q] * 256));
+        write_reg(SHADOW_OFS_BASE + 16'(4 * q), 32'(offsets[q] * 256));
+      end
+      commit_now(swap_frame);
+      last_input = swap_frame * FRAME_CYCLES + offset;
+      while (model.cycle < last_input - 2) @(posedge vif.core_clk);
+      hold_pulse(low_cycles, -1, last_input, $sformatf("after input cycle %0d, %0d from the swap at %0d", last_input,
+                                                        offset, swap_frame * FRAME_CYCLES));
+    endtask
+
+    // A COARSE_DELAY write handed to the bridge in a given cycle after a short core reset, while every lane carries
+    // live codes. Cycle n lies between the nth and the next core_clk edge after the last edge in reset, so cycle -1
+    // ends with that edge. The core performs the write on the fourth edge after the hand-over, so in the first
+    // cycles a delay of 41 or more is in force while the stage 3 codes of the last samples taken before the reset
+    // are still in the delay line. Returns E for ERROR, D for ERROR with the write performed after the reset and A
+    // for OKAY with it performed.
+    task automatic hold_delay_trial(input int low_cycles, input int delay, input int cycle, output string letter);
+      real address_ns;
+      longint handover_ticks;
+      longint fall_ticks;
+      longint handover_rises;
+      int write_status;
+      bit [31:0] read_data;
+      bit performed;
+      string place;
+      if (delay == 36 + k0)
+        stop_failed("bench: a COARSE_DELAY trial at the reset value cannot tell whether the write was made");
+      hold_start(36 + k0);
+      wait_cycles(12);
+      place = $sformatf("with a COARSE_DELAY write of %0d handed to the bridge in cycle %0d after it", delay, cycle);
+
+      // The front end hands the write over on the fourth hclk edge after its address phase. core_rst_n falls just
+      // after a falling core_clk edge, and the last edge in reset is the (low_cycles + 2)th rising edge after it.
+      fork
+        begin
+          ahb.clear_list();
+          ahb.add(1, DELAY_ADDR, 32'(delay));
+          ahb.run_list();
+        end
+        begin
+          ahb.after_address(0.0);
+          address_ns = ahb.address_time;
+          handover_ticks = longint'(address_ns * 100000.0) + 4 * hclk_period_ticks;
+          fall_ticks = core_offset_ticks +
+                       (core_rises_until(handover_ticks) - cycle - low_cycles - 2) * core_period_ticks;
+          if (fall_ticks - core_period_ticks / 2 <= ticks_now())
+            stop_failed($sformatf("bench: no time after the address phase to place a core reset for cycle %0d",
+                                  cycle));
+          while (ticks_now() < fall_ticks - core_period_ticks / 2) @(posedge vif.core_clk);
+          hold_pulse(low_cycles, -1, -1, place);
+        end
+        begin
+          ahb.after_address(0.0);
+          wait_hclk(4);
+          handover_rises = core_rises_until(ticks_now());
+        end
+      join
+      if (handover_rises - hold_release_rises != cycle)
+        stop_failed($sformatf("bench: a COARSE_DELAY write meant for cycle %0d after a core reset came in cycle %0d",
+                              cycle, handover_rises - hold_release_rises));
+
+      // The write's outcome, from its response and the register read back
+      wait_hclk(3);
+      write_status = ahb.list_status[0];
+      if (write_status == LOST)
+        mismatch($sformatf("COARSE_DELAY write lost without hresetn, cycle %0d after a core reset", cycle));
+      ahb.clear_list();
+      ahb.add(0, DELAY_ADDR, 0);
+      ahb.run_list();
+      read_data = ahb.list_rdata[0];
+      if (ahb.list_status[0] != OKAY) mismatch($sformatf("COARSE_DELAY read after a core reset %s got ERROR", place));
+      performed = read_data == 32'(delay);
+      if (!performed && read_data != 32'(36 + k0))
+        mismatch($sformatf("COARSE_DELAY reads %0d after a core reset %s, reset value %0d", read_data, place, 36 + k0));
+      if (write_status == OKAY && !performed)
+        mismatch($sformatf("COARSE_DELAY write answered OKAY and not made, after a core reset %s", place));
+      if (performed) apply_write(DELAY_ADDR, 32'(delay));
+      if (write_status == OKAY) letter = "A";
+      else if (performed) letter = "D";
+      else letter = "E";
+
+      // From cycle 0 on the request rises after the reset, so a write that was not made tested nothing
+      if (cycle >= 0 && !performed)
+        stop_failed($sformatf("bench: the COARSE_DELAY write in cycle %0d after a core reset was not made", cycle));
+    endtask
+
+    task automatic hold_delay_sweep(input int low_cycles, input int delay);
+      string outcomes;
+      outcomes = "";
+      for (int cycle = -1; cycle <= 4; cycle++) begin
+        string letter;
+        hold_delay_trial(low_cycles, delay, cycle, letter);
+        outcomes = {outcomes, " ", letter};
+      end
+      note($sformatf("COARSE_DELAY write of %0d handed over in cycles -1 to 4 after a core reset of %s:%s", delay,
+                     cycles_text(low_cycles), outcomes));
+    endtask
+
+    // One- and two-cycle core resets and longer ones, at several fill states of the pipeline, while the samples
+    // are valid in every cycle and more than a third of them saturate the residual. Every lane must show the idle
+    // codes until the first sample after the reset reaches it, and the model from then on.
+    task automatic run_reset_hold();
+      int lengths [7] = '{1, 2, 3, 4, 5, 8, 12};
+      int offsets [6] = '{-3, 1, 2, 3, 6, 12};
+      int delays [6] = '{44, 43, 42, 41, 40, 36};
+      setup(8'h60, 8'h7F, 0);
+      load_sat_codes();
+      special_codes[0] = SAT_EDGE_HIGH;
+      special_codes[1] = SAT_EDGE_LOW;
+      special_codes[2] = SAT_FAR_HIGH;
+      special_codes[3] = SAT_FAR_LOW;
+      special_count = 4;
+      special_percent = 50;
+      valid_percent = 100;
+      stream_mode = RANDOM;
+      hold_on = 1;
+
+      // Steady state, at the reset coarse delay and at the longest
+      foreach (lengths[l]) hold_trial(lengths[l], 60, (l % 2) ? 44 : 36 + k0);
+
+      // A pipeline filled only in part
+      for (int fill = 1; fill <= 12; fill++) begin
+        hold_trial(1, fill, 36 + k0);
+        hold_trial(2, fill, 36 + k0);
+      end
+      foreach (lengths[l])
+        if (lengths[l] > 2)
+          for (int fill = 2; fill <= 11; fill += 3) hold_trial(lengths[l], fill, 36 + k0);
+
+      // A second reset while the lanes hold for the first
+      for (int gap = 0; gap <= 6; gap += 2) begin
+        hold_second_trial(1, gap, 1);
+        hold_second_trial(2, gap, 2);
+      end
+
+      // Around a swap at a frame boundary
+      foreach (offsets[i]) begin
+        hold_swap_trial(1, offsets[i]);
+        hold_swap_trial(2, offsets[i]);
+      end
+
+      // COARSE_DELAY writes that reach the core just after a one- or two-cycle reset
+      foreach (delays[d]) begin
+        hold_delay_sweep(1, delays[d]);
+        hold_delay_sweep(2, delays[d]);
+      end
+
+      // Traffic behind the last reset, then the latency
+      hold_start(36 + k0);
+      wait_cycles(60);
+      hold_close(0);
+      hold_on = 0;
+      note($sformatf("%0d core resets: %0d cycles with %0d lane words against the idle codes, %0d differed, then %0d cycles against the model",
+                     hold_count, hold_total_idle, hold_total_words, hold_total_faults, hold_total_model));
+      measure_latency();
+    endtask
+
     function new(virtual dcal_bench_if bus);
       vif = bus;
       ahb = new(bus);
@@ -4786,6 +5162,7 @@
         "sat_hreset": run_sat_hreset();
         "sat_core_reset": run_sat_core_reset();
         "sat_enable": run_sat_enable();
+        "reset_hold": run_reset_hold();
         default: stop_failed({"unknown test ", test_name});
       endcase
       finish_run();
