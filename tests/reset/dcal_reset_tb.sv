`timescale 1ns/1ps

// Four-state reset check: no output of the block is unknown once reset has passed the synchronizers
module dcal_reset_tb;

  // Edges of a clock from the assertion of its reset pin to known outputs: two
  // synchronizer stages, the reset edge itself, and one for the lane clock
  // gate's latch, which opens only in the low phase.
  localparam int SETTLE_EDGES = 4;
  localparam int RUN_CYCLES = 600;

  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [63:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic [47:0] obs_data = '0;
  logic        obs_valid = 1'b0;
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire  [15:0] c0_data;
  wire  [15:0] c1_data;
  wire  [27:0] f0_data;
  wire  [27:0] f1_data;
  wire  [3:0]  dac_ck;
  wire  [15:0] scan_out;

  dcal dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .obs_data   (obs_data),
    .obs_valid  (obs_valid),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hreadyout),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .c0_data    (c0_data),
    .c1_data    (c1_data),
    .f0_data    (f0_data),
    .f1_data    (f1_data),
    .dac_ck     (dac_ck),
    .scan_clk   (scan_clk),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // Clocks
  always #0.5 core_clk = ~core_clk;
  initial begin
    #0.37;
    forever #2.0 hclk = ~hclk;
  end
  always #5.0 scan_clk = ~scan_clk;

  // Edges since each reset pin fell, counted up to SETTLE_EDGES
  int core_edges;
  int h_edges;

  always @(posedge core_clk) begin
    if (core_edges < SETTLE_EDGES) core_edges++;
  end

  always @(posedge hclk) begin
    if (h_edges < SETTLE_EDGES) h_edges++;
  end

  // Unknown outputs
  // Each output is sampled in both phases of its clock, a quarter period after
  // the edge, because dac_ck follows the clock itself.
  typedef enum int {HREADYOUT, HRESP, HRDATA, DAC_CK, C0_DATA, C1_DATA, F0_DATA, F1_DATA, SCAN_OUT, OUTPUTS} output_t;
  string names [OUTPUTS] = '{"hreadyout", "hresp", "hrdata", "dac_ck", "c0_data", "c1_data", "f0_data", "f1_data",
                            "scan_out"};
  int samples [OUTPUTS];
  int unknowns [OUTPUTS];
  realtime first_unknown [OUTPUTS];

  task automatic sample(output_t which, logic unknown);
    samples[which]++;
    if (unknown) begin
      if (unknowns[which] == 0) begin
        first_unknown[which] = $realtime;
        $display("%0.2f ns: %s is unknown", $realtime, names[which]);
      end
      unknowns[which]++;
    end
  endtask

  always @(core_clk) begin
    #0.25;
    if (core_edges >= SETTLE_EDGES) begin
      sample(DAC_CK, $isunknown(dac_ck));
      sample(C0_DATA, $isunknown(c0_data));
      sample(C1_DATA, $isunknown(c1_data));
      sample(F0_DATA, $isunknown(f0_data));
      sample(F1_DATA, $isunknown(f1_data));
      sample(SCAN_OUT, $isunknown(scan_out));
    end
  end

  always @(hclk) begin
    #1.0;
    if (h_edges >= SETTLE_EDGES) begin
      sample(HREADYOUT, $isunknown(hreadyout));
      sample(HRESP, $isunknown(hresp));
      sample(HRDATA, $isunknown(hrdata));
    end
  end

  // Traffic
  // Random samples and observation words keep the inputs busy in every
  // phase, known but never meaningful, so that nothing downstream of them is
  // masked by constant data.
  always @(posedge core_clk) begin
    smp_data <= {$urandom, $urandom};
    smp_valid <= $urandom_range(1);
    obs_data <= {$urandom, $urandom};
    obs_valid <= $urandom_range(1);
  end

  task automatic ahb_read(logic [15:0] address);
    @(posedge hclk);
    #0.2;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    do @(posedge hclk); while (!hreadyout);
    #0.2;
    hsel = 1'b0;
    htrans = 2'b00;
    do @(posedge hclk); while (!hreadyout);
    $display("%0.2f ns: read 0x%h gives %s 0x%h", $realtime, address, hresp ? "ERROR" : "OKAY", hrdata);
  endtask

  task automatic reads();
    ahb_read(16'h0000);
    ahb_read(16'h0004);
    ahb_read(16'h000C);
    ahb_read(16'h0FF0);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Sequence
  initial begin
    int failed;

    // Both resets from the start, with every clock running
    core_edges = 0;
    h_edges = 0;
    repeat (12) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    core_cycles(7);
    #0.23;
    core_rst_n = 1'b1;
    core_cycles(20);
    reads();
    core_cycles(RUN_CYCLES);

    // The core alone, released in the middle of a cycle
    #0.4;
    core_rst_n = 1'b0;
    core_cycles(30);
    #0.31;
    core_rst_n = 1'b1;
    core_cycles(20);
    reads();
    core_cycles(RUN_CYCLES / 2);

    // The AHB side alone, released on an hclk edge
    @(posedge hclk);
    #0.6;
    hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    reads();
    core_cycles(RUN_CYCLES / 2);

    // Results
    failed = 0;
    $display("%9s %8s %8s  %s", "output", "samples", "unknown", "result");
    for (int which = 0; which < OUTPUTS; which++) begin
      bit pass;
      pass = samples[which] > 0 && unknowns[which] == 0;
      failed += pass ? 0 : 1;
      if (unknowns[which] != 0) begin
        $display("%9s %8d %8d  FAIL, first at %0.2f ns", names[which], samples[which], unknowns[which], first_unknown[which]);
      end else begin
        $display("%9s %8d %8d  %s", names[which], samples[which], unknowns[which], pass ? "PASS" : "FAIL");
      end
    end
    $display("reset: %0d passed, %0d failed", int'(OUTPUTS) - failed, failed);
    if (failed != 0) $fatal(1, "unknown outputs after reset");
    $display("RESET PASS");
    $finish;
  end

endmodule
