// Clock-gate watch of the low-power revision, bound into the units beside the released testbench. Each gate's
// clock must pulse on exactly the edges on which its group has something to load, so a gate that runs a group
// at rest, or stops one that still has work, stops the run. The conditions come from what each group does, not
// from the gate's own enable logic.

// One gate: may_run and must_run are sampled in the low phase and judged against the pulses of the next edge.
// Judging starts once the core reset has been seen, because the gates' latches power up at random.
module dcal_gate_judge #(
  parameter string NAME = "gate"
) (
  input logic clk,
  input logic rst,
  input logic gclk,
  input logic may_run,
  input logic must_run
);

  int   pulses;
  logic may;
  logic must;
  bit   armed = 1'b0;
  int   edges;
  int   loads;

  always @(posedge gclk) pulses++;

  always @(negedge clk) begin
    if (armed) begin
      if (!may && pulses != 0) begin
        $error("%s: the clock ran while the group was at rest", NAME);
      end
      if (must && pulses == 0) begin
        $error("%s: the clock stopped while the group had a load", NAME);
      end
      edges++;
      loads += pulses != 0 ? 1 : 0;
    end
    armed = armed || rst;
    may = may_run;
    must = must_run;
    pulses = 0;
  end

  final $display("gate watch %s: clocked on %0d of %0d edges", NAME, loads, edges);

endmodule

// Coefficient bank: the shadow set loads on a reset or a write, the active set on a reset or a swap
module dcal_bank_gate_watch (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic reg_we,
  input logic lms_we,
  input logic swap,
  input logic shadow_clk,
  input logic active_clk
);

  logic shadow_load;
  logic active_load;

  assign shadow_load = rst || scan_en || reg_we || lms_we;
  assign active_load = rst || scan_en || swap;

  dcal_gate_judge #(.NAME("shadow set")) u_shadow (
    .clk      (clk),
    .rst      (rst),
    .gclk     (shadow_clk),
    .may_run  (shadow_load),
    .must_run (shadow_load)
  );

  dcal_gate_judge #(.NAME("active set")) u_active (
    .clk      (clk),
    .rst      (rst),
    .gclk     (active_clk),
    .may_run  (active_load),
    .must_run (active_load)
  );

endmodule

// LMS engine. A capture word takes four cycles to pass the digits, the window, the products and the sums, and
// a carry folds in one cycle later, so neither group may run more than five cycles after the last word. Each
// must run while it is away from its rest state: zero digits, an empty window and the products of zero digits,
// and for the sums no clear, word, product or carry to take in.
module dcal_lms_gate_watch #(
  parameter int TAPS = 6,
  parameter int WINDOW = TAPS + 3
) (
  input logic               clk,
  input logic               rst,
  input logic               scan_en,
  input logic               rd_valid,
  input logic               taken,
  input logic               clear,
  input logic [1:0]         product_taken,
  input logic [5:0]         booth_neg [4],
  input logic [5:0]         booth_one [4],
  input logic [5:0]         booth_two [4],
  input logic signed [13:0] window [WINDOW],
  input logic [25:0]        part_sum [4][TAPS],
  input logic [25:0]        part_carry [4][TAPS],
  input logic [3:0]         part_neg,
  input logic [2:0]         tap_carry [4][TAPS],
  input logic               product_clk,
  input logic               sum_clk
);

  // Six rows of zero digits are the six inverted sign bits, 2^14 + 2^16 + ... + 2^24
  localparam logic [25:0] ZERO_DIGITS = 26'h555 << 14;

  logic [4:0] reads;
  logic       recent;
  logic       product_rest;
  logic       sum_rest;

  always @(posedge clk) reads <= {reads[3:0], rd_valid};

  assign recent = rd_valid || reads != 5'd0;

  always_comb begin
    product_rest = part_neg == 4'd0;
    for (int q = 0; q < 4; q++) begin
      product_rest = product_rest && booth_neg[q] == 6'd0 && booth_one[q] == 6'd0 && booth_two[q] == 6'd0;
      for (int k = 0; k < TAPS; k++) begin
        product_rest = product_rest && part_sum[q][k] == ZERO_DIGITS && part_carry[q][k] == 26'd0;
      end
    end
    for (int u = 0; u < WINDOW; u++) begin
      product_rest = product_rest && window[u] == 14'sd0;
    end
  end

  always_comb begin
    sum_rest = !clear && !taken && !product_taken[1];
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < TAPS; k++) begin
        sum_rest = sum_rest && tap_carry[q][k] == 3'd0;
      end
    end
  end

  dcal_gate_judge #(.NAME("LMS products")) u_product (
    .clk      (clk),
    .rst      (rst),
    .gclk     (product_clk),
    .may_run  (rst || scan_en || recent),
    .must_run (rst || scan_en || rd_valid || !product_rest)
  );

  dcal_gate_judge #(.NAME("LMS sums")) u_sum (
    .clk      (clk),
    .rst      (rst),
    .gclk     (sum_clk),
    .may_run  (rst || scan_en || clear || recent),
    .must_run (rst || scan_en || !sum_rest)
  );

