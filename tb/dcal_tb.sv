`timescale 1ns/10fs

// Top of the DCAL testbench: clocks, the design and the bench object
module dcal_tb;
  import dcal_bench_pkg::*;

  localparam real GRID_START = 0.030;
  localparam real TICKS_PER_NS = 100000.0;
  real core_period = 1.0;
  real scan_period = 10.0;
  dcal_bench bench;

  dcal_bench_if bus ();

  logic        core_clk = 0;
  logic        hclk = 0;
  logic        scan_clk = 0;
  logic        scan_clock_on = 0;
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
  logic        scan_mode = 0;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire  [15:0] c0_data;
  wire  [15:0] c1_data;
  wire  [27:0] f0_data;
  wire  [27:0] f1_data;
  wire  [3:0]  dac_ck;
  wire  [15:0] scan_out;

  // One slave on the bus, so hready is its own hreadyout unless a test holds it low
  wire hready = hready_low ? 1'b0 : hreadyout;

  dcal dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .smp_data(smp_data), .smp_valid(smp_valid), .obs_data(obs_data), .obs_valid(obs_valid),
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite),
    .hsize(hsize), .hwdata(hwdata), .hready(hready), .hrdata(hrdata), .hreadyout(hreadyout), .hresp(hresp),
    .c0_data(c0_data), .c1_data(c1_data), .f0_data(f0_data), .f1_data(f1_data), .dac_ck(dac_ck),
    .scan_clk(scan_clk), .scan_mode(scan_mode), .scan_en(1'b0), .scan_in(16'h0), .scan_out(scan_out)
  );

  // The bench's drive values reach the design every 100 ps, on a grid clear of the clock edges. Verilator 5.046
  // does not always re-evaluate logic after a write through a virtual interface, so the design never reads one.
  // The grid starts 30 ps after a core_clk edge, and the hclk set-up below keeps every hclk edge off it.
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
      scan_mode = bus.scan_mode;
      scan_clock_on = bus.scan_clock_on;
      #(0.1);
    end
  end

  // hclk at 250 MHz, with a start phase and a slow drift against core_clk chosen per run
  real hclk_phase = 0.37;
  real hclk_drift_ps = 0.0;

  // Where the core_clk half period is a multiple of 100 ps, as at 1.0 ns, its edges fall on whole picoseconds, each
  // 30 ps before a copy of the grid. At any other period they come a quarter picosecond later, so that neither an
  // hclk edge nor a grid copy, which all fall on whole picoseconds, can ever meet one.
  function automatic longint core_offset_ticks(longint period_ps);
    return (period_ps % 200 == 0) ? 0 : 25;
  endfunction

  initial begin
    longint period_ps;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    void'($value$plusargs("hclk_phase_ns=%f", hclk_phase));
    void'($value$plusargs("hclk_drift_ps=%f", hclk_drift_ps));
    period_ps = longint'(core_period * 1000.0);
    bench = new(bus);
    bench.core_period = core_period;
    bench.core_period_ticks = period_ps * 100;
    bench.core_offset_ticks = core_offset_ticks(period_ps);
    bench.hclk_period_ticks = longint'((4.0 + hclk_drift_ps / 1000.0) * TICKS_PER_NS);
    bench.scan_period = scan_period;
    fork
      bench.run();
    join_none
    if (core_offset_ticks(period_ps) != 0) #(core_offset_ticks(period_ps) * 1.0 / TICKS_PER_NS);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // True where some hclk edge (the phase plus a multiple of the half period) falls on the start plus a multiple
  // of the step. That happens exactly where the phase less the start is a multiple of their greatest common divisor.
  function automatic bit hclk_meets(longint phase_ps, longint half_ps, longint start_ps, longint step_ps);
    longint common;
    longint other;
    common = half_ps;
    other = step_ps;
    while (other != 0) begin
      longint rest;
      rest = common % other;
      common = other;
      other = rest;
    end
    return (phase_ps - start_ps) % common == 0;
  endfunction

  // The number of points of the core_clk cycle at which hclk rises in a long run
  function automatic longint hclk_points(longint hclk_ticks, longint core_ticks);
    longint common;
    longint other;
    common = core_ticks;
    other = hclk_ticks % core_ticks;
    while (other != 0) begin
      longint rest;
      rest = common % other;
      common = other;
      other = rest;
    end
    return core_ticks / common;
  endfunction

  initial begin
    real half;
    real clock_period;
    longint clock_ps;
    longint phase_ticks;
    longint half_ticks;
    void'($value$plusargs("hclk_phase_ns=%f", hclk_phase));
    void'($value$plusargs("hclk_drift_ps=%f", hclk_drift_ps));
    if (!$value$plusargs("period_ns=%f", clock_period)) clock_period = 1.0;
    half = (4.0 + hclk_drift_ps / 1000.0) / 2.0;
    clock_ps = longint'(clock_period * 1000.0);
    phase_ticks = longint'(hclk_phase * TICKS_PER_NS);
    half_ticks = longint'(half * TICKS_PER_NS);

    // The core_clk period must be a whole number of picoseconds, so that the run simulates exactly that period.
    // Below 0.55 ns a frame holds too few AHB transfers for the checks that need several of them before a swap,
    // and above 1.5 ns scan_mode could wait for a switching point until the watchdog.
    if (clock_ps < 550 || clock_ps > 1500 || real'(clock_ps) - clock_period * 1000.0 > 0.001 ||
        clock_period * 1000.0 - real'(clock_ps) > 0.001) begin
      $display("BENCH FAIL: a core_clk period of %0.4f ns is refused", clock_period);
      $error("dcal_tb: core_clk period refused");
      $finish;
    end

    // An hclk edge in the time step of a core_clk edge or of a grid copy would test the simulator's event order
    // rather than the design, so the phase and the drift must keep every hclk edge off both, for the whole run
    if (hclk_drift_ps > 36.0 || hclk_drift_ps < -36.0 || real'(half_ticks / 100) - half * 1000.0 > 0.001 ||
        half * 1000.0 - real'(half_ticks / 100) > 0.001 ||
        hclk_meets(phase_ticks, half_ticks, core_offset_ticks(clock_ps), clock_ps * 50) ||
        hclk_meets(phase_ticks, half_ticks, longint'(GRID_START * TICKS_PER_NS), longint'(0.1 * TICKS_PER_NS))) begin
      $display("BENCH FAIL: hclk phase %0.5f ns with a drift of %0.1f ps is refused at a core_clk period of %0.3f ns",
               hclk_phase, hclk_drift_ps, clock_period);
      $error("dcal_tb: hclk phase or drift refused");
      $finish;
    end

    // A drift sweeps the hclk edges over this many points of the core_clk cycle, 250 with 4 ps at 1.0 ns. Some
    // periods lock a drift to a few points, and the run then meets fewer alignments.
    if (hclk_drift_ps != 0.0)
      $display("[%0.1f ns] hclk drift of %0.1f ps reaches %0d points of the core_clk cycle", $realtime, hclk_drift_ps,
               hclk_points(half_ticks * 2, clock_ps * 100));

    #(hclk_phase);
    forever #(half) hclk = ~hclk;
  end

  // scan_clk at 100 MHz while a run asks for it. It stops only when low.
  initial begin
    #(0.08);
    forever begin
      #(scan_period / 2.0);
      if (scan_clk || scan_clock_on) scan_clk = ~scan_clk;
    end
  end

  // The clocks of both trees as scan_mode selects them. The bench follows these, so its model keeps counting
  // cycles in scan mode. A test changes scan_mode only while all three clocks are low.
  wire core_tree = scan_mode ? scan_clk : core_clk;
  wire ahb_tree = scan_mode ? scan_clk : hclk;

  function automatic real tree_period();
    return scan_mode ? scan_period : core_period;
  endfunction

  always @* bus.core_clk = core_tree;
  always @* bus.hclk = ahb_tree;
  always @* bus.core_clk_pin = core_clk;
  always @* bus.hclk_pin = hclk;
  always @* bus.scan_clk_pin = scan_clk;

  always @(posedge core_tree) bench.core_edge(core_rst_n);

  always @(negedge core_tree) begin
    #(tree_period() / 4.0);
    bench.cycle_work(c0_data, c1_data, f0_data, f1_data, dac_ck);
  end

  always @(posedge core_tree) begin
    #(tree_period() / 4.0);
    bench.high_phase(dac_ck);
  end

  always @(posedge ahb_tree) bench.ahb.hclk_edge();

  // The master samples the slave 0.1 ns after this
  always @(negedge ahb_tree) bench.ahb.monitor(hrdata, hreadyout, hresp);

  // Every dac_ck stays low while scan_mode is 1
  always @(dac_ck or scan_mode) begin
    #(0.001);
    if (scan_mode) begin
      assert (dac_ck === 4'b0000)
      else begin
        bench.mismatch($sformatf("dac_ck %b with scan_mode 1", dac_ck));
        $error("dcal_tb: dac_ck %b with scan_mode 1", dac_ck);
      end
    end
  end

  // Lane timing. The func mode checks each lane's data against the dac_ck falling edge of the same core_clk edge
  // (multicycle 0 for setup, -1 for hold). That holds only if every data change comes with a falling edge of its
  // own dac_ck and none comes between that edge and the rising edge at which the DAC samples.
  wire [27:0] lane_data [4];
  assign lane_data[0] = {12'h0, c0_data};
  assign lane_data[1] = {12'h0, c1_data};
  assign lane_data[2] = f0_data;
  assign lane_data[3] = f1_data;

  realtime lane_fall [4] = '{-100.0, -100.0, -100.0, -100.0};
  realtime lane_rise [4] = '{-100.0, -100.0, -100.0, -100.0};
  realtime lane_change [4] = '{-100.0, -100.0, -100.0, -100.0};

  function automatic bit lane_check_on();
    return bench != null && bench.checks_on && !scan_mode;
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always @(negedge dac_ck[lane]) lane_fall[lane] = $realtime;

    // A change while the lane clock runs (it rose within the last cycle) must come with a falling edge. While
    // dac_ck is held low the lane is not sampled, and the next rule covers the first rising edge after the hold.
    always @(lane_data[lane]) begin
      realtime changed;
      changed = $realtime;
      lane_change[lane] = changed;
      #(0.001);
      if (lane_check_on()) begin
        assert (dac_ck[lane] === 1'b0 && (lane_fall[lane] == changed || lane_rise[lane] < changed - core_period))
        else begin
          bench.mismatch($sformatf("lane %0d data changed at %0.3f ns with dac_ck %b, last falling edge %0.3f ns",
                                   lane, changed, dac_ck[lane], lane_fall[lane]));
          $error("dcal_tb: lane %0d data changed away from a dac_ck falling edge", lane);
        end
      end
    end

    // The data at a rising edge has been stable since the falling edge half a cycle earlier
    always @(posedge dac_ck[lane]) begin
      realtime rose;
      rose = $realtime;
      lane_rise[lane] = rose;
      #(0.001);
      if (lane_check_on()) begin
        bench.lane_edges_checked++;
        assert (lane_change[lane] <= rose - core_period / 2.0 + 0.001)
        else begin
          bench.mismatch($sformatf("lane %0d data changed at %0.3f ns, inside the dac_ck cycle that rises at %0.3f ns",
                                   lane, lane_change[lane], rose));
          $error("dcal_tb: lane %0d data changed before the dac_ck rising edge", lane);
        end
      end
    end
  end

endmodule
