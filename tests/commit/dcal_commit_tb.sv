`timescale 1ns/10fs

// CMD.CALIBRATE and CMD.CAPTURE placed at set distances from the LMS commit at 1.0 ns, on the testbench's classes
package dcal_commit_pkg;
  import dcal_model_pkg::*;
  import dcal_bench_pkg::*;

  // Distances k - c from the LMS commit, in input cycles
  localparam int DISTANCES [16] = '{-60, -32, -16, -8, -7, -6, -5, -4, -3, -2, -1, 0, 1, 2, 3, 4};

  // The bench looks for an address phase in the 50 ps after an hclk edge. An input cycle taken there leaves the
  // edge without a signature (DR37).
  localparam longint BAND_TICKS = 5000;

  class dcal_commit_bench extends dcal_bench;
    int trials = 2;
    real hclk_phase = 0.0;
    real hclk_drift_ps = 0.0;

    // Targets still to place, as a command index (0 CALIBRATE, 1 CAPTURE) and a distance index
    int target_command [$];
    int target_distance [$];

    // Answers by command and distance
    int error_seen [2][16];
    int okay_seen [2][16];
    int trial_count = 0;
    int frames_waited = 0;

    // The last rising hclk edge, in ticks
    longint hclk_ticks = -1;

    function new(virtual dcal_bench_if bus);
      super.new(bus);
      test_name = "commit";
      void'($value$plusargs("trials=%d", trials));
    endfunction

    function string command_name(int command);
      return command == 0 ? "CALIBRATE" : "CAPTURE";
    endfunction

    function bit [31:0] command_word(int command);
      return command == 0 ? CMD_CALIBRATE : CMD_CAPTURE;
    endfunction

    // Every hclk edge must come one period after the last, because the placement counts edges ahead
    function void hclk_rise();
      longint now;
      now = ticks_now();
      if (hclk_ticks >= 0 && now - hclk_ticks != hclk_period_ticks)
        stop_failed($sformatf("bench: hclk rose %0d ticks after its last edge, not %0d", now - hclk_ticks,
                              hclk_period_ticks));
      hclk_ticks = now;
    endfunction

    function longint floor_div(longint value, longint divisor);
      return (value >= 0) ? value / divisor : -((divisor - 1 - value) / divisor);
    endfunction

    // True where the model takes an input cycle in the time step of an hclk edge or in the 50 ps after it, the
    // band in which an edge has no signature
    function bit in_band(longint edge_ticks);
      longint after;
      after = edge_ticks - input_ticks - floor_div(edge_ticks - input_ticks, core_period_ticks) * core_period_ticks;
      return (core_period_ticks - after) % core_period_ticks <= BAND_TICKS;
    endfunction

    // Rising core_clk edge that takes input cycle m, in ticks. It comes three quarters of a period before the
    // model takes m.
    function longint rise_ticks(longint m);
      return input_ticks - 3 * core_period_ticks / 4 + (m - input_cycle) * core_period_ticks;
    endfunction

    // The address phase whose write is handed to the bridge in the core_clk cycle that ends with the rising
    // edge of input cycle k - 3, so that it is performed in input cycle k. Edges in the band of either the
    // address phase or the edge that starts the transfer two edges before are not taken.
    function bit find_edge(longint k, output longint address_ticks);
      longint handed_low;
      longint count;
      handed_low = rise_ticks(k - 4);
      count = floor_div(handed_low - 4 * hclk_period_ticks - hclk_ticks + hclk_period_ticks - 1, hclk_period_ticks);
      address_ticks = hclk_ticks + count * hclk_period_ticks;
      if (address_ticks + 4 * hclk_period_ticks >= handed_low + core_period_ticks) return 0;
      if (address_ticks - 2 * hclk_period_ticks <= ticks_now()) return 0;
      if (in_band(address_ticks) || in_band(address_ticks - 2 * hclk_period_ticks)) return 0;
      if (performed_cycle(real'(address_ticks) / 100000.0) != k)
        stop_failed($sformatf("bench: the hclk edge at %0d ticks does not perform in input cycle %0d", address_ticks,
                              k));
      return 1;
    endfunction

    // Input cycle of the commit of a pass on the capture of a given frame, with nothing pending before it
    function longint commit_of(longint frame);
      return frame * FRAME_CYCLES + (model.cap_lag > 5 ? model.cap_lag : 5) + 1037 + 4 * taps;
    endfunction

    // The first capture frame, and the first target in it, for which an hclk edge reaches the target's distance
    task automatic choose_pass(output longint frame, output int slot, output longint address_ticks);
      longint first;
      first = capture_start(frame_now()) + (frame_position() > 280 ? 1 : 0);
      for (longint f = first; f < first + 16; f++)
        foreach (target_command[i])
          if (find_edge(commit_of(f) + DISTANCES[target_distance[i]], address_ticks)) begin
            frame = f;
            slot = i;
            frames_waited += int'(f - first);
            return;
          end
      stop_failed($sformatf("bench: no hclk edge of 16 frames reaches any of the %0d distances left",
                            target_command.size()));
    endtask

    // One request against the commit of its own pass
    task automatic trial(input longint frame, input int slot, input longint address_ticks);
      int command;
      int index;
      longint got;
      longint commit;
      longint performed;
      longint start_ticks;
      bit accepted;
      real point;
      string answer;
      bit [31:0] frame_word;
      command = target_command[slot];
      index = target_distance[slot];
      target_command.delete(slot);
      target_distance.delete(slot);

      while (frame_now() < frame - 1) @(posedge vif.core_clk);
      request_capture(1, got);
      if (got != frame || capture_frame != frame)
        stop_failed($sformatf("bench: calibration for frame %0d took frame %0d", frame, got));
      wait_capture();
      commit = lms_commit_cycle();
      if (commit != commit_of(frame))
        stop_failed($sformatf("bench: LMS commit in input cycle %0d, expected %0d", commit, commit_of(frame)));

      // The transfer is started on the edge two before its address phase
      start_ticks = address_ticks - 2 * hclk_period_ticks;
      while (ticks_now() < start_ticks) @(posedge vif.hclk);
      if (ticks_now() != start_ticks) stop_failed("bench: a commit trial missed its starting hclk edge");
      request_while_running(command_word(command), accepted);
      if (longint'(ahb.address_time * 100000.0) != address_ticks)
        stop_failed("bench: a commit trial missed its address phase");
      performed = performed_cycle(ahb.address_time);
      if (performed - commit != DISTANCES[index])
        stop_failed($sformatf("bench: request performed %0d input cycles from the commit, placed at %0d",
                              performed - commit, DISTANCES[index]));

      // The placement is the bench's. A FRAME read right behind the request must have been performed in the
      // cycle that the same placement gives for it.
      read_reg(FRAME_ADDR, frame_word);
      if (frame_word != 32'(performed_cycle(ahb.address_time) % FRAME_CYCLES))
        mismatch($sformatf("FRAME read %0d, placed in input cycle %0d", frame_word,
                           performed_cycle(ahb.address_time)));

      answer = "ERROR";
      if (accepted) begin
        answer = "OKAY";
        okay_seen[command][index]++;
      end else error_seen[command][index]++;
      trial_count++;
      point = real'((address_ticks - rise_ticks(0)) % core_period_ticks) / 100000.0;
      note($sformatf("commit trial %0d: CMD.%s at k - c = %0d, address phase %0.3f ns after a core_clk rising edge, %s",
                     trial_count, command_name(command), DISTANCES[index], point, answer));
      settle_pass($sformatf("commit trial %0d", trial_count), 12);
    endtask

    function string answers(int command, int index);
      string text;
      text = "";
      if (error_seen[command][index] > 0) text = $sformatf("ERROR %0d", error_seen[command][index]);
      if (okay_seen[command][index] > 0)
        text = {text, text == "" ? "" : ", ", $sformatf("OKAY %0d", okay_seen[command][index])};
      if (text == "") text = "none";
      return text;
    endfunction

    function void print_table();
      $display("commit table: hclk phase %0.3f ns, drift %0.0f ps, %0d trials, %0d frames skipped to reach a distance",
               hclk_phase, hclk_drift_ps, trial_count, frames_waited);
      $display("commit table: %6s  %-6s  %-16s  %-16s", "k - c", "place", "CMD.CALIBRATE", "CMD.CAPTURE");
      foreach (DISTANCES[i]) begin
        string place;
        place = DISTANCES[i] < 0 ? "before" : (DISTANCES[i] == 0 ? "span" : "after");
        $display("commit table: %6d  %-6s  %-16s  %-16s", DISTANCES[i], place, answers(0, i), answers(1, i));
      end
    endfunction

    task automatic run_commit();
      fork
        begin
          #(1500.0 * 1000.0);
          stop_failed("watchdog after 1500 us");
        end
      join_none
      setup(8'h70, 8'h8F, 0);
      stream_mode = RANDOM;
      valid_percent = 95;
      fine_dac_mismatch();
      loop_on = 1;
      write_reg(LAG_ADDR, LOOP_LAG);
      write_reg(STEP_ADDR, {19'h0, 5'd2, 3'b000, 5'd4});
      wait_frames(2);

      for (int n = 0; n < trials; n++)
        foreach (DISTANCES[i])
          for (int command = 0; command < 2; command++) begin
            target_command.push_back(command);
            target_distance.push_back(i);
          end

      while (target_command.size() > 0) begin
        longint frame;
        int slot;
        longint address_ticks;
        choose_pass(frame, slot, address_ticks);
        trial(frame, slot, address_ticks);
      end

      check_shadow("the commit trials");
      check_active("the commit trials");
      check_counts();
      print_table();

      wait_cycles(40);
      if (checked_cycles < 100) mismatch($sformatf("only %0d output cycles checked", checked_cycles));
      if (model.unknown_reads != 0) mismatch($sformatf("bench read %0d unloaded table words", model.unknown_reads));
      foreach (DISTANCES[i])
        for (int command = 0; command < 2; command++)
          if (error_seen[command][i] + okay_seen[command][i] != trials)
            mismatch($sformatf("CMD.%s at %0d: %0d trials, expected %0d", command_name(command), DISTANCES[i],
                               error_seen[command][i] + okay_seen[command][i], trials));
      note($sformatf("%0d output cycles checked, %0d transfers, %0d ERROR responses", checked_cycles,
                     ahb.transfer_count, ahb.error_count));
      if (fail_count != 0 || ahb.fault_count != 0)
        stop_failed($sformatf("%0d mismatches, %0d bus faults", fail_count, ahb.fault_count));
      $display("BENCH PASS");
      $finish;
    endtask
  endclass
endpackage

// Clocks, the design and the bench's sampling calls, as in the testbench's top module, at 1.0 ns only
module dcal_commit_tb;
  import dcal_bench_pkg::*;
  import dcal_commit_pkg::*;

  localparam real GRID_START = 0.030;
  localparam real TICKS_PER_NS = 100000.0;
  localparam real CORE_PERIOD = 1.0;
  dcal_commit_bench bench;

  dcal_bench_if bus ();

  logic        core_clk = 0;
  logic        hclk = 0;
  logic        core_rst_n = 0;
  logic [63:0] smp_data = 0;
  logic        smp_valid = 0;
  logic [47:0] obs_data = 0;
  logic        obs_valid = 0;
  logic        hresetn = 0;
  logic        hsel = 0;
  logic [15:0] haddr = 0;
  logic [1:0]  htrans = 0;
  logic        hwrite = 0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = 0;
  logic        hready_low = 0;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire  [15:0] c0_data;
  wire  [15:0] c1_data;
  wire  [27:0] f0_data;
  wire  [27:0] f1_data;
  wire  [3:0]  dac_ck;
  wire  [15:0] scan_out;

  wire hready = hready_low ? 1'b0 : hreadyout;

  dcal dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .smp_data(smp_data), .smp_valid(smp_valid), .obs_data(obs_data), .obs_valid(obs_valid),
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite),
    .hsize(hsize), .hwdata(hwdata), .hready(hready), .hrdata(hrdata), .hreadyout(hreadyout), .hresp(hresp),
    .c0_data(c0_data), .c1_data(c1_data), .f0_data(f0_data), .f1_data(f1_data), .dac_ck(dac_ck),
    .scan_clk(1'b0), .scan_mode(1'b0), .scan_en(1'b0), .scan_in(16'h0), .scan_out(scan_out)
  );

  // Drive values reach the design on the bench's grid, 30 ps after each multiple of 100 ps
  initial begin
    #(GRID_START);
    forever begin
      core_rst_n = bus.core_rst_n;
      smp_data = bus.smp_data;
      smp_valid = bus.smp_valid;
      obs_data = bus.obs_data;
      obs_valid = bus.obs_valid;
      hresetn = bus.hresetn;
      hsel = bus.hsel;
      haddr = bus.haddr;
      htrans = bus.htrans;
      hwrite = bus.hwrite;
      hsize = bus.hsize;
      hwdata = bus.hwdata;
      hready_low = bus.hready_low;
      #(0.1);
    end
  end

  // True where an edge at the phase plus a multiple of the half period falls on the start plus a multiple of the step
  function automatic bit hclk_meets(longint phase, longint half, longint start, longint step);
    longint common;
    longint other;
    common = half;
    other = step;
    while (other != 0) begin
      longint rest;
      rest = common % other;
      common = other;
      other = rest;
    end
    return (phase - start) % common == 0;
  endfunction

  // core_clk edges fall on multiples of 500 ps. hclk must stay off them and off the grid for the whole run.
  initial begin
    real phase = 0.371;
    real drift_ps = 4.0;
    real half;
    longint phase_ticks;
    longint half_ticks;
    void'($value$plusargs("hclk_phase_ns=%f", phase));
    void'($value$plusargs("hclk_drift_ps=%f", drift_ps));
    half = (4.0 + drift_ps / 1000.0) / 2.0;
    phase_ticks = longint'(phase * TICKS_PER_NS);
    half_ticks = longint'(half * TICKS_PER_NS);
    if (drift_ps > 36.0 || drift_ps < -36.0 || real'(half_ticks) - half * TICKS_PER_NS > 0.1 ||
        half * TICKS_PER_NS - real'(half_ticks) > 0.1 || hclk_meets(phase_ticks, half_ticks, 0, 50000) ||
        hclk_meets(phase_ticks, half_ticks, longint'(GRID_START * TICKS_PER_NS), 10000)) begin
      $display("BENCH FAIL: hclk phase %0.5f ns with a drift of %0.1f ps is refused", phase, drift_ps);
      $error("dcal_commit_tb: hclk phase or drift refused");
      $finish;
    end

    bench = new(bus);
    bench.core_period = CORE_PERIOD;
    bench.core_period_ticks = 100000;
    bench.core_offset_ticks = 0;
    bench.hclk_period_ticks = 2 * half_ticks;
    bench.hclk_phase = phase;
    bench.hclk_drift_ps = drift_ps;
    fork
      bench.run_commit();
      begin
        #(phase);
        forever #(half) hclk = ~hclk;
      end
    join_none
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  always @* bus.core_clk = core_clk;
  always @* bus.hclk = hclk;
  always @* bus.core_clk_pin = core_clk;
  always @* bus.hclk_pin = hclk;

  always @(posedge core_clk) bench.core_edge(core_rst_n);

  always @(negedge core_clk) begin
    #(CORE_PERIOD / 4.0);
    bench.cycle_work(c0_data, c1_data, f0_data, f1_data, dac_ck);
  end

  always @(posedge core_clk) begin
    #(CORE_PERIOD / 4.0);
    bench.high_phase(dac_ck);
  end

  always @(posedge hclk) begin
    bench.ahb.hclk_edge();
    bench.hclk_rise();
  end

  always @(negedge hclk) bench.ahb.monitor(hrdata, hreadyout, hresp);

endmodule