endmodule

// Capture counters: a start, a sweep, a waiting or running channel, or a register-file read
module dcal_capture_gate_watch (
  input logic       clk,
  input logic       rst,
  input logic       scan_en,
  input logic       start,
  input logic       lms_go,
  input logic [1:0] waiting,
  input logic [1:0] running,
  input logic       reg_rd,
  input logic       count_clk
);

  logic count_load;

  assign count_load = scan_en || start || lms_go || waiting != 2'b00 || running != 2'b00 || reg_rd;

  dcal_gate_judge #(.NAME("capture counters")) u_count (
    .clk      (clk),
    .rst      (rst),
    .gclk     (count_clk),
    .may_run  (count_load),
    .must_run (count_load)
  );

endmodule

// Register file: a reset, an access or one waiting for its unit, a commit or a swap
module dcal_regs_gate_watch (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic req_valid,
  input logic wait_table,
  input logic wait_capture,
  input logic lms_commit,
  input logic swap,
  input logic regs_clk
);

  logic regs_load;

  assign regs_load = rst || scan_en || req_valid || wait_table || wait_capture || lms_commit || swap;

  dcal_gate_judge #(.NAME("register file")) u_regs (
    .clk      (clk),
    .rst      (rst),
    .gclk     (regs_clk),
    .may_run  (regs_load),
    .must_run (regs_load)
  );

endmodule

bind dcal_coef_bank dcal_bank_gate_watch u_gate_watch (
  .clk        (clk),
  .rst        (rst),
  .scan_en    (scan_en),
  .reg_we     (reg_we),
  .lms_we     (lms_we),
  .swap       (swap),
  .shadow_clk (shadow_clk),
  .active_clk (active_clk)
);

bind dcal_lms dcal_lms_gate_watch #(.TAPS(TAPS)) u_gate_watch (
  .clk           (clk),
  .rst           (rst),
  .scan_en       (scan_en),
  .rd_valid      (rd_valid),
  .taken         (taken),
  .clear         (clear),
  .product_taken (product_taken),
  .booth_neg     (booth_neg),
  .booth_one     (booth_one),
  .booth_two     (booth_two),
  .window        (window),
  .part_sum      (part_sum),
  .part_carry    (part_carry),
  .part_neg      (part_neg),
  .tap_carry     (tap_carry),
  .product_clk   (product_clk),
  .sum_clk       (sum_clk)
);

bind dcal_capture dcal_capture_gate_watch u_gate_watch (
  .clk       (clk),
  .rst       (rst),
  .scan_en   (scan_en),
  .start     (start),
  .lms_go    (lms_go),
  .waiting   (waiting),
  .running   (running),
  .reg_rd    (reg_rd),
  .count_clk (count_clk)
);

bind dcal_regs dcal_regs_gate_watch u_gate_watch (
  .clk          (clk),
  .rst          (rst),
  .scan_en      (scan_en),
  .req_valid    (req_valid),
  .wait_table   (wait_table),
  .wait_capture (wait_capture),
  .lms_commit   (lms_commit),
  .swap         (swap),
  .regs_clk     (regs_clk)
);
