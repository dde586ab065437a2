`timescale 1ns/1ps

// Top of the DCAL testbench: clocks, the design and the bench object
module dcal_tb;
  import dcal_bench_pkg::*;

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
  initial begin
    #(0.031);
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

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    bench = new(bus);
    bench.core_period = core_period;
    bench.scan_period = scan_period;
    fork
      bench.run();
    join_none
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // hclk at 250 MHz, its edges away from core_clk's
  initial begin
    #(0.37);
    forever #(2.0) hclk = ~hclk;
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

  always @(posedge core_tree) bench.core_edge();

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
