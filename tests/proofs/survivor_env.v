// Inputs that the block may see, for both copies of a survivor proof
module survivor_env #(
  parameter SCAN = 0,
  parameter RATIO = 3,
  parameter AHB_RESET = 0
) (
  input core_clk,
  input hclk,
  input scan_clk,
  input scan_mode,
  input core_rst_n,
  input hresetn,
  input hsel,
  input [1:0] htrans
);
  wire core_tree = scan_mode ? scan_clk : core_clk;
  wire h_tree = scan_mode ? scan_clk : hclk;

  reg started = 0;
  reg core_last;
  reg h_last;
  reg [2:0] core_edges = 0;
  reg [2:0] h_edges = 0;
  reg [2:0] core_since = 7;
  reg hresetn_last = 0;
  reg [2:0] low_edges = 0;

  wire core_rise = started && core_tree && !core_last;
  wire h_rise = started && h_tree && !h_last;

  always @($global_clock) begin
    started <= 1;
    core_last <= core_tree;
    h_last <= h_tree;
    if (core_rise && core_edges != 7) core_edges <= core_edges + 1;
    if (h_rise && h_edges != 7) h_edges <= h_edges + 1;
    if (h_rise) core_since <= 0;
    else if (core_rise && core_since != 7) core_since <= core_since + 1;
    hresetn_last <= hresetn;
    if (hresetn) low_edges <= 0;
    else if (h_rise && low_edges != 7) low_edges <= low_edges + 1;
  end

  // Mode, resets and clocks
  // Both resets are held for four edges of their trees, which flushes the synchronizers, and are free after that.
  // In functional use every hclk period holds at least RATIO core_clk edges, one that meets the hclk edge included.
  // The specification's 4 ns against 1.0 or 0.909 ns gives four, and at least three under drift.
  always @* begin
    assume (scan_mode == SCAN);
    if (core_edges < 4) assume (!core_rst_n);
    if (h_edges < 4) assume (!hresetn);
    if (!SCAN && h_rise) assume (core_since + core_rise >= RATIO);
  end

  // AHB reset rules
  // A proof holds without them. A counterexample that must stand for a real master keeps them: hresetn low for
  // three hclk edges or more, and no transfer offered while it is low.
  always @* begin
    if (AHB_RESET && started && hresetn && !hresetn_last) assume (low_edges >= 3);
    if (AHB_RESET && !hresetn) assume (!(hsel && htrans[1]));
  end
endmodule
