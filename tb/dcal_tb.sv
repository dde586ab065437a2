`timescale 1ns/1ps

// Top of the DCAL testbench: clocks, the design and the bench object
module dcal_tb;
  import dcal_bench_pkg::*;

  real core_period = 1.0;
  dcal_bench bench;

  dcal_bench_if bus ();

  logic        core_clk = 0;
  logic        hclk = 0;
  // scan_clk stays low, so scan_mode stops both clock trees
  logic        scan_clk = 0;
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
      #(0.1);
    end
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    bench = new(bus);
    bench.core_period = core_period;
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

  always @* bus.core_clk = core_clk;
  always @* bus.hclk = hclk;

  always @(posedge core_clk) bench.core_edge();

  always @(negedge core_clk) begin
    #(core_period / 4.0);
    bench.cycle_work(c0_data, c1_data, f0_data, f1_data, dac_ck);
  end

  always @(posedge core_clk) begin
    #(core_period / 4.0);
    bench.high_phase(dac_ck);
  end

  always @(posedge hclk) bench.ahb.hclk_edge();

  // The master samples the slave 0.1 ns after this
  always @(negedge hclk) bench.ahb.monitor(hrdata, hreadyout, hresp);

endmodule
