// Register group loads and changes per core_clk cycle in a power window
module dcal_group_loads (
  input logic clk
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TAPS = 6;
  localparam int GROUPS = 6;

  // Group values
  logic [4*TAPS*20-1:0]   shadow_tap;
  logic [4*20-1:0]        shadow_ofs;
  logic [4*TAPS*12-1:0]   active_tap;
  logic [4*12-1:0]        active_ofs;
  logic [3*4*6-1:0]       booth;
  logic [(TAPS+3)*14-1:0] window;
  logic [4*TAPS*26-1:0]   part_sum;
  logic [4*TAPS*26-1:0]   part_carry;
  logic [3:0]             part_neg;
  logic [4*TAPS*18-1:0]   tap_low;
  logic [4*TAPS*3-1:0]    tap_carry;
  logic [4*TAPS*17-1:0]   tap_high;
  logic [4*22-1:0]        ofs_sum;
  logic [2*8-1:0]         count;
  logic [2*9-1:0]         word;
  logic [29:0]            config_bits;
  logic [31:0]            counters;
  logic [32:0]            response;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < TAPS; k++) begin
        shadow_tap[(q*TAPS+k)*20 +: 20] = u_coef_bank.shadow_tap[q][k];
        active_tap[(q*TAPS+k)*12 +: 12] = u_coef_bank.active_tap[q][k];
        part_sum[(q*TAPS+k)*26 +: 26] = u_lms.part_sum[q][k];
        part_carry[(q*TAPS+k)*26 +: 26] = u_lms.part_carry[q][k];
        tap_low[(q*TAPS+k)*18 +: 18] = u_lms.tap_low[q][k];
        tap_carry[(q*TAPS+k)*3 +: 3] = u_lms.tap_carry[q][k];
        tap_high[(q*TAPS+k)*17 +: 17] = u_lms.tap_high[q][k];
      end
      shadow_ofs[q*20 +: 20] = u_coef_bank.shadow_ofs[q];
      active_ofs[q*12 +: 12] = u_coef_bank.active_ofs[q];
      booth[q*18 +: 6] = u_lms.booth_neg[q];
      booth[q*18+6 +: 6] = u_lms.booth_one[q];
      booth[q*18+12 +: 6] = u_lms.booth_two[q];
      ofs_sum[q*22 +: 22] = u_lms.ofs_sum[q];
    end
    for (int u = 0; u < TAPS + 3; u++) begin
      window[u*14 +: 14] = u_lms.window[u];
    end
    part_neg = u_lms.part_neg;
    for (int c = 0; c < 2; c++) begin
      count[c*8 +: 8] = u_capture.count[c];
      word[c*9 +: 9] = u_capture.word[c];
    end
    config_bits = {u_regs.cfg_enable, u_regs.cfg_cal_auto, u_regs.cfg_lane_en, u_regs.cfg_delay, u_regs.cfg_cap_lag,
                   u_regs.cfg_tap_shift, u_regs.cfg_ofs_shift};
    counters = {u_regs.pass_count, u_regs.swap_count};
    response = {u_regs.rsp_error, u_regs.rsp_rdata};
  end

  // Load conditions
  logic [GROUPS-1:0] loads;

  assign loads[0] = u_coef_bank.rst || u_coef_bank.wr_en;
  assign loads[1] = u_coef_bank.rst || u_coef_bank.swap;
  assign loads[2] = u_lms.rd_valid || |booth || |window || u_lms.product_taken[1];
  assign loads[3] = u_lms.clear || u_lms.taken || u_lms.product_taken[1] || |tap_carry;
  assign loads[4] = u_capture.start || u_capture.lms_go || u_capture.waiting != 2'd0 || u_capture.running != 2'd0
                    || u_capture.reg_rd;
  assign loads[5] = u_regs.rst || u_regs.req_valid || u_regs.wait_table || u_regs.wait_capture || u_regs.lms_commit
                    || u_regs.swap;

  // Cycle counts
  // A group changed at an edge when its value at the next edge differs, so
  // each edge is judged one edge later.
  localparam string NAMES [GROUPS] = '{"coefficient shadow set", "coefficient active set", "LMS product pipeline",
                                       "LMS sums", "capture counters", "register file"};

  logic [GROUPS-1:0]                          changed;
  logic [4*TAPS*20+4*20-1:0]                  previous_shadow;
  logic [4*TAPS*12+4*12-1:0]                  previous_active;
  logic [3*4*6+(TAPS+3)*14+2*4*TAPS*26+4-1:0] previous_products;
  logic [4*TAPS*(18+3+17)+4*22-1:0]           previous_sums;
  logic [2*(8+9)-1:0]                         previous_counters;
  logic [30+32+33-1:0]                        previous_registers;

  localparam int BITS [GROUPS] = '{$bits(previous_shadow), $bits(previous_active), $bits(previous_products),
                                   $bits(previous_sums), $bits(previous_counters), $bits(previous_registers)};

  assign changed[0] = {shadow_tap, shadow_ofs} != previous_shadow;
  assign changed[1] = {active_tap, active_ofs} != previous_active;
  assign changed[2] = {booth, window, part_sum, part_carry, part_neg} != previous_products;
  assign changed[3] = {tap_low, tap_carry, tap_high, ofs_sum} != previous_sums;
  assign changed[4] = {count, word} != previous_counters;
  assign changed[5] = {config_bits, counters, response} != previous_registers;

  real    start_ns;
  real    end_ns;
  real    last_edge_ns = 0.0;
  bit     last_in_window = 0;
  longint cycles = 0;
  longint load_cycles [GROUPS];
  longint change_cycles [GROUPS];
  longint stray_cycles [GROUPS];
  logic [GROUPS-1:0] previous_loads;

  initial begin
    if (!$value$plusargs("power_start_ns=%f", start_ns) || !$value$plusargs("power_end_ns=%f", end_ns)) begin
      $fatal(1, "dcal_group_loads: +power_start_ns and +power_end_ns are needed");
    end
    for (int g = 0; g < GROUPS; g++) begin
      load_cycles[g] = 0;
      change_cycles[g] = 0;
      stray_cycles[g] = 0;
    end
  end

  always @(posedge clk) begin
    bit in_window;
    if (last_in_window) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (changed[g]) begin
          change_cycles[g]++;
        end
        // A change without the load condition means that condition can't gate the group
        if (changed[g] && !previous_loads[g]) begin
          stray_cycles[g]++;
        end
      end
    end
    in_window = $realtime >= start_ns && $realtime < end_ns;
    if (in_window) begin
      cycles++;
      for (int g = 0; g < GROUPS; g++) begin
        if (loads[g]) begin
          load_cycles[g]++;
        end
      end
    end
    last_in_window = in_window;
    last_edge_ns = $realtime;
    previous_loads = loads;
    previous_shadow = {shadow_tap, shadow_ofs};
    previous_active = {active_tap, active_ofs};
    previous_products = {booth, window, part_sum, part_carry, part_neg};
    previous_sums = {tap_low, tap_carry, tap_high, ofs_sum};
    previous_counters = {count, word};
    previous_registers = {config_bits, counters, response};
  end

  final begin
    if (last_edge_ns < end_ns || cycles == 0) begin
      $display("GROUP LOADS FAIL: the run ended at %0.3f ns, before the window's end at %0.3f ns", last_edge_ns, end_ns);
    end else begin
      $display("group loads from %0.3f to %0.3f ns: %0d core_clk cycles", start_ns, end_ns, cycles);
      $display("%-24s %6s %7s %7s %7s %7s %9s", "group", "flops", "loads", "share", "changes", "share", "unloaded");
      for (int g = 0; g < GROUPS; g++) begin
        $display("%-24s %6d %7d %6.1f%% %7d %6.1f%% %9d", NAMES[g], BITS[g], load_cycles[g],
                 100.0 * load_cycles[g] / cycles, change_cycles[g], 100.0 * change_cycles[g] / cycles, stray_cycles[g]);
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (stray_cycles[g] != 0) begin
          $display("GROUP LOADS FAIL: the %s changed in %0d cycles without its load condition", NAMES[g],
                   stray_cycles[g]);
        end
      end
    end
  end

endmodule

bind dcal dcal_group_loads group_loads (.clk(clk_core));
