`timescale 1ns/1ps

// Scan shift through every chain of the netlist
module dcal_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;

  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  [3:0]  dac_ck;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire  [15:0] c0_data;
  wire  [15:0] c1_data;
  wire  [27:0] f0_data;
  wire  [27:0] f1_data;

  dcal dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .smp_data   (64'd0),
    .smp_valid  (1'b0),
    .obs_data   (48'd0),
    .obs_valid  (1'b0),
    .hclk       (hclk),
    .hresetn    (1'b1),
    .hsel       (1'b0),
    .haddr      (16'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .c0_data    (c0_data),
    .c1_data    (c1_data),
    .f0_data    (f0_data),
    .f1_data    (f1_data),
    .dac_ck     (dac_ck),
    .scan_clk   (scan_clk),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks
  // The functional clocks keep running at their own rates, so a mux that
  // passes either of them instead of scan_clk shows up as a mismatch.
  always #0.5 core_clk = ~core_clk;
  initial begin
    #0.37;
    forever #2.0 hclk = ~hclk;
  end
  always #5.0 scan_clk = ~scan_clk;

  // Chain table
  int length [CHAINS];
  bit inverted [CHAINS];

  task automatic read_chains(string path);
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    int count;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open chain table %s", path);
    count = 0;
    while ($fscanf(file, "%d %d %d", chain, chain_length, chain_inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS) $fatal(1, "chain %0d in %s, the netlist has %0d", chain, path, CHAINS);
      if (chain_length < 1 || chain_length > MAX_LENGTH) $fatal(1, "chain %0d: length %0d", chain, chain_length);
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
      count++;
    end
    $fclose(file);
    if (count != CHAINS) $fatal(1, "%s lists %0d chains, not %0d", path, count, CHAINS);
  endtask

  // Pattern
  // One xorshift sequence per chain, so that no chain repeats another's bits
  // and a chain one flop longer or shorter than expected fails at once.
  bit [31:0] state [CHAINS];
  bit sent [CHAINS][];

  function automatic bit next_bit(int chain);
    bit [31:0] value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[31];
  endfunction

  // Shift
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int clock_faults;

  initial begin
    string path;
    int seed;
    int longest;
    int edges;
    int failed;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    read_chains(path);

    longest = 0;
    foreach (length[chain]) longest = length[chain] > longest ? length[chain] : longest;
    edges = 2 * longest + 16;
    foreach (state[chain]) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1) + seed;
      sent[chain] = new[edges];
      sent[chain][0] = next_bit(chain);
      scan_in[chain] = sent[chain][0];
    end

    // scan_in changes and scan_out is read on the falling edge
    for (int edge_count = 0; edge_count < edges; edge_count++) begin
      @(negedge scan_clk);
      if (dac_ck !== 4'b0000) clock_faults++;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = edge_count - length[chain] + 1;
        if (source >= 0) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== (sent[chain][source] ^ inverted[chain])) begin
            if (mismatches[chain] == 0) begin
              $display("chain %0d: first mismatch after %0d shifts, bit %0d of the pattern", chain, edge_count + 1, source);
            end
            mismatches[chain]++;
          end
        end
        if (edge_count + 1 < edges) begin
          sent[chain][edge_count + 1] = next_bit(chain);
          scan_in[chain] = sent[chain][edge_count + 1];
        end
      end
    end

    // Results
    failed = 0;
    $display("%5s %6s %8s %7s %10s %7s  %s", "chain", "length", "inverted", "checked", "mismatches", "unknown", "result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;
      pass = mismatches[chain] == 0 && unknowns[chain] == 0 && checked[chain] > length[chain];
      failed += pass ? 0 : 1;
      $display("%5d %6d %8d %7d %10d %7d  %s", chain, length[chain], inverted[chain], checked[chain],
               mismatches[chain], unknowns[chain], pass ? "PASS" : "FAIL");
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (clock_faults != 0) $display("dac_ck not held low at %0d of %0d shifts", clock_faults, edges);
    if (failed != 0 || clock_faults != 0) $fatal(1, "scan shift failed");
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
