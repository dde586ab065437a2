`timescale 1ns/10fs

// Classes of the DCAL testbench: bus master and the bench with its runs
package dcal_bench_pkg;
  import dcal_model_pkg::*;

  // Register map
  localparam bit [15:0] ID_ADDR = 16'h0000;
  localparam bit [15:0] CTRL_ADDR = 16'h0004;
  localparam bit [15:0] CMD_ADDR = 16'h0008;
  localparam bit [15:0] STATUS_ADDR = 16'h000C;
  localparam bit [15:0] DELAY_ADDR = 16'h0010;
  localparam bit [15:0] LAG_ADDR = 16'h0014;
  localparam bit [15:0] STEP_ADDR = 16'h0018;
  localparam bit [15:0] COUNT_ADDR = 16'h001C;
  localparam bit [15:0] FRAME_ADDR = 16'h0020;
  localparam bit [15:0] TABLE_BASE = 16'h1000;
  localparam bit [15:0] SHADOW_TAP_BASE = 16'h2000;
  localparam bit [15:0] SHADOW_OFS_BASE = 16'h2080;
  localparam bit [15:0] ACTIVE_TAP_BASE = 16'h2100;
  localparam bit [15:0] ACTIVE_OFS_BASE = 16'h2180;
  localparam bit [15:0] CAP_OBS_BASE = 16'h4000;
  localparam bit [15:0] CAP_REF_BASE = 16'h5000;

  localparam bit [31:0] CMD_COMMIT = 32'h1;
  localparam bit [31:0] CMD_CAPTURE = 32'h2;
  localparam bit [31:0] CMD_CALIBRATE = 32'h4;

  localparam int ST_CAP_BUSY = 0;
  localparam int ST_LMS_BUSY = 1;
  localparam int ST_PENDING = 2;
  localparam int ST_LMS_OWNS = 3;
  localparam int ST_CAP_VALID = 4;
  localparam int ST_ABORTED = 5;

  // Responses and expectations
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int LOST = 2;
  localparam int EITHER = 3;
  localparam int AUTO = 4;

  // Stimulus modes
  localparam int NEUTRAL = 0;
  localparam int RANDOM = 1;
  localparam int SINE = 2;

  // The receiver returns the error of output cycle c on the edge of input cycle c + OBS_LAG
  localparam int OBS_LAG = 3;
  localparam int LOOP_LAG = 9 + OBS_LAG;

  // Bus master
  localparam real DRIVE_DELAY = 0.5;
  localparam int MAX_LIST = 64;
  localparam int WAIT_LIMIT = 200;

  // One trial of the short core reset sweep, kept until its effects are read back
  class dcal_reset_trial;
    int          variant;
    int          length_index;
    int          start;
    int          low_cycles;
    bit [15:0]   register;
    bit [31:0]   written;
    bit [31:0]   register_bits;
    bit [31:0]   register_reset;
    bit [15:0]   word_addr;
    bit [31:0]   word_before;
    bit [31:0]   word_reset;
    int          resets_before;
    bit          reset_seen;
    int          write_status;
    int          read_status;
    bit [31:0]   read_data;
  endclass

  // AHB-Lite master: pipelined transfer lists and a protocol monitor
  class dcal_ahb_master;
    virtual dcal_bench_if vif;

    bit          list_write [MAX_LIST];
    logic [15:0] list_addr [MAX_LIST];
    logic [31:0] list_wdata [MAX_LIST];
    logic [2:0]  list_size [MAX_LIST];
    int          list_status [MAX_LIST];
    logic [31:0] list_rdata [MAX_LIST];
    int          list_length = 0;

    bit      start_now = 0;
    realtime address_time = 0;
    int      address_count = 0;
    int      transfer_count = 0;
    int      error_count = 0;
    int      fault_count = 0;
    bit      in_data_phase = 0;

    bit previous_first_error = 0;
    bit previous_valid = 0;
    int reset_low_edges = 0;
    bit monitor_on = 0;
    bit trace = 0;

    // Slave outputs as the top module sampled them at the last falling hclk edge
    logic [31:0] slave_rdata = 0;
    logic        slave_ready = 1;
    logic        slave_resp = 0;

    function new(virtual dcal_bench_if bus);
      vif = bus;
      trace = $test$plusargs("trace_ahb");
    endfunction

    function void fault(string text);
      fault_count++;
      $display("MISMATCH ahb at %0.3f ns: %s", $realtime, text);
      if (fault_count >= 8) begin
        $display("BENCH FAIL: too many bus faults");
        $error("dcal_tb: too many bus faults");
        $finish;
      end
    endfunction

    function void clear_list();
      list_length = 0;
    endfunction

    function void add(bit write, logic [15:0] addr, logic [31:0] wdata, logic [2:0] size = 3'd2);
      list_write[list_length] = write;
      list_addr[list_length] = addr;
      list_wdata[list_length] = wdata;
      list_size[list_length] = size;
      list_status[list_length] = LOST;
      list_rdata[list_length] = 'x;
      list_length++;
    endfunction

    // A master in reset drives IDLE, and hwdata 0 when its data register shares that reset
    bit clear_wdata = 1;
    logic [31:0] wdata_q = 0;

    function void set_hresetn(bit value);
      vif.hresetn = value;
      if (!value) begin
        vif.hsel = 0;
        vif.htrans = 2'b00;
        if (clear_wdata) vif.hwdata = 32'h0;
      end
    endfunction

    function void drive_address(int index);
      if (!vif.hresetn) return;
      vif.hsel = 1;
      vif.haddr = list_addr[index];
      vif.htrans = 2'b10;
      vif.hwrite = list_write[index];
      vif.hsize = list_size[index];
    endfunction

    function void drive_idle();
      vif.hsel = 0;
      vif.htrans = 2'b00;
    endfunction

    function void drive_wdata(logic [31:0] data);
      wdata_q = data;
      if (vif.hresetn || !clear_wdata) vif.hwdata = data;
    endfunction

    // Runs the list back to back, the next address phase in the current data phase
    task automatic run_list();
      int next;
      int current;
      int waited;
      bit ready;
      bit response;
      logic [31:0] read_data;
      next = 0;
      current = -1;
      waited = 0;
      if (!start_now) begin
        @(posedge vif.hclk);
        #(DRIVE_DELAY);
      end
      if (!vif.hresetn) return;
      drive_address(0);
      forever begin
        @(negedge vif.hclk);
        #(0.1);
        ready = vif.hready_low ? 1'b0 : slave_ready;
        response = slave_resp;
        read_data = slave_rdata;
        if (trace) $display("MASTER %0.2f sample ready %b response %b current %0d", $realtime, ready, response, current);
        @(posedge vif.hclk);
        if (!vif.hresetn) begin
          drive_idle();
          in_data_phase = 0;
          return;
        end
        if (!ready) begin
          waited++;
          if (waited > WAIT_LIMIT) begin
            fault($sformatf("transfer to %h never completed", list_addr[current < 0 ? 0 : current]));
            drive_idle();
            in_data_phase = 0;
            return;
          end
          continue;
        end
        waited = 0;
        if (current >= 0) begin
          list_status[current] = response ? ERROR : OKAY;
          list_rdata[current] = read_data;
          transfer_count++;
          if (response) error_count++;
        end
        if (next < list_length) begin
          current = next;
          next++;
          address_time = $realtime;
          address_count++;
          in_data_phase = 1;
          #(DRIVE_DELAY);
          drive_wdata(list_write[current] ? list_wdata[current] : 32'h0);
          if (next < list_length) drive_address(next);
          else drive_idle();
        end else begin
          in_data_phase = 0;
          return;
        end
      end
    endtask

    // Returns a given time after the next address phase is taken
    task automatic after_address(input real delay);
      int count_before;
      count_before = address_count;
      while (address_count == count_before) #(0.05);
      while ($realtime < address_time + delay) #(0.05);
    endtask

    function void hclk_edge();
      if (!vif.hresetn) reset_low_edges++;
      else reset_low_edges = 0;
    endfunction

    // Slave outputs in the middle of each hclk cycle
    function void monitor(logic [31:0] hrdata, logic hreadyout, logic hresp);
      slave_rdata = hrdata;
      slave_ready = hreadyout;
      slave_resp = hresp;
      if (trace) $display("AHB %0.2f rst %b sel %b trans %b addr %h ready %b hreadyout %b hresp %b hrdata %h data_phase %b",
                          $realtime, vif.hresetn, vif.hsel, vif.htrans, vif.haddr, !vif.hready_low, slave_ready,
                          slave_resp, slave_rdata, in_data_phase);
      if (!monitor_on) return;
      if (!vif.hresetn && reset_low_edges >= 3) begin
        if (slave_ready !== 1'b1 || slave_resp !== 1'b0 || slave_rdata !== 32'h0)
          fault($sformatf("front end in reset drives hreadyout %b hresp %b hrdata %h", slave_ready, slave_resp,
                          slave_rdata));
      end else if (vif.hresetn && previous_valid) begin
        if ($isunknown(slave_ready) || $isunknown(slave_resp)) fault("unknown hreadyout or hresp");
        if (previous_first_error && !(slave_resp === 1'b1 && slave_ready === 1'b1))
          fault($sformatf("ERROR response second cycle has hresp %b hreadyout %b", slave_resp, slave_ready));
        if (!previous_first_error && slave_resp === 1'b1 && slave_ready === 1'b1)
          fault("ERROR response without its first cycle");
        if (!in_data_phase && !(slave_ready === 1'b1 && slave_resp === 1'b0))
          fault($sformatf("no transfer in data phase but hreadyout %b hresp %b", slave_ready, slave_resp));
      end
      previous_first_error = vif.hresetn && slave_resp === 1'b1 && slave_ready === 1'b0;
      previous_valid = vif.hresetn && reset_low_edges == 0;
    endfunction
  endclass


  class dcal_bench;
    virtual dcal_bench_if vif;
    dcal_ahb_master ahb;
    real core_period = 1.0;
    real scan_period = 10.0;
    bit trace_lanes = 0;

    // Clock schedule in ticks of 10 fs: core_clk rises at the offset plus an odd multiple of its half period and
    // falls at the offset plus an even one
    longint core_period_ticks = 100000;
    longint core_offset_ticks = 0;
    longint hclk_period_ticks = 400000;

    // Run selection
    string test_name = "workload";
    int seed = 1;
    int max_errors = 8;
    bit [31:0] rng_state = 32'h2545_F491;
    bit [31:0] filler_state = 32'h6C07_8965;

    // Model and run state
    dcal_model model;
    int taps = 6;
    int k0 = 2;
    longint edge_count = 0;
    bit core_up = 0;
    int core_resets = 0;
    int reset_age = -8;
    bit checks_on = 0;
    int fail_count = 0;
    longint checked_cycles = 0;
    longint enabled_since = 0;
    int longest_transfer = 0;
    int latency_figure = -1;

    // Stimulus state
    int stream_mode = NEUTRAL;
    int quiet_depth = 0;
    int code_low = 8'h70;
    int code_high = 8'h8F;
    int special_codes [8];
    int special_count = 0;
    int special_percent = 0;
    int valid_percent = 100;
    real sine_phase = 0.0;
    bit [63:0] drive_data = 0;
    bit        drive_valid = 0;
    bit [47:0] drive_obs = 0;
    bit        drive_obs_valid = 0;

    // Impulse measurement
    int      impulse_request = -1;
    bit      impulse_watch = 0;
    longint  impulse_cycle = -1;
    longint  impulse_coarse_cycle = -1;
    int      impulse_coarse_phase = 0;
    longint  impulse_fine_cycle = -1;
    int      impulse_fine_phase = 0;
    int      quiet_fine [4];

    // DAC and receiver model
    int  coarse_true [4][256];
    real dac_gain [4];
    real dac_frac [4];
    real dac_offset [4];
    bit  loop_on = 0;
    real previous_fine = 0.0;
    bit [47:0] obs_pipe [16];
    bit        obs_pipe_valid [16];
    longint    obs_pipe_cycle [16];
    int  obs_drop_percent = 6;
    real error_power = 0.0;
    longint error_count = 0;
    bit  sum_check_on = 0;
    longint sum_checked = 0;

    // Throughput window
    bit     rate_on = 0;
    longint rate_first_input = -1;
    longint rate_last_input = -1;
    longint rate_first_output = -1;
    longint rate_last_output = -1;
    longint rate_samples = 0;

    // Swaps whose frame is open, captures in flight, and a shadow whose words the bench can't know
    dcal_candidate pending [$];
    bit     shadow_open = 0;
    bit     current_live = 1;
    longint software_swap_frame = -1;
    longint capture_frame = -1;
    bit     capture_calibrate = 0;
    bit     capture_done = 0;
    bit     auto_spawn = 0;

    // Output cycles that must all be checked, around a swap
    longint window_first = -1;
    longint window_last = -1;
    int window_checked = 0;

    // Lane clock expectation, and the rising edges at which the top module checked lane timing
    longint lane_unsure_until = 0;
    bit     scan_hold = 0;
    longint lane_edges_checked = 0;
    logic [3:0] lane_seen = 0;

    // The last input cycle that the model took on core_clk, and its time in ticks
    longint input_cycle = -1;
    longint input_ticks = 0;

    // Bench copy of the core reset synchronizer, and the time at which the last reset pulse ended
    logic sync_first = 0;
    logic sync_second = 0;
    realtime core_release_time = 0;
    realtime core_release_due = 0;
    int reset_copy_ahead = 0;

    // Utilities

    function bit [31:0] random32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 17;
      rng_state ^= rng_state << 5;
      return rng_state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    // Inputs driven before the core reset is released come from a stream of their own. A random start state can
    // add a clock edge at time 0, and that edge must not shift the stimulus of the cycles after reset.
    function bit [31:0] filler32();
      filler_state ^= filler_state << 13;
      filler_state ^= filler_state >> 17;
      filler_state ^= filler_state << 5;
      return filler_state;
    endfunction

    function void mismatch(string text);
      fail_count++;
      $display("MISMATCH [%s] cycle %0d at %0.3f ns: %s", test_name, model.cycle, $realtime, text);
      if (fail_count >= max_errors) stop_failed("too many mismatches");
    endfunction

    function void stop_failed(string reason);
      $display("BENCH FAIL: %s", reason);
      $error("dcal_tb %s: %s", test_name, reason);
      $finish;
    endfunction

    function void note(string text);
      $display("[%s %0.1f ns] %s", test_name, $realtime, text);
    endfunction

    task automatic wait_cycles(int count);
      repeat (count) @(posedge vif.core_clk);
    endtask

    task automatic wait_hclk(int count);
      repeat (count) @(posedge vif.hclk);
    endtask

    // The time in ticks of 10 fs. Verilator 5.046 takes $realtime as whole ns inside a product, so it is copied first.
    function longint ticks_now();
      realtime now;
      now = $realtime;
      return longint'(now * 100000.0);
    endfunction

    function real hclk_period();
      return real'(hclk_period_ticks) / 100000.0;
    endfunction

    // The nearest whole number of core_clk cycles to a given time
    function int cycles_in(real time_ns);
      longint time_ticks;
      time_ticks = longint'(time_ns * 100000.0);
      return int'((time_ticks + core_period_ticks / 2) / core_period_ticks);
    endfunction

    // Whole core_clk cycles that last at least a given time
    function int cycles_covering(real time_ns);
      longint time_ticks;
      time_ticks = longint'(time_ns * 100000.0);
      return int'((time_ticks + core_period_ticks - 1) / core_period_ticks);
    endfunction

    function longint frame_now();
      return model.cycle < 0 ? -1 : model.cycle / FRAME_CYCLES;
    endfunction

    function int frame_position();
      return model.cycle < 0 ? -1 : int'(model.cycle % FRAME_CYCLES);
    endfunction

    // Waits until the input cycle lies in [low, high] of a frame
    task automatic wait_position(int low, int high);
      forever begin
        @(posedge vif.core_clk);
        if (core_up && frame_position() >= low && frame_position() <= high) break;
      end
    endtask

    // The last frame position from which a number of transfers still end before the boundary. Transfers take
    // hclk cycles, so their length in input cycles is taken from the longest one of the run so far.
    function int frame_room(int transfers, int position);
      int room;
      room = FRAME_CYCLES - 16 - transfers * longest_transfer;
      return room < position ? room : position;
    endfunction

    task automatic wait_frames(int count);
      longint target;
      target = frame_now() + count;
      while (frame_now() < target) @(posedge vif.core_clk);
    endtask

    // Level tables and DACs

    // True coarse levels: offset, gain error and a small INL that differ per phase
    function void build_dacs();
      int offsets [4] = '{23, -17, 41, -33};
      int gain_ppm [4] = '{1800, -1200, 900, -2400};
      for (int j = 0; j < 4; j++)
        for (int c = 0; c < 256; c++) begin
          int ideal;
          int inl;
          ideal = (c - 128) * 256;
          inl = int'(((j * 7919 + c * 104729) ^ (c * 31)) % 19) - 9;
          coarse_true[j][c] = ideal + 128 + offsets[j] + (ideal / 1000) * gain_ppm[j] / 1000 + inl;
        end
      fine_dac_ideal();
    endfunction

    function void fine_dac_ideal();
      for (int q = 0; q < 4; q++) begin
        dac_gain[q] = 1.0;
        dac_frac[q] = 0.0;
        dac_offset[q] = 0.0;
      end
    endfunction

    function void fine_dac_mismatch();
      dac_gain[0] = 1.030;
      dac_gain[1] = 0.980;
      dac_gain[2] = 1.015;
      dac_gain[3] = 0.990;
      dac_frac[0] = 0.00;
      dac_frac[1] = 0.10;
      dac_frac[2] = 0.05;
      dac_frac[3] = 0.15;
      dac_offset[0] = 6.0;
      dac_offset[1] = -4.0;
      dac_offset[2] = 3.0;
      dac_offset[3] = -7.0;
    endfunction

    // Shadow set that cancels the fine DACs. Each fine output also leaks a fraction of the previous sample's output,
    // so a phase needs one more tap than the phase earlier it to undo that leak. The sweep runs round the phases a
    // few times because phase 0 leaks from phase 3 of the cycle earlier. Taps beyond TAPS are dropped, which costs
    // nothing at six taps while phase 0 has no fractional delay.
    function dcal_set dac_solution();
      real response [4][MAX_TAPS];
      real constant [4];
      dcal_set set;
      for (int q = 0; q < 4; q++) begin
        constant[q] = 0.0;
        for (int j = 0; j < MAX_TAPS; j++) response[q][j] = 0.0;
      end
      for (int sweep = 0; sweep < 4; sweep++)
        for (int q = 0; q < 4; q++) begin
          int earlier;
          real scale;
          real leak;
          earlier = (q + 3) % 4;
          scale = dac_gain[q] * (1.0 - dac_frac[q]);
          leak = dac_gain[q] * dac_frac[q];
          for (int j = 0; j < MAX_TAPS; j++)
            response[q][j] = ((j == 0 ? 1.0 : 0.0) - (j > 0 ? leak * response[earlier][j - 1] : 0.0)) / scale;
          constant[q] = -(dac_offset[q] + leak * constant[earlier]) / scale;
        end

      set = new;
      for (int q = 0; q < 4; q++) begin
        for (int k = 0; k < MAX_TAPS; k++)
          set.tap[q][k] = (k >= k0 && k < taps) ? $rtoi($floor(response[q][k - k0] * 1024.0 * 256.0 + 0.5)) : 0;
        set.ofs[q] = $rtoi($floor(constant[q] * 256.0 + 0.5));
      end
      return set;
    endfunction

    function bit [31:0] table_image(int phase, int code);
      bit [31:0] word;
      word = random32();
      word[16:0] = 17'(coarse_true[phase][code]);
      return word;
    endfunction

    // Stimulus

    function int neutral_sample(int lane);
      int phase;
      phase = (lane + model.delay) % 4;
      if (!model.table_known[phase][8'h80]) return 0;
      return int'(sext(longint'(model.table_word[phase][8'h80]), 17));
    endfunction

    function int sample_of_code(int code);
      return int'($signed(16'({8'(code ^ 8'h80), 8'(random32())})));
    endfunction

    function int random_sample();
      int code;
      if (special_count > 0 && random_range(0, 99) < special_percent)
        code = special_codes[random_range(0, special_count - 1)];
      else
        code = random_range(code_low, code_high);
      return sample_of_code(code);
    endfunction

    function int impulse_sample(int lane);
      int phase;
      int sample;
      phase = (lane + model.delay) % 4;
      sample = 256 + 77 + 13 * lane;
      if (sample == int'(sext(longint'(model.table_word[phase][8'h81]), 17))) sample++;
      return sample;
    endfunction

    function void drive_inputs();
      int sample [4];
      bit valid;
      int mode;
      int slot;
      mode = (quiet_depth > 0) ? NEUTRAL : stream_mode;
      valid = 1;
      for (int p = 0; p < 4; p++) sample[p] = neutral_sample(p);
      if (!core_up) begin
        for (int p = 0; p < 4; p++) sample[p] = int'(filler32() & 16'hFFFF);
        valid = filler32() & 1;
      end else if (mode == RANDOM) begin
        valid = random_range(0, 99) < valid_percent;
        for (int p = 0; p < 4; p++) sample[p] = random_sample();
      end else if (mode == SINE) begin
        for (int p = 0; p < 4; p++) begin
          real value;
          value = 0.85 * $sin(sine_phase) + 0.08 * $sin(3.7 * sine_phase + 1.0);
          value = value * real'(code_high - code_low) * 128.0;
          sample[p] = $rtoi(value) + random_range(-40, 40);
          sine_phase += 0.0613;
        end
      end
      if (core_up && impulse_request >= 0 && mode == NEUTRAL) begin
        if (impulse_request < 4) sample[impulse_request] = impulse_sample(impulse_request);
        else valid = 0;
        impulse_cycle = model.cycle + 1;
        impulse_coarse_cycle = -1;
        impulse_fine_cycle = -1;
        for (int q = 0; q < 4; q++) quiet_fine[q] = model.active.ofs[q];
        impulse_watch = 1;
        impulse_request = -1;
      end
      for (int p = 0; p < 4; p++) drive_data[16*p +: 16] = 16'(sample[p]);
      drive_valid = valid;
      vif.smp_data = drive_data;
      vif.smp_valid = drive_valid;

      slot = int'((model.cycle + 1) % 16);
      if (core_up && obs_pipe_cycle[slot] == model.cycle + 1) begin
        drive_obs = obs_pipe[slot];
        drive_obs_valid = obs_pipe_valid[slot];
      end else if (!core_up) begin
        drive_obs = {filler32(), filler32()};
        drive_obs_valid = 0;
      end else begin
        drive_obs = {random32(), random32()};
        drive_obs_valid = 0;
      end
      vif.obs_data = drive_obs;
      vif.obs_valid = drive_obs_valid;
    endfunction

    // Per-cycle work

    function void cycle_work(logic [15:0] c0, logic [15:0] c1, logic [27:0] f0, logic [27:0] f1, logic [3:0] ck);
      take_lanes(c0, c1, f0, f1, ck);
      if (trace_lanes) $display("LANES %0.2f cycle %0d ck %b c0 %h c1 %h f0 %h f1 %h en %b unsure %0d", $realtime,
                                model.cycle, ck, c0, c1, f0, f1, model.lane_en, lane_unsure_until - edge_count);
      if (!sync_second) begin
        if (core_up) begin
          core_up = 0;
          core_resets++;
          reset_age = 0;
          core_reset_seen();
        end else reset_age++;
      end else if (!core_up) begin
        core_up = 1;
        core_reset_seen();
      end else begin
        model.take_cycle(drive_data, drive_valid, drive_obs, drive_obs_valid);
        capture_progress();
        if (!scan_hold) begin
          input_cycle = model.cycle;
          input_ticks = ticks_now();
        end
      end
      if (checks_on) begin
        check_lane_clocks();
        check_outputs();
      end
      if (core_up) begin
        receiver();
        watch_impulse();
      end
      drive_inputs();
    endfunction

    function void core_reset_seen();
      model.reset();
      pending.delete();
      current_live = 1;
      software_swap_frame = -1;
      capture_frame = -1;
      capture_calibrate = 0;
      auto_spawn = 0;
      enabled_since = 0;
      for (int i = 0; i < 16; i++) obs_pipe_cycle[i] = -100;
    endfunction

    function void check_lane_clocks();
      logic [3:0] expected;
      if (edge_count < lane_unsure_until) return;
      if (!core_up && reset_age < 3) return;
      expected = scan_hold ? 4'b0000 : (core_up ? model.lane_en : 4'b1111);
      if (lane_clock !== expected)
        mismatch($sformatf("dac_ck %b while core_clk is low, lane enables %b", lane_clock, expected));
    endfunction

    function bit fine_equal(bit [27:0] f0, bit [27:0] f1);
      if (lane_seen[2] === 1'b1 && lane_f0 !== f0) return 0;
      if (lane_seen[3] === 1'b1 && lane_f1 !== f1) return 0;
      return 1;
    endfunction

    function void check_outputs();
      bit [15:0] c0;
      bit [15:0] c1;
      bit [27:0] f0;
      bit [27:0] f1;
      bit current_ok;
      int live_count;
      longint c;
      // In scan mode the launch flops still run on the core tree, so every lane is compared
      lane_seen = scan_hold ? 4'b1111 : lane_clock;
      if (!core_up) begin
        if (reset_age < 2) return;
        if (lane_seen[0] === 1'b1 && lane_c0 !== 16'h8080) mismatch($sformatf("C0 %h in reset", lane_c0));
        if (lane_seen[1] === 1'b1 && lane_c1 !== 16'h8080) mismatch($sformatf("C1 %h in reset", lane_c1));
        if (lane_seen[2] === 1'b1 && lane_f0 !== 28'h0) mismatch($sformatf("F0 %h in reset", lane_f0));
        if (lane_seen[3] === 1'b1 && lane_f1 !== 28'h0) mismatch($sformatf("F1 %h in reset", lane_f1));
        return;
      end

      c = model.cycle;
      if (c >= 9 && (c - 9) % FRAME_CYCLES == 0) frame_begin((c - 9) / FRAME_CYCLES);

      model.lanes(c, model.active, c0, c1, f0, f1);
      if (lane_seen[0] === 1'b1 && lane_c0 !== c0) mismatch($sformatf("C0 %h, model %h", lane_c0, c0));
      if (lane_seen[1] === 1'b1 && lane_c1 !== c1) mismatch($sformatf("C1 %h, model %h", lane_c1, c1));

      // Fine lanes against the active set and every set that may have been swapped in
      current_ok = fine_equal(f0, f1);
      live_count = 0;
      foreach (pending[i]) begin
        if (pending[i].live) begin
          bit [15:0] other_c0;
          bit [15:0] other_c1;
          bit [27:0] other_f0;
          bit [27:0] other_f1;
          model.lanes(c, pending[i].active, other_c0, other_c1, other_f0, other_f1);
          if (other_f0 !== f0 || other_f1 !== f1) pending[i].distinguished = 1;
          pending[i].live = fine_equal(other_f0, other_f1);
          if (pending[i].live) live_count++;
        end
      end
      current_live = current_live && current_ok;
      if (!current_live && live_count == 0) begin
        mismatch($sformatf("F0 %h F1 %h, model %h %h (frame %0d, %0d open swaps)",
                           lane_f0, lane_f1, f0, f1, (c - 9) / FRAME_CYCLES, pending.size()));
        current_live = 1;
      end else if (!current_live && live_count == 1) begin
        foreach (pending[i])
          if (pending[i].live) begin
            install(i, (c - 9) / FRAME_CYCLES);
            break;
          end
      end
      if (current_ok) checked_cycles++;
      if (current_ok && c >= window_first && c <= window_last && lane_seen === 4'b1111) window_checked++;
      count_rate(c, current_ok || live_count > 0);

      if (c >= 9 && (c - 9) % FRAME_CYCLES == FRAME_CYCLES - 1) frame_end((c - 9) / FRAME_CYCLES);
    endfunction

    // The FIR moves to frame k in output cycle 512k + 9
    function void frame_begin(longint k);
      if (model.commit_pending && software_swap_frame >= 0 && k >= software_swap_frame) begin
        model.swap();
        software_swap_frame = -1;
      end
      current_live = 1;
      foreach (pending[i]) begin
        if (k >= pending[i].first_frame) begin
          if (!pending[i].computed) compute_candidate(pending[i]);
          pending[i].live = 1;
        end else pending[i].live = 0;
        pending[i].distinguished = 0;
      end
    endfunction

    function void frame_end(longint k);
      int live_count;
      live_count = 0;
      foreach (pending[i]) if (pending[i].live) live_count++;
      // Several sets the outputs could not tell apart: take the first with its active set
      if (!current_live && live_count > 1) begin
        foreach (pending[i])
          if (pending[i].live) begin
            note("open swaps gave the same outputs; the shadow read settles which one");
            install(i, k);
            break;
          end
      end
      foreach (pending[i]) begin
        if (pending[i].kind == SOFTWARE_SWAP && k >= pending[i].first_frame + 1) begin
          if (pending[i].active.same(model.active)) begin
            install(i, k);
            break;
          end
          mismatch($sformatf("software commit near boundary %0d never swapped", pending[i].first_frame));
          pending.delete(i);
          break;
        end
      end
    endfunction

    function void compute_candidate(dcal_candidate candidate);
      model.capture(candidate.capture_frame, model.cap_lag);
      candidate.shadow = model.lms_result(candidate.base);
      candidate.active = model.rounded(candidate.shadow);
      candidate.computed = 1;
    endfunction

    function void install(int index, longint k);
      dcal_candidate chosen;
      chosen = pending[index];
      if (chosen.kind == SOFTWARE_SWAP) begin
        model.swap();
        pending.delete(index);
        note($sformatf("software commit swapped at frame %0d", k));
      end else begin
        model.capture(chosen.capture_frame, model.cap_lag);
        model.lms_install(chosen.shadow);
        for (int i = pending.size() - 1; i >= 0; i--)
          if (pending[i].kind == LMS_SWAP) pending.delete(i);
        note($sformatf("LMS pass on frame %0d swapped at frame %0d", chosen.capture_frame, k));
        if (auto_spawn) for (int f = 0; f < 3; f++) add_lms_candidate(k + f, k + f + 2);
      end
      current_live = 1;
    endfunction

    function void add_lms_candidate(longint frame, longint first);
      dcal_candidate candidate;
      candidate = new;
      candidate.kind = LMS_SWAP;
      candidate.capture_frame = frame;
      candidate.first_frame = first;
      candidate.computed = 0;
      candidate.live = 0;
      candidate.base = model.shadow.copy();
      pending.push_back(candidate);
    endfunction

    function void capture_progress();
      if (capture_frame >= 0 && model.cycle == (capture_frame + 1) * FRAME_CYCLES - 1 + model.cap_lag) begin
        model.capture(capture_frame, model.cap_lag);
        capture_done = 1;
        if (capture_calibrate) add_lms_candidate(capture_frame, capture_frame + 2);
        capture_frame = -1;
      end
    endfunction

    // Throughput from outputs: output samples checked, from valid stream inputs
    function void count_rate(longint c, bit matched);
      longint source;
      if (!rate_on || !matched || c < 11) return;
      source = c - 9 - (model.delay - 36 + 3) / 4;
      if (source < rate_first_input || source > rate_last_input) return;
      if (rate_first_output < 0) rate_first_output = c;
      rate_last_output = c;
      rate_samples += 4;
    endfunction

    function void watch_impulse();
      if (!impulse_watch) return;
      for (int q = 0; q < 4; q++) begin
        logic [7:0] code;
        logic [13:0] fine;
        code = (q < 2) ? lane_c0[8*q +: 8] : lane_c1[8*(q-2) +: 8];
        fine = (q < 2) ? lane_f0[14*q +: 14] : lane_f1[14*(q-2) +: 14];
        if (impulse_coarse_cycle < 0 && code !== 8'h80) begin
          impulse_coarse_cycle = model.cycle;
          impulse_coarse_phase = q;
        end
        if (impulse_fine_cycle < 0 && fine !== 14'(quiet_fine[q])) begin
          impulse_fine_cycle = model.cycle;
          impulse_fine_phase = q;
        end
      end
    endfunction

    // Summed output of both DACs against the ideal, returned on obs_data
    function void receiver();
      bit [47:0] word;
      bit all_on;
      bit valid;
      longint c;
      int slot;
      c = model.cycle;
      if (!loop_on || c < 0) return;
      all_on = lane_clock === 4'b1111;
      word = 0;
      for (int q = 0; q < 4; q++) begin
        logic [7:0] code;
        logic [13:0] fine_word;
        real fine;
        real measured;
        real ideal;
        real difference;
        int error;
        code = (q < 2) ? lane_c0[8*q +: 8] : lane_c1[8*(q-2) +: 8];
        fine_word = (q < 2) ? lane_f0[14*q +: 14] : lane_f1[14*(q-2) +: 14];
        if (!all_on || $isunknown(code) || $isunknown(fine_word)) begin
          all_on = 0;
          continue;
        end
        fine = real'($signed(fine_word));
        measured = real'(coarse_true[q][code]) +
                   dac_gain[q] * ((1.0 - dac_frac[q]) * fine + dac_frac[q] * previous_fine) + dac_offset[q];
        previous_fine = fine;
        ideal = real'(model.sample_at(4 * c + q - model.delay));
        difference = ideal - measured;
        error = (difference >= 0.0) ? $rtoi(difference + 0.5) : -$rtoi(0.5 - difference);
        if (sum_check_on && model.enable && c > 12 && error != 0)
          mismatch($sformatf("summed output of phase %0d is %0.2f off the ideal %0d (code %h, fine %0d)",
                             q, difference, $rtoi(ideal), code, $signed(fine_word)));
        if (sum_check_on && model.enable && c > 12) sum_checked++;
        if (error > 2047) error = 2047;
        if (error < -2048) error = -2048;
        word[12*q +: 12] = 12'(error);
        if (model.enable && stream_mode != NEUTRAL) begin
          error_power += difference * difference;
          error_count++;
        end
      end
      valid = all_on && model.enable && c > 20 && random_range(0, 99) >= obs_drop_percent;
      slot = int'((c + OBS_LAG) % 16);
      obs_pipe[slot] = word;
      obs_pipe_valid[slot] = valid;
      obs_pipe_cycle[slot] = c + OBS_LAG;
    endfunction

    // Register access

    function bit is_table(bit [15:0] addr);
      return addr >= 16'h1000 && addr < 16'h2000;
    endfunction

    function bit is_capture(bit [15:0] addr);
      return addr >= 16'h4000 && addr < 16'h6000;
    endfunction

    // 0 not listed, 1 shadow tap, 2 shadow offset, 3 active tap, 4 active offset
    function int coef_kind(bit [15:0] addr, output int q, output int k);
      q = 0;
      k = 0;
      if (addr >= 16'h2000 && addr < 16'h2080) begin
        q = (addr - 16'h2000) / 16'h20;
        k = ((addr - 16'h2000) % 16'h20) / 4;
        return (k < taps) ? 1 : 0;
      end
      if (addr >= 16'h2080 && addr < 16'h2090) begin
        q = (addr - 16'h2080) / 4;
        return 2;
      end
      if (addr >= 16'h2100 && addr < 16'h2180) begin
        q = (addr - 16'h2100) / 16'h20;
        k = ((addr - 16'h2100) % 16'h20) / 4;
        return (k < taps) ? 3 : 0;
      end
      if (addr >= 16'h2180 && addr < 16'h2190) begin
        q = (addr - 16'h2180) / 4;
        return 4;
      end
      return 0;
    endfunction

    function bit lms_in_flight();
      foreach (pending[i]) if (pending[i].kind == LMS_SWAP) return 1;
      return capture_frame >= 0;
    endfunction

    // Response the register map gives, EITHER where the bench can't know the engine's state
    function int predict(bit write, bit [15:0] addr, bit [31:0] data, bit [2:0] size);
      int q;
      int k;
      int kind;
      if (!core_up) return ERROR;
      if (size != 3'd2 || addr[1:0] != 2'b00) return ERROR;
      case (addr)
        ID_ADDR, STATUS_ADDR, COUNT_ADDR, FRAME_ADDR: return write ? ERROR : OKAY;
        CTRL_ADDR, LAG_ADDR, STEP_ADDR: return OKAY;
        // Several CMD bits are taken together, or not at all when one of them gets ERROR
        CMD_ADDR: begin
          int result;
          if (!write) return OKAY;
          result = OKAY;
          if (data[0] && lms_in_flight()) result = EITHER;
          if (data[1] || data[2]) begin
            if (!model.enable || capture_frame >= 0) return ERROR;
            if (lms_in_flight()) result = EITHER;
          end
          return result;
        end
        // Bits 31:6 are ignored
        DELAY_ADDR: begin
          if (!write) return OKAY;
          if (data[5:0] > 44 || data[5:0] < 36) return ERROR;
          if (model.enable && (data[5:0] % 4) != (model.delay % 4)) return ERROR;
          return OKAY;
        end
        default: ;
      endcase
      if (is_table(addr)) return model.enable ? ERROR : OKAY;
      if (is_capture(addr)) return (write || model.enable) ? ERROR : OKAY;
      kind = coef_kind(addr, q, k);
      if (kind == 1 || kind == 2) begin
        if (!write) return OKAY;
        if (model.commit_pending) return ERROR;
        return lms_in_flight() ? EITHER : OKAY;
      end
      if (kind == 3 || kind == 4) return write ? ERROR : OKAY;
      return ERROR;
    endfunction

    // Value a read must return, where the bench knows it
    function bit expected_read(bit [15:0] addr, output bit [31:0] value);
      int q;
      int k;
      int kind;
      value = 0;
      case (addr)
        ID_ADDR: begin value = model.id_word(); return 1; end
        CTRL_ADDR: begin value = model.ctrl_word(); return 1; end
        CMD_ADDR: begin value = 0; return 1; end
        DELAY_ADDR: begin value = 32'(model.delay); return 1; end
        LAG_ADDR: begin value = 32'(model.cap_lag); return 1; end
        STEP_ADDR: begin value = model.step_word(); return 1; end
        default: ;
      endcase
      if (is_table(addr)) begin
        int phase;
        int word;
        phase = (addr - 16'h1000) / 16'h400;
        word = ((addr - 16'h1000) % 16'h400) / 4;
        value = model.table_word[phase][word];
        return model.table_known[phase][word];
      end
      if (is_capture(addr)) begin
        int index;
        bit [63:0] word;
        index = (addr % 16'h1000) / 8;
        word = (addr < 16'h5000) ? model.cap_obs[index] : model.cap_ref[index];
        value = addr[2] ? word[63:32] : word[31:0];
        return model.cap_known;
      end
      kind = coef_kind(addr, q, k);
      if ((lms_in_flight() || shadow_open) && (kind == 1 || kind == 2)) return 0;
      case (kind)
        1: value = 32'(model.shadow.tap[q][k]);
        2: value = 32'(model.shadow.ofs[q]);
        3: value = 32'(model.active.tap[q][k]);
        4: value = 32'(model.active.ofs[q]);
        default: return 0;
      endcase
      return pending.size() == 0 || kind <= 2;
    endfunction

    // Model effect of an accepted write
    function void apply_write(bit [15:0] addr, bit [31:0] data);
      int q;
      int k;
      int kind;
      case (addr)
        CTRL_ADDR: begin
          if (data[0] && !model.enable) enabled_since = model.cycle + 1;
          if (!data[0] && model.enable) disable_seen();
          model.enable = data[0];
          model.cal_auto = data[1];
          model.lane_en = data[7:4];
          return;
        end
        DELAY_ADDR: begin model.delay = int'(data[5:0]); return; end
        LAG_ADDR: begin model.cap_lag = int'(data[7:0]); return; end
        STEP_ADDR: begin
          model.tap_shift = int'(data[4:0]);
          model.ofs_shift = int'(data[12:8]);
          return;
        end
        default: ;
      endcase
      if (is_table(addr)) begin
        model.table_write((addr - 16'h1000) / 16'h400, ((addr - 16'h1000) % 16'h400) / 4, data);
        return;
      end
      kind = coef_kind(addr, q, k);
      if (kind == 1) model.shadow_write_tap(q, k, data);
      if (kind == 2) model.shadow_write_ofs(q, data);
    endfunction

    // ENABLE cleared: captures and LMS passes stop, an LMS commit not yet swapped is cancelled
    function void disable_seen();
      capture_frame = -1;
      capture_calibrate = 0;
      auto_spawn = 0;
      for (int i = pending.size() - 1; i >= 0; i--)
        if (pending[i].kind == LMS_SWAP) pending.delete(i);
    endfunction

    task automatic quiet_begin();
      quiet_depth++;
      wait_cycles(4);
    endtask

    task automatic quiet_end();
      wait_cycles(16);
      quiet_depth--;
    endtask

    // One transfer, checked against the register map
    task automatic access(input bit write, input bit [15:0] addr, input bit [31:0] data, input int expect_mode,
                          output int status, output bit [31:0] read_data, input bit [2:0] size = 3'd2);
      int predicted;
      bit quiet;
      bit lanes_change;
      bit [31:0] expected;
      longint started;
      predicted = (expect_mode == AUTO) ? predict(write, addr, data, size) : expect_mode;
      quiet = 0;
      lanes_change = 0;
      if (write && predicted != ERROR && size == 3'd2) begin
        if (addr == CTRL_ADDR && data[0] != model.enable) quiet = 1;
        if (addr == DELAY_ADDR && data[5:0] != 6'(model.delay)) quiet = 1;
        if (addr == CTRL_ADDR && data[7:4] != model.lane_en) lanes_change = 1;
      end
      if (quiet) quiet_begin();
      if (lanes_change) lane_unsure_until = edge_count + 100000;
      ahb.clear_list();
      ahb.add(write, addr, data, size);
      started = model.cycle;
      ahb.run_list();
      if (started >= 0 && model.cycle - started > longest_transfer) longest_transfer = int'(model.cycle - started);
      status = ahb.list_status[0];
      read_data = ahb.list_rdata[0];
      if (status == LOST) mismatch($sformatf("transfer to %h lost without hresetn", addr));
      else if (predicted != EITHER && status != predicted)
        mismatch($sformatf("%s %h (data %h size %0d) got %s, expected %s", write ? "write" : "read", addr, data,
                           size, status == OKAY ? "OKAY" : "ERROR", predicted == OKAY ? "OKAY" : "ERROR"));
      if (status == OKAY && write && size == 3'd2) apply_write(addr, data);
      if (status == OKAY && !write && size == 3'd2 && expected_read(addr, expected) && read_data !== expected)
        mismatch($sformatf("read %h gave %h, expected %h", addr, read_data, expected));
      if (lanes_change) lane_unsure_until = edge_count + 6;
      if (quiet) quiet_end();
    endtask

    task automatic write_reg(input bit [15:0] addr, input bit [31:0] data);
      int status;
      bit [31:0] unused;
      access(1, addr, data, AUTO, status, unused);
    endtask

    task automatic write_expect(input bit [15:0] addr, input bit [31:0] data, input int expect_mode,
                                output int status);
      bit [31:0] unused;
      access(1, addr, data, expect_mode, status, unused);
    endtask

    task automatic read_reg(input bit [15:0] addr, output bit [31:0] data);
      int status;
      access(0, addr, 0, AUTO, status, data);
    endtask

    task automatic read_expect(input bit [15:0] addr, input int expect_mode, output int status,
                               output bit [31:0] data);
      access(0, addr, 0, expect_mode, status, data);
    endtask

    task automatic check_reg(input bit [15:0] addr, input bit [31:0] value);
      bit [31:0] data;
      read_reg(addr, data);
      if (data !== value) mismatch($sformatf("register %h reads %h, expected %h", addr, data, value));
    endtask

    task automatic read_status(output bit [31:0] status_word);
      read_reg(STATUS_ADDR, status_word);
    endtask

    task automatic check_status_bit(input int bit_index, input bit value, input string why);
      bit [31:0] status_word;
      read_status(status_word);
      if (status_word[bit_index] !== value)
        mismatch($sformatf("STATUS %h, bit %0d should be %0d (%s)", status_word, bit_index, value, why));
    endtask

    task automatic check_counts();
      check_reg(COUNT_ADDR, model.count_word());
    endtask

    // FRAME reads the counter somewhere inside the transfer
    task automatic check_frame_reg();
      bit [31:0] data;
      longint first;
      longint last;
      first = model.cycle;
      read_reg(FRAME_ADDR, data);
      last = model.cycle + 2;
      if (data[31:9] != 0) mismatch($sformatf("FRAME %h has bits above 8", data));
      for (longint m = first - 2; m <= last; m++)
        if (32'(m % FRAME_CYCLES) == data) return;
      mismatch($sformatf("FRAME %0d outside input cycles %0d..%0d", data, first, last));
    endtask

    // Runs the transfer list back to back and checks each transfer in order against the register map
    task automatic run_checked_list(input string why);
      ahb.run_list();
      for (int i = 0; i < ahb.list_length; i++) begin
        int expected;
        bit [31:0] value;
        expected = predict(ahb.list_write[i], ahb.list_addr[i], ahb.list_wdata[i], ahb.list_size[i]);
        if (ahb.list_status[i] == LOST || (expected != EITHER && ahb.list_status[i] != expected))
          mismatch($sformatf("%s: transfer %0d to %h got response %0d, expected %0d", why, i, ahb.list_addr[i],
                             ahb.list_status[i], expected));
        if (ahb.list_status[i] != OKAY || ahb.list_size[i] != 3'd2) continue;
        if (ahb.list_write[i]) apply_write(ahb.list_addr[i], ahb.list_wdata[i]);
        else if (expected_read(ahb.list_addr[i], value) && ahb.list_rdata[i] !== value)
          mismatch($sformatf("%s: transfer %0d read %h from %h, expected %h", why, i, ahb.list_rdata[i],
                             ahb.list_addr[i], value));
      end
    endtask

    // Bulk access

    task automatic load_tables(input int low, input int high, input bit with_extremes);
      int codes [$];
      codes.delete();
      for (int c = low; c <= high; c++) codes.push_back(c);
      codes.push_back(8'h80);
      codes.push_back(8'h81);
      if (with_extremes) begin
        codes.push_back(8'h00);
        codes.push_back(8'hFF);
      end
      for (int j = 0; j < 4; j++) begin
        ahb.clear_list();
        foreach (codes[i]) begin
          if (ahb.list_length == 48) begin
            run_table_list();
            ahb.clear_list();
          end
          ahb.add(1, TABLE_BASE + 16'(j * 16'h400 + codes[i] * 4), table_image(j, codes[i]));
        end
        run_table_list();
      end
    endtask

    task automatic run_table_list();
      if (ahb.list_length == 0) return;
      ahb.run_list();
      for (int i = 0; i < ahb.list_length; i++) begin
        int expected;
        expected = predict(1, ahb.list_addr[i], ahb.list_wdata[i], 3'd2);
        if (ahb.list_status[i] != expected)
          mismatch($sformatf("table write %h got response %0d, expected %0d", ahb.list_addr[i],
                             ahb.list_status[i], expected));
        if (ahb.list_status[i] == OKAY) apply_write(ahb.list_addr[i], ahb.list_wdata[i]);
      end
    endtask

    function bit [15:0] shadow_tap_addr(int q, int k);
      return SHADOW_TAP_BASE + 16'(q * 32 + k * 4);
    endfunction

    function bit [15:0] active_tap_addr(int q, int k);
      return ACTIVE_TAP_BASE + 16'(q * 32 + k * 4);
    endfunction

    // Writes a whole shadow set, optionally slowly, spaced by gap cycles
    task automatic write_shadow(input dcal_set set, input int gap);
      for (int q = 0; q < 4; q++) begin
        for (int k = 0; k < taps; k++) begin
          write_reg(shadow_tap_addr(q, k), 32'(set.tap[q][k]));
          if (gap > 0) wait_cycles(gap);
        end
        write_reg(SHADOW_OFS_BASE + 16'(4 * q), 32'(set.ofs[q]));
        if (gap > 0) wait_cycles(gap);
      end
    endtask

    task automatic read_shadow(output dcal_set set);
      bit [31:0] data;
      int status;
      set = new;
      for (int q = 0; q < 4; q++) begin
        for (int k = 0; k < taps; k++) begin
          access(0, shadow_tap_addr(q, k), 0, OKAY, status, data);
          set.tap[q][k] = int'(data);
          if (data[31:19] != {13{data[19]}}) mismatch($sformatf("shadow tap %0d %0d not sign-extended: %h", q, k, data));
        end
        access(0, SHADOW_OFS_BASE + 16'(4 * q), 0, OKAY, status, data);
        set.ofs[q] = int'(data);
      end
    endtask

    task automatic check_shadow(input string why);
      dcal_set set;
      read_shadow(set);
      if (!set.same(model.shadow))
        mismatch($sformatf("shadow after %s:%s\n  model:%s", why, set.image(taps), model.shadow.image(taps)));
    endtask

    task automatic check_active(input string why);
      bit [31:0] data;
      int status;
      for (int q = 0; q < 4; q++) begin
        for (int k = 0; k < taps; k++) begin
          access(0, active_tap_addr(q, k), 0, OKAY, status, data);
          if (data !== 32'(model.active.tap[q][k]))
            mismatch($sformatf("active tap %0d %0d after %s reads %h, model %0d", q, k, why, data,
                               model.active.tap[q][k]));
        end
        access(0, ACTIVE_OFS_BASE + 16'(4 * q), 0, OKAY, status, data);
        if (data !== 32'(model.active.ofs[q]))
          mismatch($sformatf("active offset %0d after %s reads %h, model %0d", q, why, data, model.active.ofs[q]));
      end
    endtask

    // Reads capture words and compares them with the model
    task automatic check_capture(input string why);
      int indices [$] = '{0, 1, 2, 3, 5, 8, 16, 31, 32, 64, 127, 128, 255, 256, 257, 383, 384, 448, 496, 509, 510, 511};
      bit [31:0] data;
      int status;
      if (!model.cap_known) return;
      for (int n = 0; n < 6; n++) indices.push_back(random_range(0, 511));
      foreach (indices[n]) begin
        int i;
        i = indices[n];
        access(0, CAP_OBS_BASE + 16'(8 * i), 0, OKAY, status, data);
        if (data !== model.cap_obs[i][31:0]) mismatch($sformatf("%s: CAP_OBS[%0d] low %h, model %h", why, i, data, model.cap_obs[i][31:0]));
        access(0, CAP_OBS_BASE + 16'(8 * i + 4), 0, OKAY, status, data);
        if (data !== model.cap_obs[i][63:32]) mismatch($sformatf("%s: CAP_OBS[%0d] high %h, model %h", why, i, data, model.cap_obs[i][63:32]));
        access(0, CAP_REF_BASE + 16'(8 * i), 0, OKAY, status, data);
        if (data !== model.cap_ref[i][31:0]) mismatch($sformatf("%s: CAP_REF[%0d] low %h, model %h", why, i, data, model.cap_ref[i][31:0]));
        access(0, CAP_REF_BASE + 16'(8 * i + 4), 0, OKAY, status, data);
        if (data !== model.cap_ref[i][63:32]) mismatch($sformatf("%s: CAP_REF[%0d] high %h, model %h", why, i, data, model.cap_ref[i][63:32]));
      end
    endtask

    // Commits, captures and passes

    // Commit well inside a frame, so the swap is due at the next boundary and the transfers that follow still
    // meet the commit pending
    task automatic commit_now(output longint swap_frame, input int transfers_after = 0);
      longint frame;
      int status;
      bit [31:0] unused;
      bit was_pending;
      if (frame_room(transfers_after + 1, 300) < 40)
        stop_failed($sformatf("bench: a frame of %0d cycles cannot hold a commit and %0d transfers", FRAME_CYCLES,
                              transfers_after));
      wait_position(40, frame_room(transfers_after + 1, 300));
      frame = frame_now();
      was_pending = model.commit_pending;
      access(1, CMD_ADDR, CMD_COMMIT, AUTO, status, unused);
      if (frame_now() != frame || frame_position() > 500)
        stop_failed("bench: a commit left its frame window");
      swap_frame = frame + 1;
      if (status == OKAY && !was_pending) begin
        model.commit();
        software_swap_frame = swap_frame;
      end
    endtask

    task automatic commit_and_wait();
      longint swap_frame;
      commit_now(swap_frame);
      while (frame_now() < swap_frame || model.cycle < swap_frame * FRAME_CYCLES + 12) @(posedge vif.core_clk);
      if (model.commit_pending) mismatch("software commit still pending in the model");
    endtask

    // First frame a capture requested in frame now can take: the datapath must be enabled for the whole frame before
    function longint capture_start(longint now);
      if (enabled_since > now * FRAME_CYCLES) begin
        if (enabled_since % FRAME_CYCLES < 64) stop_failed("bench: ENABLE was set too close to a frame boundary");
        return (enabled_since + FRAME_CYCLES - 1) / FRAME_CYCLES + 1;
      end
      return now + 1;
    endfunction

    // Input cycle of the LMS commit of the pass in flight: the pass commits max(CAP_LAG, 5) + 1037 + 4 TAPS cycles
    // after its capture frame starts, unless a commit pending before it holds it back. -1 where the bench can't
    // tell that cycle.
    function longint lms_commit_cycle();
      longint commit;
      int passes;
      commit = -1;
      passes = 0;
      foreach (pending[i])
        if (pending[i].kind == LMS_SWAP) begin
          passes++;
          commit = pending[i].capture_frame * FRAME_CYCLES + (model.cap_lag > 5 ? model.cap_lag : 5) + 1037 + 4 * taps;
        end
      if (passes != 1 || model.commit_pending) return -1;
      return commit;
    endfunction

    // Input cycle in which the core performs an access whose address phase came at a given time: the one taken on
    // the fourth core_clk rising edge after the fourth hclk edge from the address phase, where the request
    // synchronizer takes the second edge, as it always does here. The rising edge that takes input cycle m comes
    // three quarters of a period before the model takes m, and the edges are counted from the last input cycle.
    // -1 where that cycle is not on the core_clk schedule.
    function longint performed_cycle(realtime address_time);
      longint distance;
      longint edges;
      distance = longint'(address_time * 100000.0) + 4 * hclk_period_ticks - (input_ticks - 3 * core_period_ticks / 4);
      if (!core_up || scan_hold || input_cycle < 0 || ticks_now() - input_ticks > core_period_ticks)
        return -1;
      edges = (distance >= 0) ? distance / core_period_ticks : -((core_period_ticks - 1 - distance) / core_period_ticks);
      return input_cycle + edges + 4;
    endfunction

    // CMD.CALIBRATE or CMD.CAPTURE just after STATUS showed the LMS pass running. A request performed in the input
    // cycle of the LMS commit or earlier gets ERROR, and one performed later is taken as made while the commit
    // waits, so it gets OKAY and its capture starts at the first boundary after the swap. A synchronizer that takes
    // a third edge performs the request one cycle later, so where the bench places it in the commit's cycle either
    // answer stands, and the model follows the one given. A run sends no further requests in an attempt once one
    // is accepted, as each one would start another pass.
    task automatic request_while_running(input bit [31:0] command, output bit accepted);
      int status;
      bit [31:0] unused;
      longint commit;
      longint performed;
      string place;
      string answer;
      accepted = 0;
      if (capture_frame >= 0) begin
        access(1, CMD_ADDR, command, ERROR, status, unused);
        return;
      end
      commit = lms_commit_cycle();
      access(1, CMD_ADDR, command, EITHER, status, unused);
      performed = performed_cycle(ahb.address_time);
      if (commit < 0 || performed < 0 || commit % FRAME_CYCLES < 8)
        stop_failed("bench: a request during the LMS pass could not be placed against the commit");
      if (performed < commit) place = $sformatf("before the span, %0d input cycles before the commit", commit - performed);
      else if (performed == commit) place = "in the span, in the cycle of the commit";
      else place = $sformatf("after the span, %0d input cycles after the commit", performed - commit);
      answer = "ERROR";
      if (status == OKAY) answer = "OKAY";
      note($sformatf("LMS commit request: CMD %h %s, %s", command, place, answer));
      if (performed < commit && status == OKAY)
        mismatch($sformatf("CMD %h accepted in input cycle %0d, before the LMS commit in %0d", command, performed, commit));
      if (performed > commit && status != OKAY)
        mismatch($sformatf("CMD %h refused in input cycle %0d, after the LMS commit in %0d", command, performed, commit));
      if (status != OKAY) return;
      accepted = 1;
      capture_frame = commit / FRAME_CYCLES + 2;
      if (performed / FRAME_CYCLES + 1 > capture_frame) capture_frame = performed / FRAME_CYCLES + 1;
      capture_calibrate = command[2];
      capture_done = 0;
    endtask

    // The middle of a frame for a capture request. Where ENABLE rose in the first 64 cycles of the frame, the
    // bench cannot tell whether that frame counts as enabled, so the request waits for the next frame.
    task automatic wait_request_window();
      wait_position(40, 300);
      while (enabled_since > frame_now() * FRAME_CYCLES && enabled_since % FRAME_CYCLES < 64) begin
        wait_frames(1);
        wait_position(40, 300);
      end
    endtask

    // Requests a capture or calibration in the middle of a frame and returns the captured frame
    task automatic request_capture(input bit calibrate, output longint frame);
      longint now;
      int status;
      bit [31:0] unused;
      wait_request_window();
      now = frame_now();
      frame = capture_start(now);
      access(1, CMD_ADDR, calibrate ? CMD_CALIBRATE : CMD_CAPTURE, AUTO, status, unused);
      if (frame_now() != now) stop_failed("bench: a capture request left its frame window");
      if (status == OKAY) begin
        capture_frame = frame;
        capture_calibrate = calibrate;
        capture_done = 0;
      end
    endtask

    task automatic wait_capture();
      int guard;
      guard = 0;
      while (!capture_done) begin
        @(posedge vif.core_clk);
        guard++;
        if (guard > 6 * FRAME_CYCLES) begin
          mismatch("bench: capture never completed in the model");
          return;
        end
      end
    endtask

    // Waits for the LMS commit and its swap, then settles the shadow by reading it
    task automatic settle_pass(input string why, input int max_frames);
      bit [31:0] status_word;
      bit [31:0] counts;
      dcal_set read_set;
      int frames;
      frames = 0;
      while (1) begin
        wait_position(60, 260);
        read_reg(COUNT_ADDR, counts);
        read_status(status_word);
        if (!lms_in_flight() && !model.commit_pending) begin
          if (counts !== model.count_word())
            mismatch($sformatf("COUNT %h after %s, model %h", counts, why, model.count_word()));
          break;
        end
        if (counts[15:0] == 16'(model.pass_count + 1) && !status_word[ST_PENDING] && !status_word[ST_LMS_BUSY]) begin
          read_shadow(read_set);
          foreach (pending[i])
            if (pending[i].kind == LMS_SWAP && pending[i].computed && pending[i].shadow.same(read_set)) begin
              install(i, frame_now());
              break;
            end
          if (lms_in_flight()) begin
            mismatch($sformatf("shadow after %s matches no LMS result:%s", why, read_set.image(taps)));
            pending.delete();
            break;
          end
          continue;
        end
        frames++;
        if (frames > max_frames) begin
          mismatch($sformatf("LMS pass of %s not swapped after %0d frames (STATUS %h COUNT %h)", why, frames,
                             status_word, counts));
          pending.delete();
          break;
        end
        wait_position(300, 511);
      end
    endtask

    // A calibration pass with shadow reads throughout, each of which must give the old or the new word
    task automatic calibrate_pass_reading(input string why, output real rms);
      longint frame;
      dcal_set old_set;
      dcal_set new_set;
      int reads;
      int new_seen;
      request_capture(1, frame);
      if (capture_frame < 0) return;
      wait_capture();
      foreach (pending[i]) if (!pending[i].computed) compute_candidate(pending[i]);
      old_set = model.shadow.copy();
      new_set = pending[0].shadow;
      reads = 0;
      new_seen = 0;
      while (lms_in_flight() && reads < 2000) begin
        int q;
        int k;
        int status;
        bit [31:0] data;
        q = reads % 4;
        k = (reads / 4) % (taps + 1);
        if (k == taps) begin
          access(0, SHADOW_OFS_BASE + 16'(4 * q), 0, OKAY, status, data);
          if (data != 32'(old_set.ofs[q]) && data != 32'(new_set.ofs[q]))
            mismatch($sformatf("shadow offset %0d read %h during the pass, old %0d new %0d", q, data, old_set.ofs[q], new_set.ofs[q]));
          else if (data != 32'(old_set.ofs[q])) new_seen++;
        end else begin
          access(0, shadow_tap_addr(q, k), 0, OKAY, status, data);
          if (data != 32'(old_set.tap[q][k]) && data != 32'(new_set.tap[q][k]))
            mismatch($sformatf("shadow tap %0d %0d read %h during the pass, old %0d new %0d", q, k, data,
                               old_set.tap[q][k], new_set.tap[q][k]));
          else if (data != 32'(old_set.tap[q][k])) new_seen++;
        end
        reads++;
      end
      note($sformatf("%s: %0d shadow reads during the pass, %0d gave the new value", why, reads, new_seen));
      if (new_seen == 0) mismatch("no shadow read saw the LMS values before their swap");
      settle_pass(why, 8);
      wait_frames(2);
      rms = 0.0;
    endtask

    task automatic calibrate_pass(input string why, output real rms);
      longint frame;
      real power_before;
      longint count_before;
      request_capture(1, frame);
      if (capture_frame < 0) return;
      wait_capture();
      settle_pass(why, 8);
      wait_frames(1);
      power_before = error_power;
      count_before = error_count;
      wait_frames(1);
      rms = (error_count > count_before) ? $sqrt((error_power - power_before) / real'(error_count - count_before)) : 0.0;
    endtask

    // Latency

    task automatic impulse(input int lane, output int coarse_samples, output int fine_samples,
                           output int coarse_cycles, output int fine_cycles);
      quiet_depth++;
      wait_cycles(16);
      impulse_request = lane;
      wait_cycles(18);
      impulse_watch = 0;
      quiet_depth--;
      coarse_samples = -1;
      fine_samples = -1;
      coarse_cycles = -1;
      fine_cycles = -1;
      if (impulse_coarse_cycle >= 0) begin
        coarse_samples = int'(4 * impulse_coarse_cycle + impulse_coarse_phase - (4 * impulse_cycle + lane));
        coarse_cycles = int'(impulse_coarse_cycle - impulse_cycle);
      end
      if (impulse_fine_cycle >= 0) begin
        fine_samples = int'(4 * impulse_fine_cycle + impulse_fine_phase - (4 * impulse_cycle + (lane & 3)));
        fine_cycles = int'(impulse_fine_cycle - impulse_cycle);
      end
    endtask

    // Impulses on every lane at the present coarse delay
    task automatic measure_lanes(output int worst_fine, output int worst_coarse);
      worst_fine = 0;
      worst_coarse = 0;
      for (int p = 0; p < 4; p++) begin
        int coarse_samples;
        int fine_samples;
        int coarse_cycles;
        int fine_cycles;
        int expected_cycles;
        impulse(p, coarse_samples, fine_samples, coarse_cycles, fine_cycles);
        expected_cycles = 9 + (p + k0) / 4;
        note($sformatf("lane %0d at D %0d: coarse %0d samples %0d cycles, fine %0d samples %0d cycles", p,
                       model.delay, coarse_samples, coarse_cycles, fine_samples, fine_cycles));
        if (fine_samples != 36 + k0 || fine_cycles != expected_cycles)
          mismatch($sformatf("fine latency of lane %0d is %0d samples %0d cycles, architected %0d and %0d", p,
                             fine_samples, fine_cycles, 36 + k0, expected_cycles));
        if (coarse_samples != model.delay || coarse_cycles != (p + model.delay) / 4)
          mismatch($sformatf("coarse latency of lane %0d is %0d samples %0d cycles, D is %0d", p, coarse_samples,
                             coarse_cycles, model.delay));
        if (fine_cycles > worst_fine) worst_fine = fine_cycles;
        if (coarse_cycles > worst_coarse) worst_coarse = coarse_cycles;
      end
    endtask

    task automatic measure_latency();
      int worst;
      int worst_coarse;
      measure_lanes(worst, worst_coarse);
      if (model.delay != 36 + k0) stop_failed("bench: latency figure taken away from the reset coarse delay");
      if (worst_coarse > worst) worst = worst_coarse;
      if (latency_figure < 0) begin
        latency_figure = worst;
        $display("FIGURE latency_cycles %0d", worst);
      end
      if (worst != 9 + (3 + k0) / 4)
        mismatch($sformatf("worst lane latency %0d cycles, architected %0d", worst, 9 + (3 + k0) / 4));
      if (worst != latency_figure)
        mismatch($sformatf("latency %0d cycles differs from %0d earlier in the run", worst, latency_figure));
    endtask

    // Resets and setup

    task automatic core_reset_pulse(input int low_cycles);
      @(negedge vif.core_clk);
      #(core_period / 8.0);
      vif.core_rst_n = 0;
      core_release_due = $realtime;
      core_release_due += low_cycles * core_period;
      wait_cycles(low_cycles);
      @(negedge vif.core_clk);
      #(core_period / 8.0);
      vif.core_rst_n = 1;
      core_release_time = $realtime;
    endtask

    task automatic hreset_pulse(input int low_cycles);
      @(posedge vif.hclk);
      #(0.3);
      ahb.set_hresetn(0);
      wait_hclk(low_cycles);
      #(0.5);
      ahb.set_hresetn(1);
    endtask

    task automatic read_id();
      bit [31:0] id;
      int status;
      access(0, ID_ADDR, 0, OKAY, status, id);
      if (id[31:8] !== 24'hDCA101 || id[7:0] < 4 || id[7:0] > 8) stop_failed($sformatf("ID reads %h", id));
      taps = int'(id[7:0]);
      k0 = (taps - 1) / 2;
      model.configure(taps);
      note($sformatf("ID %h, TAPS %0d, k0 %0d", id, taps, k0));
    endtask

    task automatic check_reset_values(input bit full);
      check_reg(ID_ADDR, model.id_word());
      check_reg(CTRL_ADDR, 32'h0000_00F0);
      check_reg(CMD_ADDR, 0);
      check_reg(STATUS_ADDR, 0);
      check_reg(DELAY_ADDR, 32'(36 + k0));
      check_reg(LAG_ADDR, 0);
      check_reg(STEP_ADDR, 32'h0000_0308);
      check_reg(COUNT_ADDR, 0);
      check_frame_reg();
      if (full) begin
        check_shadow("reset");
        check_active("reset");
      end
    endtask

    task automatic start_up();
      vif.core_rst_n = 0;
      ahb.set_hresetn(0);
      wait_hclk(4);
      @(negedge vif.core_clk);
      #(core_period / 8.0);
      vif.core_rst_n = 1;
      @(posedge vif.hclk);
      #(0.5);
      ahb.set_hresetn(1);
      wait_hclk(3);
      checks_on = 1;
      ahb.monitor_on = 1;
      read_id();
    endtask

    // scan_mode changes only while core_clk, hclk and scan_clk are all low, so that neither clock tree sees a short
    // pulse. scan_clk runs in scan mode when asked, and stops low before scan_mode falls.
    task automatic switch_scan_mode(input bit value, input bit run_scan_clock);
      realtime hclk_fall;
      if (vif.scan_clock_on) begin
        vif.scan_clock_on = 0;
        #(scan_period * 1.2);
      end
      forever begin
        @(negedge vif.hclk_pin);
        hclk_fall = $realtime;
        @(negedge vif.core_clk_pin);
        if ($realtime - hclk_fall < 1.5 && vif.scan_clk_pin === 1'b0) break;
      end
      #(0.01);
      scan_hold = value;
      vif.scan_mode = value;
      #(1.0);
      if (value && run_scan_clock) vif.scan_clock_on = 1;
    endtask

    task automatic set_enable(input bit enable);
      write_reg(CTRL_ADDR, {model.ctrl_word()[31:1], enable});
    endtask

    // Common start of every run: reset, ID, tables, enable, latency
    task automatic setup(input int low, input int high, input bit with_extremes);
      start_up();
      check_reset_values(0);
      code_low = low;
      code_high = high;
      load_tables(low, high, with_extremes);
      set_enable(1);
      measure_latency();
    endtask

    task automatic finish_run();
      wait_cycles(40);
      if (fail_count == 0 && ahb.fault_count == 0 && checked_cycles < 100)
        mismatch($sformatf("only %0d output cycles checked", checked_cycles));
      if (model.unknown_reads != 0) mismatch($sformatf("bench read %0d unloaded table words", model.unknown_reads));
      if (lane_edges_checked < 400) mismatch($sformatf("lane timing checked at only %0d dac_ck edges", lane_edges_checked));
      note($sformatf("%0d output cycles checked, %0d transfers, %0d ERROR responses", checked_cycles,
                     ahb.transfer_count, ahb.error_count));
      note($sformatf("lane timing checked at %0d dac_ck rising edges", lane_edges_checked));
      if (reset_copy_ahead != 0)
        note($sformatf("the bench's reset synchronizer took core_rst_n before the pin at %0d core_clk edges",
                       reset_copy_ahead));
      if (fail_count != 0 || ahb.fault_count != 0)
        stop_failed($sformatf("%0d mismatches, %0d bus faults", fail_count, ahb.fault_count));
      $display("BENCH PASS");
      $finish;
    endtask

    // Runs

    // Sustained stream with background calibration, for throughput and power
    task automatic run_workload();
      real rms;
      longint window;
      setup(8'h60, 8'h9F, 0);
      fine_dac_mismatch();
      loop_on = 1;
      write_reg(LAG_ADDR, LOOP_LAG);
      write_reg(STEP_ADDR, {19'h0, 5'd2, 3'b000, 5'd4});
      stream_mode = SINE;
      valid_percent = 100;
      wait_cycles(32);
      window = 4096;
      rate_first_input = model.cycle + 16;
      rate_last_input = rate_first_input + window - 1;
      rate_on = 1;
      $display("FIGURE stream_start_ns %0d", $rtoi($realtime));
      for (int pass = 1; pass <= 3; pass++) begin
        calibrate_pass($sformatf("workload pass %0d", pass), rms);
        note($sformatf("workload pass %0d, error %0.2f LSB rms", pass, rms));
      end
      while (model.cycle < rate_last_input + 24) @(posedge vif.core_clk);
      $display("FIGURE stream_end_ns %0d", $rtoi($realtime));
      rate_on = 0;
      if (rate_first_output < 0) mismatch("no output sample of the window was seen");
      else begin
        real rate;
        rate = real'(rate_samples) / real'(rate_last_output - rate_first_output + 1);
        note($sformatf("%0d samples in output cycles %0d to %0d", rate_samples, rate_first_output, rate_last_output));
        $display("FIGURE samples_per_cycle %0.3f", rate);
        $display("FIGURE cycles %0d", rate_last_output - rate_first_output + 1);
        if (rate_samples != 4 * window) mismatch($sformatf("%0d of %0d window samples left intact", rate_samples, 4 * window));
      end
      check_shadow("workload");
      check_active("workload");
    endtask

    // Every lane at every coarse delay, with valid low and with same-residue changes while enabled
    task automatic run_latency();
      int worst;
      int worst_coarse;
      int coarse_samples;
      int fine_samples;
      int coarse_cycles;
      int fine_cycles;
      setup(8'h70, 8'h8F, 0);
      for (int d = 36; d <= 44; d++) begin
        set_enable(0);
        write_reg(DELAY_ADDR, d);
        check_reg(DELAY_ADDR, d);
        set_enable(1);
        measure_lanes(worst, worst_coarse);
        if (worst_coarse != (3 + d) / 4) mismatch($sformatf("worst coarse lane at D %0d leaves after %0d cycles", d, worst_coarse));
        if (worst != 9 + (3 + k0) / 4) mismatch($sformatf("worst fine lane at D %0d leaves after %0d cycles", d, worst));
      end
      set_enable(0);
      write_reg(DELAY_ADDR, 36 + k0);
      set_enable(1);

      // A cycle without smp_valid enters as four zero samples
      impulse(4, coarse_samples, fine_samples, coarse_cycles, fine_cycles);
      note($sformatf("invalid cycle: fine %0d samples %0d cycles", fine_samples, fine_cycles));
      if (fine_samples != 36 + k0 || fine_cycles != 9 + k0 / 4)
        mismatch($sformatf("latency of an invalid cycle %0d samples, %0d cycles", fine_samples, fine_cycles));

      // D changes that keep D mod 4 are accepted while enabled
      write_reg(DELAY_ADDR, 36 + k0 + 4);
      measure_lanes(worst, worst_coarse);
      write_reg(DELAY_ADDR, 36 + k0);

      stream_mode = RANDOM;
      valid_percent = 70;
      wait_cycles(1500);
      stream_mode = NEUTRAL;
      measure_latency();
    endtask

    // Residual and fine saturation, invalid cycles, and the summed output at several coarse delays
    task automatic run_datapath();
      dcal_set set;
      setup(8'h70, 8'h8F, 1);
      stream_mode = RANDOM;
      valid_percent = 85;
      wait_cycles(1200);

      // Table words far off the sample saturate the residual both ways
      set_enable(0);
      for (int j = 0; j < 4; j++) begin
        write_reg(TABLE_BASE + 16'(j * 16'h400 + 8'h74 * 4), 32'(coarse_true[j][8'h74] + 20000));
        write_reg(TABLE_BASE + 16'(j * 16'h400 + 8'h8B * 4), 32'(coarse_true[j][8'h8B] - 20000));
        write_reg(TABLE_BASE + 16'(j * 16'h400 + 8'h77 * 4), 32'hFFFF_0000 | 32'(17'h10000 + j));
      end
      special_codes[0] = 8'h74;
      special_codes[1] = 8'h8B;
      special_codes[2] = 8'h77;
      special_codes[3] = 8'h00;
      special_codes[4] = 8'hFF;
      special_count = 5;
      special_percent = 20;
      set_enable(1);
      wait_cycles(1000);

      // Large taps and offsets saturate the fine word
      set = model.shadow.copy();
      for (int q = 0; q < 4; q++) begin
        for (int k = 0; k < taps; k++) set.tap[q][k] = random_range(-2048 * 256, 2047 * 256);
        set.tap[q][k0] = (q % 2) ? -2048 * 256 : 2047 * 256;
        set.ofs[q] = (q < 2) ? 2047 * 256 : -2048 * 256;
      end
      write_shadow(set, 0);
      commit_and_wait();
      wait_cycles(1000);

      // Summed output of ideal fine DACs is exact when the unit tap matches D
      set_enable(0);
      for (int j = 0; j < 4; j++) begin
        write_reg(TABLE_BASE + 16'(j * 16'h400 + 8'h74 * 4), table_image(j, 8'h74));
        write_reg(TABLE_BASE + 16'(j * 16'h400 + 8'h8B * 4), table_image(j, 8'h8B));
        write_reg(TABLE_BASE + 16'(j * 16'h400 + 8'h77 * 4), table_image(j, 8'h77));
      end
      special_count = 0;
      fine_dac_ideal();
      loop_on = 1;
      foreach (special_codes[i]) special_codes[i] = 0;
      for (int n = 0; n < 4; n++) begin
        int d;
        d = (n == 0) ? 36 + k0 : (n == 1) ? 39 : (n == 2) ? 41 : 40;
        if (d - 36 >= taps) continue;
        set_enable(0);
        write_reg(DELAY_ADDR, d);
        set = new;
        for (int q = 0; q < 4; q++) set.tap[q][d - 36] = 1024 * 256;
        write_shadow(set, 0);
        commit_and_wait();
        set_enable(1);
        sum_check_on = 1;
        wait_cycles(700);
        sum_check_on = 0;
        note($sformatf("D %0d: summed output exact on %0d samples", d, sum_checked));
      end
      if (sum_checked < 8000) mismatch($sformatf("summed output checked on only %0d samples", sum_checked));
      note($sformatf("%0d residuals and %0d fine words saturated in the model", model.residual_saturations,
                     model.fine_saturations));
      if (model.residual_saturations < 100 || model.fine_saturations < 100)
        mismatch("bench: too few saturated residuals or fine words");
      stream_mode = NEUTRAL;
    endtask

    // Commits that meet a boundary, placed by their start
    task automatic commit_near_boundary(input int offset);
      dcal_candidate candidate;
      int status;
      bit [31:0] unused;
      longint frame;
      int access_cycles;
      access_cycles = cycles_in(6.0 * hclk_period());
      wait_position(FRAME_CYCLES - access_cycles + offset, FRAME_CYCLES - access_cycles + offset);
      frame = frame_now();
      candidate = new;
      candidate.kind = SOFTWARE_SWAP;
      candidate.first_frame = frame + 1;
      candidate.computed = 1;
      candidate.shadow = model.shadow.copy();
      candidate.active = model.rounded(model.shadow);
      model.commit_pending = 1;
      pending.push_back(candidate);
      access(1, CMD_ADDR, CMD_COMMIT, OKAY, status, unused);
      wait_frames(2);
      wait_position(20, 30);
      if (pending.size() != 0) mismatch($sformatf("commit at offset %0d never resolved", offset));
      pending.delete();
      model.commit_pending = 0;
    endtask

    function dcal_set random_set(int spread);
      dcal_set set;
      set = new;
      for (int q = 0; q < 4; q++) begin
        for (int k = 0; k < taps; k++) set.tap[q][k] = random_range(-spread, spread);
        set.tap[q][k0] = 1024 * 256 + random_range(-spread * 4, spread * 4);
        set.ofs[q] = random_range(-40 * 256, 40 * 256);
      end
      return set;
    endfunction

    task automatic run_swap();
      dcal_set set;
      dcal_set previous_active;
      int status;
      bit [31:0] unused;
      int errors_seen;
      int okays_seen;
      bit [31:0] counts;
      setup(8'h70, 8'h8F, 0);
      stream_mode = RANDOM;
      valid_percent = 90;

      // Old 1.000 and +4, new 1.010 and -6, with fraction bits kept in the shadow
      set = model.shadow.copy();
      for (int q = 0; q < 4; q++) set.ofs[q] = 4 * 256;
      write_shadow(set, 0);
      commit_and_wait();
      check_active("the first swap");
      set = random_set(6000);
      for (int q = 0; q < 4; q++) begin
        set.tap[q][k0] = 1034 * 256 + 77;
        set.ofs[q] = -6 * 256 - 19;
      end
      write_shadow(set, 0);
      begin
        longint swap_frame;
        commit_now(swap_frame);
        window_first = swap_frame * FRAME_CYCLES + 9 - 6;
        window_last = swap_frame * FRAME_CYCLES + 9 + 5;
        window_checked = 0;
        while (model.cycle <= window_last + 2) @(posedge vif.core_clk);
        if (window_checked != 12)
          mismatch($sformatf("only %0d of the 12 output cycles around the swap matched the model", window_checked));
        note($sformatf("%0d output cycles around the swap at frame %0d matched, taps and offset changed together",
                       window_checked, swap_frame));
      end
      check_active("the second swap");
      check_shadow("the second swap");
      check_counts();

      // Rounding and saturation at the swap
      set = new;
      for (int q = 0; q < 4; q++)
        for (int k = 0; k < taps; k++) begin
          int values [10] = '{32'h7FFFF, -32'h80000, 127, 128, -128, -129, 32'h7FF7F, 32'h7FF80, -32'h7FF81, 383};
          set.tap[q][k] = values[(q * taps + k) % 10];
        end
      set.ofs[0] = 32'h7FFFF;
      set.ofs[1] = -32'h80000;
      set.ofs[2] = 383;
      set.ofs[3] = -385;
      write_shadow(set, 0);
      commit_and_wait();
      check_active("saturating swap");
      wait_cycles(600);

      // A slow load spans several boundaries and must not go live before its commit
      previous_active = model.active.copy();
      set = random_set(9000);
      write_shadow(set, 70);
      if (!previous_active.same(model.active)) mismatch("active set changed without a commit");
      check_active("a slow load without commit");
      begin
        longint swap_frame;
        commit_now(swap_frame, 4);
        check_status_bit(ST_PENDING, 1, "software commit pending");
        write_expect(shadow_tap_addr(1, 1), 32'h1234, ERROR, status);
        write_expect(SHADOW_OFS_BASE + 8, 32'h4321, ERROR, status);
        write_expect(CMD_ADDR, CMD_COMMIT, OKAY, status);
        if (frame_now() != swap_frame - 1) stop_failed("bench: the transfers behind a commit left its frame");
        check_shadow("shadow writes while a commit is pending");
        while (model.commit_pending) @(posedge vif.core_clk);
      end
      wait_position(40, 300);
      check_status_bit(ST_PENDING, 0, "after the swap");
      check_active("the slow load's commit");
      check_counts();

      // Commits that meet a frame boundary swap at it or at the next one, whole
      for (int n = 0; n < 6; n++) begin
        set = random_set(8000);
        write_shadow(set, 0);
        commit_near_boundary(n * 3 - 9);
      end
      check_active("commits at boundaries");
      read_reg(COUNT_ADDR, counts);
      model.swap_count = int'(counts[31:16]);

      // Software commits against an LMS pass: refused while the engine owns the shadow, no partial set
      fine_dac_mismatch();
      loop_on = 1;
      write_reg(LAG_ADDR, LOOP_LAG);
      write_reg(STEP_ADDR, {19'h0, 5'd2, 3'b000, 5'd4});
      begin
        longint frame;
        int guard;
        request_capture(1, frame);
        wait_capture();
        errors_seen = 0;
        okays_seen = 0;
        guard = 0;
        while (lms_in_flight() && guard < 600) begin
          ahb.clear_list();
          ahb.add(1, CMD_ADDR, CMD_COMMIT);
          ahb.run_list();
          if (ahb.list_status[0] == ERROR) errors_seen++;
          else okays_seen++;
          guard++;
        end
        note($sformatf("commits against the LMS pass: %0d OKAY, %0d ERROR", okays_seen, errors_seen));
        if (lms_in_flight()) mismatch("LMS pass never swapped while commits were written");
        if (errors_seen == 0) mismatch("no commit was refused while the LMS engine owned the shadow set");
      end
      wait_frames(2);
      wait_position(40, 300);
      read_reg(COUNT_ADDR, counts);
      if (counts[15:0] != 16'(model.pass_count)) mismatch($sformatf("PASS_COUNT %0d, model %0d", counts[15:0], model.pass_count));
      model.swap_count = int'(counts[31:16]);
      model.commit_pending = 0;
      check_shadow("commits against an LMS pass");
      check_active("commits against an LMS pass");
    endtask

    // Closed-loop convergence pass by pass, sub-LSB updates, and background calibration
    task automatic run_lms();
      real rms;
      real first_rms;
      dcal_set previous;
      dcal_set active_before;
      dcal_set solution;
      dcal_set start;
      bit [31:0] counts;
      setup(8'h70, 8'h8F, 0);
      fine_dac_mismatch();
      loop_on = 1;
      stream_mode = RANDOM;
      valid_percent = 100;
      write_reg(LAG_ADDR, LOOP_LAG);
      write_reg(STEP_ADDR, {19'h0, 5'd2, 3'b000, 5'd4});
      wait_cycles(600);
      first_rms = 0.0;
      for (int pass = 1; pass <= 4; pass++) begin
        if (pass == 2) calibrate_pass_reading("pass 2", rms);
        else calibrate_pass($sformatf("pass %0d", pass), rms);
        if (pass == 1) first_rms = rms;
        note($sformatf("pass %0d: error %0.2f LSB rms, PASS_COUNT %0d", pass, rms, model.pass_count));
        check_shadow($sformatf("pass %0d", pass));
        check_active($sformatf("pass %0d", pass));
        check_reg(STATUS_ADDR, 32'h10);
      end
      if (!(rms < first_rms * 0.6)) mismatch($sformatf("error went from %0.2f to %0.2f LSB rms", first_rms, rms));

      // The last capture stays readable once disabled
      set_enable(0);
      check_capture("the fourth pass");
      set_enable(1);

      // Updates below one LSB accumulate in the shadow's fraction bits. The passes start from the DAC solution with
      // phase 1's main tap 10 LSB too high, so they must pull that tap down by a fraction of an LSB each time, and
      // by more than one LSB together, whatever the passes before left in the shadow.
      solution = dac_solution();
      start = solution.copy();
      start.tap[1][k0] += 10 * 256;
      write_reg(STEP_ADDR, {19'h0, 5'd6, 3'b000, 5'd8});
      write_shadow(start, 0);
      commit_and_wait();
      check_active("the sub-LSB start");
      active_before = model.active.copy();
      for (int pass = 1; pass <= 5; pass++) begin
        int largest;
        int main_change;
        previous = model.shadow.copy();
        calibrate_pass($sformatf("fine pass %0d", pass), rms);
        largest = 0;
        for (int q = 0; q < 4; q++)
          for (int k = 0; k < taps; k++) begin
            int change;
            change = model.shadow.tap[q][k] - previous.tap[q][k];
            if (change > largest) largest = change;
            if (-change > largest) largest = -change;
          end
        main_change = model.shadow.tap[1][k0] - previous.tap[1][k0];
        check_shadow($sformatf("fine pass %0d", pass));
        note($sformatf("fine pass %0d: main tap of phase 1 moved %0d/256 LSB to %0d (solution %0d), active %0d, largest change %0d/256, error %0.2f LSB rms",
                       pass, main_change, model.shadow.tap[1][k0], solution.tap[1][k0], model.active.tap[1][k0],
                       largest, rms));
        if (largest >= 256) mismatch($sformatf("bench: fine pass %0d moved a tap by %0d/256, not below one LSB", pass, largest));
        if (main_change >= 0) mismatch($sformatf("fine pass %0d did not move the main tap of phase 1 down", pass));
      end
      if (active_before.tap[1][k0] - model.active.tap[1][k0] < 1)
        mismatch($sformatf("sub-LSB updates moved the active main tap of phase 1 from %0d only to %0d",
                           active_before.tap[1][k0], model.active.tap[1][k0]));
      check_active("fine passes");

      // CAL_AUTO repeats capture, pass and commit in the background
      write_reg(STEP_ADDR, {19'h0, 5'd2, 3'b000, 5'd4});
      dac_gain[3] = dac_gain[3] * 1.01;
      begin
        longint frame;
        int passes;
        int status;
        bit [31:0] unused;
        passes = model.pass_count;
        wait_position(40, 300);
        frame = frame_now();
        access(1, CTRL_ADDR, model.ctrl_word() | 32'h2, OKAY, status, unused);
        capture_frame = frame + 1;
        capture_calibrate = 1;
        capture_done = 0;
        auto_spawn = 1;
        for (int guard = 0; guard < 16 && model.pass_count < passes + 2; guard++) wait_frames(1);
        if (model.pass_count < passes + 2) mismatch("CAL_AUTO gave fewer than two passes in 16 frames");
        wait_position(40, 300);
        access(1, CTRL_ADDR, model.ctrl_word() & ~32'h2, OKAY, status, unused);
        auto_spawn = 0;
        wait_frames(8);
        wait_position(40, 300);
        read_reg(COUNT_ADDR, counts);
        if (counts[15:0] == 16'(model.pass_count)) pending.delete();
        else if (lms_in_flight()) settle_pass("the last CAL_AUTO pass", 4);
        capture_frame = -1;
        check_counts();
        check_shadow("CAL_AUTO");
        check_active("CAL_AUTO");
      end

      // A fine DAC offset of 3,000 LSB keeps e saturated, so with no shift the offsets saturate both ways
      dac_offset[0] = 3000.0;
      dac_offset[2] = -3000.0;
      write_reg(STEP_ADDR, 32'h0);
      calibrate_pass("saturating pass", rms);
      check_shadow("saturating pass");
      check_active("saturating pass");
      if (model.shadow.ofs[0] != -524288 || model.shadow.ofs[2] != 524287)
        mismatch($sformatf("bench: the saturating pass left offsets %0d and %0d", model.shadow.ofs[0],
                           model.shadow.ofs[2]));
    endtask

    task automatic run_tables();
      int status;
      bit [31:0] data;
      longint frame;
      setup(8'h70, 8'h8F, 0);
      stream_mode = RANDOM;
      valid_percent = 90;
      wait_cycles(300);

      // The datapath owns the tables while enabled
      write_expect(TABLE_BASE + 16'h0204, 32'hDEAD_BEEF, ERROR, status);
      read_expect(TABLE_BASE + 16'h0A00, ERROR, status, data);
      read_expect(CAP_OBS_BASE + 16'h0010, ERROR, status, data);
      read_expect(CAP_REF_BASE + 16'h0FF8, ERROR, status, data);

      // A table access right behind the write that clears ENABLE
      quiet_begin();
      ahb.clear_list();
      ahb.add(1, CTRL_ADDR, model.ctrl_word() & ~32'h1);
      ahb.add(1, TABLE_BASE + 16'h0400 + 16'h33 * 4, 32'h0BAD_F00D);
      ahb.add(0, TABLE_BASE + 16'h0400 + 16'h33 * 4, 0);
      ahb.add(0, TABLE_BASE + 16'h0204, 0);
      ahb.run_list();
      for (int i = 0; i < 4; i++)
        if (ahb.list_status[i] != OKAY) mismatch($sformatf("transfer %0d right after ENABLE cleared got ERROR", i));
      apply_write(CTRL_ADDR, model.ctrl_word() & ~32'h1);
      apply_write(TABLE_BASE + 16'h0400 + 16'h33 * 4, 32'h0BAD_F00D);
      if (ahb.list_rdata[2] !== 32'h0BAD_F00D) mismatch($sformatf("table word reads %h after write", ahb.list_rdata[2]));
      quiet_end();
      check_reg(TABLE_BASE + 16'h0204, model.table_word[0][8'h81]);

      // One word written twice must hold the second value only
      for (int j = 0; j < 4; j++) begin
        int addresses [5] = '{8'h00, 8'h55, 8'hAA, 8'hFF, 8'h3C};
        foreach (addresses[n]) begin
          bit [15:0] addr;
          addr = TABLE_BASE + 16'(j * 16'h400 + addresses[n] * 4);
          write_reg(addr, 32'hA5A5_5A5A ^ 32'(n));
          write_reg(addr, 32'h5A5A_A5A5 ^ 32'(j << 8));
          check_reg(addr, 32'h5A5A_A5A5 ^ 32'(j << 8));
          write_reg(addr, 32'hFFFF_FFFF);
          write_reg(addr, 32'h0000_0000);
          check_reg(addr, 32'h0);
        end
      end

      // Every word of every table, then every code through the datapath
      load_tables(8'h00, 8'hFF, 0);
      for (int n = 0; n < 40; n++) begin
        int j;
        int a;
        j = random_range(0, 3);
        a = random_range(0, 255);
        check_reg(TABLE_BASE + 16'(j * 16'h400 + a * 4), model.table_word[j][a]);
      end
      code_low = 8'h00;
      code_high = 8'hFF;
      set_enable(1);
      wait_cycles(1200);

      // Two captures in a row, each read back in full words
      for (int n = 1; n <= 2; n++) begin
        request_capture(0, frame);
        check_status_bit(ST_ABORTED, 0, "capture requested");
        wait_capture();
        wait_position(40, 300);
        check_reg(STATUS_ADDR, 32'h10);
        set_enable(0);
        check_capture($sformatf("capture %0d", n));
        set_enable(1);
      end
    endtask

    task automatic run_ahb_errors();
      int status;
      bit [31:0] data;
      int unlisted [$] = '{16'h0024, 16'h0028, 16'h0100, 16'h0FFC, 16'h2018, 16'h201C, 16'h2090, 16'h20FC,
                           16'h2118, 16'h2190, 16'h21FC, 16'h2200, 16'h2FFC, 16'h3000, 16'h3FFC, 16'h6000,
                           16'h8000, 16'hFFFC};
      setup(8'h70, 8'h8F, 0);
      stream_mode = RANDOM;
      valid_percent = 95;

      // Sizes other than a word, and unaligned addresses
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        access(0, CTRL_ADDR, 0, ERROR, status, data, 3'(size));
        access(1, LAG_ADDR, 32'h77, ERROR, status, data, 3'(size));
      end
      for (int offset = 1; offset < 4; offset++) begin
        read_expect(CTRL_ADDR + 16'(offset), ERROR, status, data);
        write_expect(LAG_ADDR + 16'(offset), 32'h66, ERROR, status);
      end
      check_reg(LAG_ADDR, 0);

      // Addresses not in the map
      foreach (unlisted[n]) begin
        read_expect(16'(unlisted[n]), AUTO, status, data);
        write_expect(16'(unlisted[n]), 32'h5555_AAAA, AUTO, status);
      end

      // Read-only locations, and the bits that read 0
      write_expect(ID_ADDR, 32'h0, ERROR, status);
      write_expect(STATUS_ADDR, 32'h3F, ERROR, status);
      write_expect(COUNT_ADDR, 32'h1, ERROR, status);
      write_expect(FRAME_ADDR, 32'h1, ERROR, status);
      write_expect(active_tap_addr(0, 0), 32'h1, ERROR, status);
      write_expect(ACTIVE_OFS_BASE + 12, 32'h1, ERROR, status);
      write_expect(CAP_OBS_BASE, 32'h1, ERROR, status);
      write_expect(CAP_REF_BASE + 16'h0FFC, 32'h1, ERROR, status);
      check_reg(CMD_ADDR, 0);
      write_reg(CTRL_ADDR, 32'hFFFF_FFF1 & ~32'h2);
      check_reg(CTRL_ADDR, 32'hF1);
      write_reg(LAG_ADDR, 32'hFFFF_FF2A);
      check_reg(LAG_ADDR, 32'h2A);
      write_reg(STEP_ADDR, 32'hFFFF_FFFF);
      check_reg(STEP_ADDR, 32'h1F1F);
      write_reg(STEP_ADDR, 32'h0000_0308);
      write_reg(LAG_ADDR, 0);
      check_active("read-only writes");
      check_frame_reg();

      // Tables and captures while enabled, coarse delay limits
      write_expect(TABLE_BASE + 16'h0C10, 32'h1, ERROR, status);
      read_expect(TABLE_BASE + 16'h0C10, ERROR, status, data);
      read_expect(CAP_REF_BASE + 16'h0100, ERROR, status, data);
      foreach (unlisted[n]) if (n < 4) write_expect(DELAY_ADDR, 32'(n == 0 ? 35 : n == 1 ? 45 : n == 2 ? 0 : 63), ERROR, status);
      write_expect(DELAY_ADDR, 32'(36 + k0 + 1), ERROR, status);
      write_expect(DELAY_ADDR, 32'(36 + k0 - 1), ERROR, status);
      check_reg(DELAY_ADDR, 36 + k0);
      write_reg(DELAY_ADDR, 36 + k0 + 4);
      write_reg(DELAY_ADDR, 36 + k0);

      // Bits 31:6 of COARSE_DELAY are ignored, so bits 5:0 alone decide the response and the delay
      write_expect(DELAY_ADDR, 32'hFFFF_FFC0 | 32'(36 + k0 + 4), OKAY, status);
      check_reg(DELAY_ADDR, 36 + k0 + 4);
      wait_cycles(200);
      write_expect(DELAY_ADDR, 32'h0000_0040 | 32'd35, ERROR, status);
      write_expect(DELAY_ADDR, 32'h8000_0000 | 32'(36 + k0 + 1), ERROR, status);
      write_expect(DELAY_ADDR, 32'h0000_0040 | 32'(36 + k0), OKAY, status);
      check_reg(DELAY_ADDR, 36 + k0);
      wait_cycles(200);

      // Commit pending: shadow writes refused, a second commit accepted without effect
      begin
        longint swap_frame;
        dcal_set set;
        int swaps;
        set = random_set(4000);
        write_shadow(set, 0);
        swaps = model.swap_count;
        commit_now(swap_frame, 2);
        write_expect(shadow_tap_addr(2, 0), 32'h0001_0000, ERROR, status);
        write_expect(CMD_ADDR, CMD_COMMIT, OKAY, status);
        if (frame_now() != swap_frame - 1) stop_failed("bench: the writes behind a commit left its frame");
        while (model.commit_pending) @(posedge vif.core_clk);
        wait_frames(1);
        wait_position(40, 300);
        if (model.swap_count != swaps + 1) mismatch("bench: one swap expected");
        check_counts();
        check_shadow("writes while pending");
      end

      // CMD written with 0 is accepted and starts nothing
      write_expect(CMD_ADDR, 32'h0, OKAY, status);
      wait_frames(2);
      wait_position(40, 300);
      check_reg(STATUS_ADDR, 32'h0);
      check_counts();

      // Several CMD bits: none is taken when one of them gets ERROR
      set_enable(0);
      write_expect(CMD_ADDR, CMD_COMMIT | CMD_CAPTURE, ERROR, status);
      check_status_bit(ST_PENDING, 0, "COMMIT written with a refused CAPTURE");
      set_enable(1);
      wait_frames(1);
      check_counts();

      // COMMIT and CAPTURE together: the swap at the next boundary and the capture of the first whole enabled frame
      begin
        longint now;
        longint frame;
        dcal_set set;
        set = random_set(4000);
        write_shadow(set, 0);
        wait_request_window();
        now = frame_now();
        access(1, CMD_ADDR, CMD_COMMIT | CMD_CAPTURE, OKAY, status, data);
        if (frame_now() != now) stop_failed("bench: COMMIT and CAPTURE left their frame window");
        frame = capture_start(now);
        if (status == OKAY) begin
          model.commit();
          software_swap_frame = now + 1;
          capture_frame = frame;
          capture_calibrate = 0;
          capture_done = 0;
        end
        write_expect(CMD_ADDR, CMD_COMMIT | CMD_CAPTURE, ERROR, status);
        wait_capture();
        wait_position(40, 300);
        check_reg(STATUS_ADDR, 32'h10);
        check_counts();
        check_active("COMMIT and CAPTURE in one write");
        set_enable(0);
        check_capture("COMMIT and CAPTURE in one write");
        set_enable(1);
      end

      // Capture requests that meet
      begin
        longint frame;
        request_capture(0, frame);
        write_expect(CMD_ADDR, CMD_CAPTURE, ERROR, status);
        write_expect(CMD_ADDR, CMD_CALIBRATE, ERROR, status);
        write_expect(CMD_ADDR, CMD_COMMIT | CMD_CAPTURE, ERROR, status);
        check_status_bit(ST_PENDING, 0, "COMMIT written with a refused CAPTURE");
        wait_frames(1);
        wait_position(100, 200);
        check_status_bit(ST_CAP_BUSY, 1, "capture running");
        write_expect(CMD_ADDR, CMD_CAPTURE, ERROR, status);
        wait_capture();
      end

      // The LMS engine owns the shadow from its first write to the swap
      fine_dac_mismatch();
      loop_on = 1;
      write_reg(LAG_ADDR, LOOP_LAG);
      write_reg(STEP_ADDR, {19'h0, 5'd2, 3'b000, 5'd4});
      begin
        bit seen;
        bit busy_seen;
        bit met;
        seen = 0;
        busy_seen = 0;
        for (int attempt = 0; attempt < 4 && !seen; attempt++) begin
          longint frame;
          bit [31:0] status_word;
          write_reg(LAG_ADDR, 32'(LOOP_LAG + attempt * 97));
          met = 0;
          request_capture(1, frame);
          write_expect(CMD_ADDR, CMD_CALIBRATE, ERROR, status);
          wait_capture();
          while (lms_in_flight()) begin
            longint now;
            @(posedge vif.core_clk);
            if (frame_position() < 20 || frame_position() > 400) continue;
            now = frame_now();
            read_status(status_word);
            if (status_word[ST_LMS_BUSY] && !status_word[ST_PENDING] && frame_now() == now && !met) begin
              bit accepted;
              busy_seen = 1;
              request_while_running(CMD_CALIBRATE, accepted);
              met = accepted;
              request_while_running(CMD_CAPTURE, accepted);
              met = met || accepted;
            end
            if (status_word[ST_LMS_OWNS] && frame_now() == now && frame_position() < frame_room(3, 420)) begin
              seen = 1;
              if (!status_word[ST_PENDING] && !status_word[ST_LMS_BUSY])
                mismatch($sformatf("STATUS %h: owned shadow neither pending nor busy", status_word));
              access(1, CMD_ADDR, CMD_COMMIT, ERROR, status, data);
              access(1, shadow_tap_addr(0, 0), 32'h7, ERROR, status, data);
              access(1, SHADOW_OFS_BASE + 4, 32'h7, ERROR, status, data);
              break;
            end
            wait_cycles(40);
          end
          settle_pass($sformatf("LMS ownership attempt %0d", attempt), 8);
        end
        if (!seen) mismatch("STATUS never showed LMS_OWNS_SHADOW during four passes");
        if (!busy_seen) mismatch("STATUS never showed LMS_BUSY during four passes");
        check_shadow("refused writes while the engine owned the shadow");
      end

      // A capture requested while the LMS commit waits for its swap is accepted, and takes the frame after the swap
      begin
        bit hit;
        hit = 0;
        for (int attempt = 0; attempt < 3 && !hit; attempt++) begin
          longint frame;
          longint swap_frame;
          bit [31:0] status_word;
          request_capture(1, frame);
          wait_capture();
          while (lms_in_flight()) begin
            longint now;
            @(posedge vif.core_clk);
            if (frame_position() < 20 || frame_position() > frame_room(2, 380)) continue;
            now = frame_now();
            read_status(status_word);
            if (status_word[ST_PENDING] && !status_word[ST_LMS_BUSY] && frame_now() == now) begin
              hit = 1;
              swap_frame = now + 1;
              access(1, CMD_ADDR, CMD_CAPTURE, OKAY, status, data);
              if (frame_now() != now) stop_failed("bench: the capture request left the frame of the pending commit");
              break;
            end
            wait_cycles(40);
          end
          settle_pass($sformatf("the LMS pass before a capture request, attempt %0d", attempt), 8);
          if (hit && status == OKAY) begin
            bit [31:0] word;
            if (frame_now() != swap_frame) stop_failed("bench: the LMS swap was settled too late");
            capture_frame = swap_frame + 1;
            capture_calibrate = 0;
            capture_done = 0;
            wait_capture();
            wait_position(40, 300);
            check_reg(STATUS_ADDR, 32'h10);
            check_counts();
            set_enable(0);
            read_reg(CAP_REF_BASE + 16'h0100, word);
            if (word !== model.cap_ref[32][31:0]) begin
              bit [63:0] taken;
              taken = model.cap_ref[32];
              model.capture(swap_frame, model.cap_lag);
              note($sformatf("CAP_REF[32] reads %h; frame %0d gives %h, frame %0d gives %h", word, swap_frame + 1,
                             taken[31:0], swap_frame, model.cap_ref[32][31:0]));
              model.capture(swap_frame + 1, model.cap_lag);
            end
            check_capture("a capture requested while the LMS commit waited for its swap");
            set_enable(1);
          end
        end
        if (!hit) mismatch("STATUS never showed the LMS commit waiting for its swap");
      end

      // CMD bits 31:3 are ignored. Alone they start nothing, and with CAPTURE and CALIBRATE both set they request
      // one calibration: one capture, one LMS pass and its commit.
      begin
        longint now;
        longint frame;
        bit [31:0] status_before;
        bit [31:0] status_word;
        wait_position(40, 300);
        read_status(status_before);
        write_expect(CMD_ADDR, 32'hFFFF_FFF8, OKAY, status);
        wait_frames(2);
        wait_position(40, 300);
        check_reg(STATUS_ADDR, status_before);
        check_counts();

        wait_request_window();
        now = frame_now();
        frame = capture_start(now);
        access(1, CMD_ADDR, 32'hFFFF_FFF8 | CMD_CAPTURE | CMD_CALIBRATE, OKAY, status, data);
        if (frame_now() != now) stop_failed("bench: CAPTURE and CALIBRATE left their frame window");
        if (status == OKAY) begin
          capture_frame = frame;
          capture_calibrate = 1;
          capture_done = 0;
        end
        wait_capture();
        settle_pass("CAPTURE and CALIBRATE in one write", 8);
        wait_frames(2);
        wait_position(40, 300);
        read_status(status_word);
        if (status_word !== 32'h10)
          mismatch($sformatf("STATUS %h two frames after CAPTURE and CALIBRATE in one write, expected 10", status_word));
        check_counts();
        check_active("CAPTURE and CALIBRATE in one write");
      end

      // Back-to-back transfers mixing OKAY and ERROR
      ahb.clear_list();
      ahb.add(0, ID_ADDR, 0);
      ahb.add(1, 16'h0024, 32'h1);
      ahb.add(0, LAG_ADDR, 0);
      ahb.add(0, 16'h0002, 0, 3'd2);
      ahb.add(1, STATUS_ADDR, 32'h0);
      ahb.add(0, STEP_ADDR, 0);
      ahb.run_list();
      begin
        int expected [6] = '{OKAY, ERROR, OKAY, ERROR, ERROR, OKAY};
        for (int i = 0; i < 6; i++)
          if (ahb.list_status[i] != expected[i])
            mismatch($sformatf("pipelined transfer %0d got %0d, expected %0d", i, ahb.list_status[i], expected[i]));
        if (ahb.list_rdata[0] !== model.id_word()) mismatch("pipelined ID read");
        if (ahb.list_rdata[2] !== 32'(model.cap_lag)) mismatch("pipelined CAP_LAG read");
        if (ahb.list_rdata[5] !== model.step_word()) mismatch("pipelined LMS_STEP read");
      end

      // hready low holds the address phase, and an IDLE transfer does nothing
      fork
        begin
          vif.hready_low = 1;
          wait_hclk(6);
          vif.hready_low = 0;
        end
        begin
          @(posedge vif.hclk);
          write_expect(LAG_ADDR, 32'h19, OKAY, status);
        end
      join
      check_reg(LAG_ADDR, 32'h19);
      @(posedge vif.hclk);
      #(0.5);
      vif.hsel = 1;
      vif.htrans = 2'b00;
      vif.hwrite = 1;
      vif.haddr = LAG_ADDR;
      vif.hwdata = 32'h55;
      wait_hclk(4);
      #(0.5);
      vif.hsel = 0;
      check_reg(LAG_ADDR, 32'h19);

      // Each lane clock alone, then all
      for (int lane = 0; lane < 4; lane++) begin
        write_reg(CTRL_ADDR, (model.ctrl_word() & ~32'hF0) | (32'h10 << lane));
        wait_cycles(60);
      end
      write_reg(CTRL_ADDR, model.ctrl_word() | 32'hF0);
      wait_cycles(60);

      // Capture and table reads while disabled, writes still refused
      set_enable(0);
      write_expect(CAP_OBS_BASE + 16'h0808, 32'h1, ERROR, status);
      check_capture("the last pass");
      read_expect(TABLE_BASE + 16'h0C00 + 16'h80 * 4, OKAY, status, data);

      // Capture and calibration refused while disabled
      write_expect(CMD_ADDR, CMD_CAPTURE, ERROR, status);
      write_expect(CMD_ADDR, CMD_CALIBRATE, ERROR, status);
      check_reg(STATUS_ADDR, 32'h10);

      // scan_mode holds every lane clock low, here with scan_clk stopped and so both trees
      wait_cycles(20);
      switch_scan_mode(1, 0);
      #(60.0);
      switch_scan_mode(0, 0);
      wait_cycles(60);
    endtask

    task automatic run_resets();
      int status;
      bit [31:0] data;
      longint frame;
      dcal_set set;
      setup(8'h70, 8'h8F, 0);
      stream_mode = RANDOM;
      valid_percent = 90;
      write_reg(LAG_ADDR, 32'h33);
      write_reg(STEP_ADDR, 32'h0506);
      write_reg(DELAY_ADDR, 36 + k0 + 4);
      set = random_set(5000);
      write_shadow(set, 0);
      commit_and_wait();
      request_capture(0, frame);
      wait_capture();

      // Core reset alone in mid-traffic, with an access during it. The reset lasts 40 ns at any core_clk period,
      // so that the write's address phase comes on the first hclk edge after the pin rises, and must get ERROR.
      fork
        core_reset_pulse(cycles_covering(40.0));
        begin
          wait_hclk(4);
          read_expect(CTRL_ADDR, ERROR, status, data);

          // The read ends on an hclk edge and the write's address phase is taken two edges later. Where that would
          // come before the pin rises, the write waits whole hclk cycles, so that it meets the first edge after.
          begin
            realtime now;
            now = $realtime;
            while (now + 2.0 * hclk_period() <= core_release_due + 0.1) begin
              wait_hclk(1);
              now = $realtime;
            end
          end
          write_expect(LAG_ADDR, 32'h44, ERROR, status);
        end
      join
      // The design sees the pin at the next grid copy, up to 0.1 ns later, and the write must meet the first hclk
      // edge after that
      if (ahb.address_time - core_release_time <= 0.1 || ahb.address_time - core_release_time >= hclk_period() + 0.1)
        stop_failed($sformatf("bench: the write's address phase came %0.3f ns after core_rst_n rose, not on the next edge",
                              ahb.address_time - core_release_time));
      wait_hclk(3);
      check_reset_values(1);
      check_capture("core reset");
      for (int j = 0; j < 4; j++) check_reg(TABLE_BASE + 16'(j * 16'h400 + 8'h80 * 4), model.table_word[j][8'h80]);
      set_enable(1);
      wait_cycles(800);
      measure_latency();

      // Core reset while a write waits in the bridge
      fork
        write_expect(LAG_ADDR, 32'h55, ERROR, status);
        begin
          ahb.after_address(1.0);
          vif.core_rst_n = 0;
        end
      join
      wait_cycles(20);
      @(negedge vif.core_clk);
      #(core_period / 8.0);
      vif.core_rst_n = 1;
      wait_hclk(4);
      check_reg(LAG_ADDR, 0);

      // The same with a table write, whose word is then unknown
      fork
        write_expect(TABLE_BASE + 16'h0800 + 16'h81 * 4, 32'h1_0200, ERROR, status);
        begin
          ahb.after_address(1.0);
          vif.core_rst_n = 0;
        end
      join
      model.table_known[2][8'h81] = 0;
      wait_cycles(20);
      @(negedge vif.core_clk);
      #(core_period / 8.0);
      vif.core_rst_n = 1;
      wait_hclk(4);
      write_reg(TABLE_BASE + 16'h0800 + 16'h81 * 4, table_image(2, 8'h81));

      // The first access after the pin rises: ERROR at the first edge, served from the third
      for (int edge_index = 1; edge_index <= 3; edge_index++) begin
        int expected;
        vif.core_rst_n = 0;
        wait_hclk(12);
        expected = (edge_index == 1) ? ERROR : (edge_index == 2) ? EITHER : OKAY;
        #(0.5);
        if (edge_index == 1) begin
          ahb.start_now = 1;
          fork
            write_expect(LAG_ADDR, 32'h61, expected, status);
            begin
              #(1.0);
              vif.core_rst_n = 1;
            end
          join
          ahb.start_now = 0;
        end else begin
          #(1.0);
          vif.core_rst_n = 1;
          if (edge_index == 3) @(posedge vif.hclk);
          write_expect(LAG_ADDR, 32'h60 + edge_index, expected, status);
        end
        note($sformatf("access with its address phase at hclk edge %0d after release: %s", edge_index,
                       status == OKAY ? "OKAY" : "ERROR"));
        wait_hclk(3);
        check_reg(LAG_ADDR, model.cap_lag);
      end

      // Lanes through a reset while enabled and streaming
      set_enable(1);
      wait_cycles(600);
      core_reset_pulse(12);
      wait_hclk(3);
      check_reset_values(0);
      set_enable(1);
      wait_cycles(400);
      measure_latency();
    endtask

    // A register write and, right behind it on the bus, a read, with core_rst_n low for low_cycles core_clk cycles
    // from the falling core_clk edge start cycles after the write's address phase (no reset for a start below 0).
    // Returns when both have ended and the AHB side has seen the release, with the span of the pair in cycles.
    task automatic short_reset_pair(input bit [15:0] register, input bit [31:0] written, input bit [15:0] word_addr,
                                    input int start, input int low_cycles, output int write_status,
                                    output int read_status, output bit [31:0] read_data, output real span);
      realtime first;
      realtime last;
      fork
        begin
          ahb.clear_list();
          ahb.add(1, register, written);
          ahb.add(0, word_addr, 0);
          ahb.run_list();
          last = $realtime;
        end
        begin
          ahb.after_address(0.0);
          first = ahb.address_time;
          if (start >= 0) begin
            repeat (start + 1) @(negedge vif.core_clk);
            #(core_period / 8.0);
            vif.core_rst_n = 0;
            repeat (low_cycles) @(negedge vif.core_clk);
            #(core_period / 8.0);
            vif.core_rst_n = 1;
            wait_hclk(3);
          end
        end
      join
      write_status = ahb.list_status[0];
      read_status = ahb.list_status[1];
      read_data = ahb.list_rdata[1];
      span = (last - first) / core_period;
      if (write_status == LOST || read_status == LOST)
        mismatch($sformatf("transfer lost without hresetn (reset start %0d, %0d cycles low)", start, low_cycles));
    endtask

    // The outcome of a short reset trial from its effects read back. Letters: E ERROR, B performed before the
    // reset, A performed after it, D ERROR and performed after it; e ERROR, o the word from before the reset, r
    // the word's reset value.
    function string judge_reset_trial(dcal_reset_trial trial, int last_start, int register_status,
                                      bit [31:0] register_after, int word_status, bit [31:0] word_after);
      string fault;
      string write_letter;
      string read_letter;
      if (register_status != OKAY || word_status != OKAY)
        mismatch($sformatf("read-back after a short core reset got ERROR (start %0d, %0d cycles low)", trial.start,
                           trial.low_cycles));
      else if (trial.variant == 1 && word_after !== trial.word_reset)
        mismatch($sformatf("shadow %h reads %h after a short core reset, reset value %h (start %0d, %0d cycles low)",
                           trial.word_addr, word_after, trial.word_reset, trial.start, trial.low_cycles));

      fault = short_reset_fault(trial.reset_seen, trial.write_status != OKAY, trial.register_bits, register_after,
                                trial.register_reset, trial.read_status != OKAY, trial.read_data, trial.word_before,
                                trial.word_reset, trial.variant == 0);
      if (fault != "")
        mismatch($sformatf("%h written %h then %h read, core_rst_n low %0d cycles from start %0d: %s",
                           trial.register, trial.written, trial.word_addr, trial.low_cycles, trial.start, fault));
      apply_write(trial.register, register_after);

      if (trial.write_status != OKAY) write_letter = (register_after == trial.register_bits) ? "D" : "E";
      else write_letter = (register_after == trial.register_bits) ? "A" : "B";
      if (trial.read_status != OKAY) read_letter = "e";
      else read_letter = (trial.read_data == trial.word_before) ? "o" : "r";

      // The sweep must begin before the write is performed and end after both are
      if (trial.start == 0 && write_letter == "B")
        mismatch("bench: the first reset start came after the write was performed");
      if (trial.start == last_start && {write_letter, read_letter} != "Bo")
        mismatch($sformatf("bench: the last reset start met the pair (%s%s)", write_letter, read_letter));
      return {write_letter, read_letter};
    endfunction

    // Short core resets swept over every core_clk cycle of a write and the read right behind it. The read is of a
    // table word, which the reset keeps, or of a shadow tap, which it clears. Every value in play is distinct, and
    // the last read before each pair is of another location, so a stale or foreign word shows. A trial is judged
    // once the next list has read its register and word back.
    task automatic run_reset_short();
      bit [15:0] pool_addr [32];
      int low_lengths [4] = '{1, 2, 3, 5};
      string outcomes [2][4];
      dcal_reset_trial last;
      int write_status;
      int read_status;
      bit [31:0] read_data;
      real span;
      int last_start;
      int count;
      setup(8'h70, 8'h8F, 0);
      set_enable(0);
      wait_cycles(40);

      // Table words of codes that the datapath does not read here
      ahb.clear_list();
      for (int i = 0; i < 32; i++) begin
        pool_addr[i] = TABLE_BASE + 16'h0C00 + 16'((8'h20 + i) * 4);
        ahb.add(1, pool_addr[i], 32'h3C00_0000 | (32'(i) << 16) | 32'(16'h5A5A ^ 16'(i * 16'h0111)));
      end
      run_checked_list("short reset pool");

      // The pair without a reset sets the sweep, from the address phase to two hclk cycles after both have ended
      short_reset_pair(LAG_ADDR, 32'h9600_0055, pool_addr[0], -1, 0, write_status, read_status, read_data, span);
      if (write_status != OKAY || read_status != OKAY || read_data !== model.table_word[3][8'h20])
        mismatch("write and read without a reset");
      apply_write(LAG_ADDR, 32'h55);
      last_start = $rtoi(span) + 8;
      note($sformatf("write and read take %0.1f core_clk cycles from the address phase, reset starts swept to %0d",
                     span, last_start));

      count = 0;
      last = null;
      for (int variant = 0; variant < 2; variant++) begin
        foreach (low_lengths[l]) begin
          outcomes[variant][l] = "";
          for (int start = 0; start <= last_start; start++) begin
            dcal_reset_trial trial;
            int index;
            trial = new;
            trial.variant = variant;
            trial.length_index = l;
            trial.start = start;
            trial.low_cycles = low_lengths[l];

            // CAP_LAG and LMS_STEP in turn, neither written with its reset value
            if (count % 2 == 0) begin
              trial.register = LAG_ADDR;
              trial.written = 32'h9600_0000 | (32'(count) << 8) | 32'(8'h80 | 8'(count));
              trial.register_bits = trial.written & 32'hFF;
              trial.register_reset = 0;
            end else begin
              trial.register = STEP_ADDR;
              trial.written = 32'h96A0_E0E0 | (32'(5'h11 + count % 8) << 8) | 32'(5'h10 | count % 16);
              trial.register_bits = trial.written & 32'h1F1F;
              trial.register_reset = 32'h0308;
            end
            if (variant == 0) begin
              trial.word_addr = pool_addr[count % 16];
              trial.word_before = model.table_word[3][8'h20 + count % 16];
              trial.word_reset = trial.word_before;
            end else begin
              trial.word_addr = shadow_tap_addr(count % 4, k0);
              trial.word_before = 32'(sext(longint'(20'h8_0000 | 20'(count * 20'h0_0935)), 20));
              trial.word_reset = 32'(256 * 1024);
            end

            // The last trial's shadow word and register, this trial's shadow word, and a read of another location
            ahb.clear_list();
            if (last != null && last.variant == 1) ahb.add(0, last.word_addr, 0);
            if (variant == 1) ahb.add(1, trial.word_addr, trial.word_before);
            if (last != null) ahb.add(0, last.register, 0);
            else ahb.add(0, pool_addr[16], 0);
            ahb.run_list();
            for (int i = 0; i < ahb.list_length; i++)
              if (ahb.list_status[i] != OKAY)
                mismatch($sformatf("transfer to %h between short resets got ERROR", ahb.list_addr[i]));
            if (variant == 1) apply_write(trial.word_addr, trial.word_before);
            index = ahb.list_length - 1;
            if (last != null)
              outcomes[last.variant][last.length_index] = {outcomes[last.variant][last.length_index], " ",
                  judge_reset_trial(last, last_start, ahb.list_status[index], ahb.list_rdata[index],
                                    ahb.list_status[0], ahb.list_rdata[0])};
            else if (ahb.list_rdata[index] !== model.table_word[3][8'h30])
              mismatch("table word before the first short reset");

            trial.resets_before = core_resets;
            short_reset_pair(trial.register, trial.written, trial.word_addr, start, low_lengths[l],
                             trial.write_status, trial.read_status, trial.read_data, span);
            trial.reset_seen = core_resets != trial.resets_before;
            last = trial;
            count++;
          end
        end
      end

      // The last trial, and every pool word, which the resets must have kept
      ahb.clear_list();
      ahb.add(0, last.word_addr, 0);
      ahb.add(0, last.register, 0);
      ahb.run_list();
      outcomes[last.variant][last.length_index] = {outcomes[last.variant][last.length_index], " ",
          judge_reset_trial(last, last_start, ahb.list_status[1], ahb.list_rdata[1], ahb.list_status[0],
                            ahb.list_rdata[0])};
      ahb.clear_list();
      for (int i = 0; i < 32; i++) ahb.add(0, pool_addr[i], 0);
      run_checked_list("table words after the short resets");

      foreach (low_lengths[l]) begin
        note($sformatf("table read, core_rst_n low %0d cycles, starts 0 to %0d:%s", low_lengths[l], last_start,
                       outcomes[0][l]));
        note($sformatf("shadow read, core_rst_n low %0d cycles, starts 0 to %0d:%s", low_lengths[l], last_start,
                       outcomes[1][l]));
      end
      note($sformatf("%0d short core resets", count));

      set_enable(1);
      wait_cycles(400);
      measure_latency();
    endtask

    // hresetn falls inside a write at a given time after its address phase
    task automatic write_through_hreset(input bit [15:0] addr, input bit [31:0] data, input real fall_after,
                                        input bit clear_data, input bit lands, input string why);
      bit [31:0] read_data;
      ahb.clear_wdata = clear_data;
      fork
        begin
          ahb.clear_list();
          ahb.add(1, addr, data);
          ahb.run_list();
        end
        begin
          ahb.after_address(fall_after);
          ahb.set_hresetn(0);
        end
      join
      if (ahb.list_status[0] != LOST) note($sformatf("%s: the write finished before hresetn fell", why));
      if (lands) apply_write(addr, data);
      wait_hclk(4);
      @(posedge vif.hclk);
      #(0.5);
      ahb.set_hresetn(1);
      ahb.start_now = 1;
      read_expect(addr, OKAY, ahb.list_status[0], read_data);
      ahb.start_now = 0;
      ahb.clear_wdata = 1;
      note($sformatf("%s: register %h reads %h", why, addr, read_data));
    endtask

    task automatic run_hreset_mid();
      int status;
      bit [31:0] data;
      setup(8'h70, 8'h8F, 0);
      stream_mode = RANDOM;
      valid_percent = 90;
      write_reg(LAG_ADDR, 32'h22);

      // AHB reset alone in mid-traffic, then a transfer in the first cycle after release
      wait_cycles(200);
      @(posedge vif.hclk);
      #(1.3);
      ahb.set_hresetn(0);
      wait_hclk(10);
      #(0.5);
      ahb.set_hresetn(1);
      ahb.start_now = 1;
      read_expect(CTRL_ADDR, OKAY, status, data);
      ahb.start_now = 0;
      check_reg(LAG_ADDR, 32'h22);
      check_reg(DELAY_ADDR, 36 + k0);
      check_frame_reg();

      // hwdata cleared between address and data phase: CTRL must keep ENABLE
      write_through_hreset(CTRL_ADDR, model.ctrl_word(), 1.0, 1, 0, "CTRL, fall before the data phase");
      write_through_hreset(LAG_ADDR, 32'h5A, 1.0, 1, 0, "CAP_LAG, fall before the data phase, data cleared");
      write_through_hreset(LAG_ADDR, 32'h5B, 1.0, 0, 0, "CAP_LAG, fall before the data phase, data held");
      write_through_hreset(LAG_ADDR, 32'h5C, 2.7, 1, 0, "CAP_LAG, fall in the data phase before its edge");
      write_through_hreset(LAG_ADDR, 32'h5C, 5.0, 1, 0, "CAP_LAG, fall after the data was taken");
      write_through_hreset(LAG_ADDR, 32'h5D, 9.0, 1, 1, "CAP_LAG, fall one edge after the data was taken");
      check_reg(LAG_ADDR, model.cap_lag);

      // A read cut by hresetn changes nothing
      fork
        begin
          ahb.clear_list();
          ahb.add(0, STATUS_ADDR, 0);
          ahb.run_list();
        end
        begin
          ahb.after_address(2.0);
          ahb.set_hresetn(0);
        end
      join
      wait_hclk(3);
      @(posedge vif.hclk);
      #(0.5);
      ahb.set_hresetn(1);
      check_reg(CTRL_ADDR, model.ctrl_word());

      // hresetn falling while a table access is in the core, swept over every hclk edge from the address phase to
      // one edge after the access ends and over four core_clk cycles after each edge. The words are those loaded at
      // setup, all but codes 0x80 and 0x81, and each trial has its own.
      begin
        bit [15:0] sweep_addr [$];
        int sweep_phase [$];
        int sweep_code [$];
        realtime first;
        int last_edge;
        int falls;
        real first_fall;
        real fall_step;
        int trial;
        for (int j = 0; j < 4; j++)
          for (int code = 8'h70; code <= 8'h8F; code++)
            if (code != 8'h80 && code != 8'h81) begin
              sweep_addr.push_back(TABLE_BASE + 16'(j * 16'h400 + code * 4));
              sweep_phase.push_back(j);
              sweep_code.push_back(code);
            end
        set_enable(0);

        // The window: a table write right after a read, as in the trials
        check_reg(sweep_addr[0], model.table_word[sweep_phase[0]][sweep_code[0]]);
        ahb.clear_list();
        ahb.add(1, sweep_addr[0], model.table_word[sweep_phase[0]][sweep_code[0]]);
        fork
          ahb.run_list();
          begin
            ahb.after_address(0.0);
            first = ahb.address_time;
          end
        join
        last_edge = $rtoi(($realtime - first) / 4.0 + 0.5) + 1;

        // A fall in every core_clk cycle: as many falls as core_clk cycles cover the nominal 4.0 ns, at most a period
        // apart, the first no later than 0.3 ns after the edge and the last at least 0.25 ns before the next one, so
        // that its copy comes before that edge. At 1.0 ns they come 0.3, 1.3, 2.3 and 3.3 ns after the edge.
        falls = cycles_covering(4.0);
        first_fall = core_period - 0.25;
        if (first_fall > 0.3) first_fall = 0.3;
        fall_step = (hclk_period() - 0.25 - first_fall) / real'(falls - 1);
        if (fall_step > core_period) fall_step = core_period;
        if (hclk_period() - fall_step * real'(falls - 1) > core_period + 0.036)
          stop_failed($sformatf("bench: the hresetn falls leave %0.3f ns without a fall across the hclk edge",
                                hclk_period() - fall_step * real'(falls - 1)));
        note($sformatf("a table write after a read ends %0d hclk edges after its address phase", last_edge - 1));

        trial = 0;
        for (int write = 1; write >= 0; write--) begin
          string outcomes;
          outcomes = "";
          for (int fall_edge = 0; fall_edge <= last_edge; fall_edge++) begin
            outcomes = {outcomes, " "};
            for (int offset = 0; offset < falls; offset++) begin
              bit [15:0] addr;
              bit [31:0] data;
              bit lands;
              int word;

              // At short periods the sweep has more trials than words. A word then serves again, with data of its
              // own trial, so that a stale word can't pass.
              word = trial % sweep_addr.size();
              addr = sweep_addr[word];
              data = 32'hE100_0000 | (32'(trial) << 16) | 32'(16'h1D2E ^ 16'(trial * 16'h0707));
              ahb.clear_list();
              ahb.add(write, addr, data);
              fork
                ahb.run_list();
                begin
                  ahb.after_address(0.0);
                  repeat (fall_edge) @(posedge vif.hclk);
                  #(first_fall + fall_step * real'(offset));
                  ahb.set_hresetn(0);
                end
              join

              // A write whose data was taken at the edge after its address phase lands if the next edge still saw
              // hresetn high
              status = ahb.list_status[0];
              lands = write && (fall_edge >= 2 || status == OKAY);
              if (status == ERROR) mismatch($sformatf("table access to %h cut by hresetn got ERROR", addr));
              if (lands) apply_write(addr, data);
              wait_hclk(4);
              @(posedge vif.hclk);
              #(0.5);
              ahb.set_hresetn(1);
              check_reg(addr, model.table_word[sweep_phase[word]][sweep_code[word]]);

              // O ended OKAY before the fall, L lost and landed, N lost and not made
              outcomes = {outcomes, status == OKAY ? "O" : lands ? "L" : "N"};
              trial++;
            end
          end
          note($sformatf("table %s with hresetn falling after edges 0 to %0d of the address phase:%s",
                         write ? "writes" : "reads", last_edge, outcomes));
        end

        // No other word changed
        ahb.clear_list();
        foreach (sweep_addr[i]) ahb.add(0, sweep_addr[i], 0);
        run_checked_list("table words after the hresetn sweep");
        set_enable(1);
      end

      wait_cycles(300);
      measure_latency();
    endtask

    // ENABLE was cleared around the LMS engine's writes. Every shadow word must hold its old or its new value and
    // the active set is untouched. Either the writes were stopped (ABORTED set, CAP_VALID cleared, no commit), or
    // the commit had been made and is now cancelled (PASS_COUNT has it, STATUS shows only CAP_VALID).
    task automatic judge_lms_abort(input dcal_set old_set, input dcal_set new_set, input string why,
                                   output int new_words, output int differing);
      dcal_set read_set;
      bit [31:0] counts;
      bit [31:0] status_word;
      shadow_open = 1;
      read_shadow(read_set);
      shadow_open = 0;
      read_reg(COUNT_ADDR, counts);
      read_status(status_word);
      new_words = 0;
      differing = 0;
      for (int q = 0; q < 4; q++) begin
        for (int k = 0; k <= taps; k++) begin
          int old_value;
          int new_value;
          int value;
          old_value = (k < taps) ? old_set.tap[q][k] : old_set.ofs[q];
          new_value = (k < taps) ? new_set.tap[q][k] : new_set.ofs[q];
          value = (k < taps) ? read_set.tap[q][k] : read_set.ofs[q];
          if (old_value != new_value) differing++;
          if (value == new_value && old_value != new_value) new_words++;
          else if (value != old_value)
            mismatch($sformatf("%s: shadow word %0d of phase %0d reads %0d, old %0d, new %0d", why, k, q, value,
                               old_value, new_value));
        end
      end
      if (counts[15:0] == 16'(model.pass_count + 1)) begin
        if (new_words != differing) mismatch($sformatf("%s: committed with %0d of %0d words written", why, new_words, differing));

        // ENABLE that takes effect in the cycle of the last write stops the pass and cancels its commit at once
        if (status_word === 32'h20) note($sformatf("%s: ENABLE met the LMS commit, which counts and is cancelled, and ABORTED is set", why));
        else if (status_word !== 32'h10)
          mismatch($sformatf("%s: STATUS %h after a cancelled commit, expected 10, or 20 where ENABLE met the commit", why,
                             status_word));
        model.pass_count++;
      end else if (counts[15:0] == 16'(model.pass_count)) begin
        if (status_word !== 32'h20) mismatch($sformatf("%s: STATUS %h after stopped writes, expected 20", why, status_word));
      end else mismatch($sformatf("%s: PASS_COUNT %0d, model %0d", why, counts[15:0], model.pass_count));
      if (counts[31:16] != 16'(model.swap_count)) mismatch($sformatf("%s: SWAP_COUNT %0d, model %0d", why, counts[31:16], model.swap_count));
      model.shadow = read_set;
      check_active(why);
    endtask

    task automatic run_disable_abort();
      bit [31:0] counts;
      int status;
      bit [31:0] data;
      longint frame;
      dcal_set shadow_before;
      dcal_set active_before;
      bit [31:0] counts_before;
      setup(8'h70, 8'h8F, 0);
      fine_dac_mismatch();
      loop_on = 1;
      stream_mode = RANDOM;
      valid_percent = 100;
      write_reg(LAG_ADDR, LOOP_LAG);
      write_reg(STEP_ADDR, {19'h0, 5'd2, 3'b000, 5'd4});
      wait_cycles(400);

      // ENABLE cleared in the middle of the capture: no update and no swap
      shadow_before = model.shadow.copy();
      read_reg(COUNT_ADDR, counts_before);
      request_capture(1, frame);
      while (frame_now() < frame) @(posedge vif.core_clk);
      wait_position(200, 260);
      check_status_bit(ST_CAP_BUSY, 1, "capture running");
      set_enable(0);
      check_status_bit(ST_ABORTED, 1, "capture aborted");
      check_status_bit(ST_CAP_VALID, 0, "capture aborted");
      set_enable(1);
      wait_frames(4);
      wait_position(40, 300);
      check_reg(STATUS_ADDR, 32'h20);
      check_reg(COUNT_ADDR, counts_before);
      check_shadow("a capture aborted by ENABLE");
      check_active("a capture aborted by ENABLE");

      // The next capture clears ABORTED, and a whole enabled frame must come first
      wait_position(40, 100);
      set_enable(0);
      set_enable(1);
      request_capture(0, frame);
      if (frame != frame_now() + 2) mismatch("bench: capture after a fresh enable should skip a frame");
      wait_capture();
      wait_position(40, 300);
      check_reg(STATUS_ADDR, 32'h10);
      set_enable(0);
      check_capture("capture after a whole enabled frame");
      set_enable(1);
      wait_frames(1);

      // ENABLE cleared during the LMS pass
      begin
        bit hit;
        hit = 0;
        for (int attempt = 0; attempt < 3 && !hit; attempt++) begin
          bit [31:0] status_word;
          shadow_before = model.shadow.copy();
          request_capture(1, frame);
          wait_capture();
          while (lms_in_flight()) begin
            @(posedge vif.core_clk);
            if (frame_position() < 20 || frame_position() > 380) continue;
            read_status(status_word);
            if (status_word[ST_LMS_BUSY] && !status_word[ST_PENDING] && frame_position() < frame_room(1, 400)) begin
              dcal_set result;
              dcal_set read_set;
              hit = 1;
              foreach (pending[i]) if (pending[i].kind == LMS_SWAP && !pending[i].computed) compute_candidate(pending[i]);
              result = pending.size() > 0 ? pending[0].shadow : null;
              set_enable(0);
              check_status_bit(ST_ABORTED, 1, "LMS pass aborted");
              read_shadow(read_set);
              read_reg(COUNT_ADDR, counts);
              if (counts[15:0] == 16'(model.pass_count) && read_set.same(shadow_before))
                note("aborted pass left the shadow untouched");
              else if (counts[15:0] == 16'(model.pass_count + 1) && result != null && read_set.same(result)) begin
                note("the pass committed just before ENABLE was cleared, and the commit was cancelled");
                model.shadow = read_set;
                model.pass_count++;
              end else mismatch($sformatf("shadow after an aborted LMS pass (COUNT %h):%s", counts, read_set.image(taps)));
              check_active("an LMS pass aborted by ENABLE");
              set_enable(1);
              break;
            end
            wait_cycles(30);
          end
          if (!hit) settle_pass("an LMS pass that finished before the abort", 8);
        end
        if (!hit) mismatch("STATUS never showed the LMS pass running");
      end

      // ENABLE cleared after the LMS commit and before its swap: the shadow keeps the set, the active does not
      begin
        bit hit;
        hit = 0;
        for (int attempt = 0; attempt < 4 && !hit; attempt++) begin
          bit [31:0] status_word;
          write_reg(LAG_ADDR, 32'(LOOP_LAG + attempt * 101));
          wait_frames(1);
          request_capture(1, frame);
          wait_capture();
          while (lms_in_flight()) begin
            @(posedge vif.core_clk);
            if (frame_position() < 20 || frame_position() > 380) continue;
            read_status(status_word);
            if (status_word[ST_PENDING] && frame_position() < frame_room(1, 400)) begin
              dcal_set result;
              hit = 1;
              foreach (pending[i]) if (pending[i].kind == LMS_SWAP && !pending[i].computed) compute_candidate(pending[i]);
              result = pending[0].shadow;
              active_before = model.active.copy();
              set_enable(0);
              model.shadow = result.copy();
              model.pass_count++;
              wait_frames(2);
              wait_position(40, 300);
              check_shadow("an LMS commit cancelled by ENABLE");
              check_active("an LMS commit cancelled by ENABLE");
              read_status(status_word);
              if (status_word[ST_PENDING]) mismatch($sformatf("STATUS %h: commit still pending after cancel", status_word));

              // A cancelled commit alone sets no ABORTED, the finished capture stays valid, and PASS_COUNT keeps it
              if (status_word !== 32'h10) mismatch($sformatf("STATUS %h after a cancelled LMS commit, expected 10", status_word));
              check_counts();
              note("ENABLE cleared with the LMS commit pending: the shadow kept the LMS set, the active set did not get it");
              break;
            end
            wait_cycles(30);
          end
          if (!hit) settle_pass("an LMS pass that swapped before the cancel", 8);
        end
        if (!hit) mismatch("STATUS never showed the LMS commit pending");
      end

      // ENABLE cleared while the LMS engine writes the shadow set. The pass takes a fixed number of cycles after its
      // capture, so the clearing write is moved by halves between one that came too early and one that came too late.
      begin
        int early;
        int late;
        int partial_count;
        early = 420;
        late = 680;
        partial_count = 0;
        if (!model.enable) set_enable(1);
        for (int attempt = 0; attempt < 8 && late - early > 2 && partial_count == 0; attempt++) begin
          int aim;
          int new_words;
          int differing;
          longint base;
          dcal_set old_set;
          dcal_set new_set;
          aim = (early + late) / 2;
          old_set = model.shadow.copy();
          request_capture(1, frame);
          wait_capture();
          base = (frame + 1) * FRAME_CYCLES;
          foreach (pending[i]) if (pending[i].kind == LMS_SWAP && !pending[i].computed) compute_candidate(pending[i]);
          if (pending.size() == 0) stop_failed("bench: no LMS pass to abort");
          new_set = pending[0].shadow;
          while (model.cycle < base + aim) @(posedge vif.core_clk);
          set_enable(0);
          judge_lms_abort(old_set, new_set, $sformatf("ENABLE cleared %0d cycles after the capture", aim), new_words,
                          differing);
          note($sformatf("ENABLE cleared %0d cycles after the capture: %0d of %0d changed shadow words written",
                         aim, new_words, differing));
          if (new_words == 0) early = aim;
          else if (new_words == differing) late = aim;
          else begin
            partial_count++;
            late = aim;
          end

          // The engine no longer owns the shadow, so software can write it again
          write_shadow(old_set, 0);
          check_shadow("a shadow written again after stopped LMS writes");
          wait_position(40, 300);
          set_enable(1);
        end
        note($sformatf("the first LMS write comes between clearing writes %0d and %0d cycles after the capture, %0d partial sets seen",
                       early, late, partial_count));
        wait_frames(2);
        wait_position(40, 300);
        check_counts();
        check_active("stopped LMS writes");
      end

      // A software commit stays pending through ENABLE cleared, and swaps with the datapath off
      begin
        longint swap_frame;
        dcal_set set;
        if (model.enable) set_enable(0);
        wait_frames(1);
        set = random_set(3000);
        write_shadow(set, 0);
        set_enable(1);
        commit_now(swap_frame, 1);
        set_enable(0);
        if (frame_now() != swap_frame - 1) stop_failed("bench: ENABLE was cleared after the commit's frame");
        while (model.commit_pending) @(posedge vif.core_clk);
        wait_cycles(100);
        check_active("a software commit with ENABLE cleared");
        check_counts();
      end

      // Setting ENABLE again starts nothing, and requests are refused while disabled
      write_expect(CMD_ADDR, CMD_CALIBRATE, ERROR, status);
      set_enable(1);
      wait_frames(3);
      wait_position(40, 300);
      read_status(data);
      if (data[ST_CAP_BUSY] || data[ST_LMS_BUSY] || data[ST_PENDING])
        mismatch($sformatf("STATUS %h: something started after ENABLE was set again", data));
    endtask

    // Scan capture (scan_mode 1, scan_en 0): both trees run on scan_clk alone while hclk keeps toggling
    task automatic run_scan_mode();
      dcal_set set;
      setup(8'h70, 8'h8F, 0);
      stream_mode = RANDOM;
      valid_percent = 90;
      write_reg(LAG_ADDR, 32'h21);
      wait_cycles(300);

      switch_scan_mode(1, 1);
      note("scan_mode 1, scan_clk running");
      wait_cycles(30);
      check_frame_reg();
      check_reg(ID_ADDR, model.id_word());
      check_reg(LAG_ADDR, 32'h21);

      // Back-to-back transfers on scan_clk edges. The coarse delay changes inside the list, so the stream is quiet.
      quiet_begin();
      ahb.clear_list();
      ahb.add(1, LAG_ADDR, 32'h5C);
      ahb.add(0, LAG_ADDR, 0);
      ahb.add(1, STEP_ADDR, 32'h0000_0A13);
      ahb.add(0, STEP_ADDR, 0);
      ahb.add(0, ID_ADDR, 0);
      ahb.add(1, 16'h0024, 32'h1);
      ahb.add(1, LAG_ADDR, 32'hA3);
      ahb.add(0, CTRL_ADDR, 0);
      ahb.add(0, LAG_ADDR, 0);
      ahb.add(1, DELAY_ADDR, 32'(36 + k0 + 4));
      ahb.add(0, DELAY_ADDR, 0);
      ahb.add(0, FRAME_ADDR, 0);
      run_checked_list("scan mode");
      quiet_end();
      wait_cycles(60);
      write_reg(DELAY_ADDR, 36 + k0);
      check_frame_reg();

      // A shadow load and a software commit, swapped at a boundary of the scan_clk frame. Taps before k0 stay 0,
      // so the latency measured afterwards is still that of the unit tap.
      set = random_set(6000);
      for (int q = 0; q < 4; q++)
        for (int k = 0; k < k0; k++) set.tap[q][k] = 0;
      write_shadow(set, 0);
      check_shadow("writes in scan mode");
      commit_and_wait();
      check_active("a swap in scan mode");
      check_counts();

      // Table words with the datapath disabled
      set_enable(0);
      for (int j = 0; j < 4; j++) begin
        bit [15:0] addr;
        addr = TABLE_BASE + 16'(j * 16'h400 + (8'h78 + j) * 4);
        write_reg(addr, table_image(j, 8'h78 + j));
        check_reg(addr, model.table_word[j][8'h78 + j]);
      end
      set_enable(1);
      wait_cycles(100);

      // Back to functional mode
      switch_scan_mode(0, 0);
      note("scan_mode 0");
      check_reg(LAG_ADDR, model.cap_lag);
      check_frame_reg();
      ahb.clear_list();
      ahb.add(1, LAG_ADDR, 32'h3E);
      ahb.add(0, LAG_ADDR, 0);
      ahb.add(0, STEP_ADDR, 0);
      ahb.add(0, COUNT_ADDR, 0);
      run_checked_list("functional mode after scan");
      wait_cycles(400);
      measure_latency();
      check_active("functional mode after scan");
    endtask

    function new(virtual dcal_bench_if bus);
      vif = bus;
      ahb = new(bus);
      trace_lanes = $test$plusargs("trace_lanes");
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("max_errors=%d", max_errors));
      rng_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
      if (rng_state == 0) rng_state = 1;
      filler_state = 32'h6C07_8965 ^ (32'(seed) * 32'h85EB_CA6B);
      if (filler_state == 0) filler_state = 1;
      build_dacs();
      model = new(6);
      for (int i = 0; i < 16; i++) obs_pipe_cycle[i] = -100;
    endfunction

    // Lane outputs as the top module sampled them
    logic [15:0] lane_c0 = 0;
    logic [15:0] lane_c1 = 0;
    logic [27:0] lane_f0 = 0;
    logic [27:0] lane_f1 = 0;
    logic [3:0]  lane_clock = 0;

    function void take_lanes(logic [15:0] c0, logic [15:0] c1, logic [27:0] f0, logic [27:0] f1, logic [3:0] ck);
      lane_c0 = c0;
      lane_c1 = c1;
      lane_f0 = f0;
      lane_f1 = f1;
      lane_clock = ck;
    endfunction

    // Bench copy of the core reset synchronizer, on every core_clk edge
    function void core_edge(logic reset_pin);
      if (reset_pin !== vif.core_rst_n) reset_copy_ahead++;
      edge_count++;
      sync_second = sync_first;
      sync_first = vif.core_rst_n;
    endfunction

    // Lane clocks are low while core_clk is high
    function void high_phase(logic [3:0] ck);
      lane_clock = ck;
      if (checks_on && edge_count >= lane_unsure_until && lane_clock !== 4'b0000)
        mismatch($sformatf("dac_ck %b while core_clk is high", lane_clock));
    endfunction

    task automatic run();
      int limit_us;
      limit_us = 400;
      fork
        begin
          #(limit_us * 1000.0);
          stop_failed($sformatf("watchdog after %0d us", limit_us));
        end
      join_none
      note($sformatf("core_clk period %0.3f ns", core_period));
      case (test_name)
        "workload": run_workload();
        "latency": run_latency();
        "datapath": run_datapath();
        "swap": run_swap();
        "lms": run_lms();
        "tables": run_tables();
        "ahb_errors": run_ahb_errors();
        "resets": run_resets();
        "reset_short": run_reset_short();
        "hreset_mid": run_hreset_mid();
        "disable_abort": run_disable_abort();
        "scan_mode": run_scan_mode();
        default: stop_failed({"unknown test ", test_name});
      endcase
      finish_run();
    endtask
  endclass

endpackage
