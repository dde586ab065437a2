`timescale 1ns/1ps

// Inputs of the design as the DCAL testbench classes drive them. Outputs reach the classes as arguments of their
// sampling calls instead, because Verilator 5.046 re-triggers logic on every write of a member reached through a
// virtual interface, and a loop through the design would then never settle.
interface dcal_bench_if;
  logic        core_clk = 0;
  logic        hclk = 0;
  logic        core_clk_pin = 0;
  logic        hclk_pin = 0;
  logic        scan_clk_pin = 0;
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
  logic        scan_clock_on = 0;
endinterface
