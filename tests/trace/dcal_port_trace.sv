// Digest of every dcal port, settled at each time step in which one changes
module dcal_port_trace (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic [63:0] smp_data,
  input logic        smp_valid,
  input logic [47:0] obs_data,
  input logic        obs_valid,
  input logic        hclk,
  input logic        hresetn,
  input logic        hsel,
  input logic [15:0] haddr,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic [2:0]  hsize,
  input logic [31:0] hwdata,
  input logic        hready,
  input logic [31:0] hrdata,
  input logic        hreadyout,
  input logic        hresp,
  input logic [15:0] c0_data,
  input logic [15:0] c1_data,
  input logic [27:0] f0_data,
  input logic [27:0] f1_data,
  input logic [3:0]  dac_ck,
  input logic        scan_clk,
  input logic        scan_mode,
  input logic        scan_en,
  input logic [15:0] scan_in,
  input logic [15:0] scan_out
);
  timeunit 1ps;
  timeprecision 1ps;

  // The widths of the ports below add up to 335. The bench builds with width warnings off, so this figure must
  // follow the port list by hand.
  localparam int PORT_BITS = 335;
  localparam int RECORD_BYTES = 8 + (PORT_BITS + 7) / 8;
  localparam longint unsigned FNV_OFFSET = 64'hcbf2_9ce4_8422_2325;
  localparam longint unsigned FNV_PRIME = 64'h0000_0100_0000_01b3;

  wire [PORT_BITS-1:0] ports = {
    core_clk, core_rst_n, smp_data, smp_valid, obs_data, obs_valid,
    hclk, hresetn, hsel, haddr, htrans, hwrite, hsize, hwdata, hready, hrdata, hreadyout, hresp,
    c0_data, c1_data, f0_data, f1_data, dac_ck,
    scan_clk, scan_mode, scan_en, scan_in, scan_out
  };

  longint unsigned digest = FNV_OFFSET;
  longint unsigned steps = 0;
  longint unsigned end_ps = 0;
  bit folded = 0;
  logic [PORT_BITS-1:0] folded_value;
  longint unsigned pending_ps;
  logic [PORT_BITS-1:0] pending_value;

  // FNV-1a over the time in ps and the port values, lowest byte first
  function automatic void fold_pending();
    logic [RECORD_BYTES*8-1:0] record;
    if (folded && pending_value == folded_value) return;
    record = '0;
    record[63:0] = pending_ps;
    record[64 +: PORT_BITS] = pending_value;
    for (int i = 0; i < RECORD_BYTES; i++) digest = (digest ^ 64'(record[8*i +: 8])) * FNV_PRIME;
    folded = 1;
    folded_value = pending_value;
    end_ps = pending_ps;
    steps++;
  endfunction

  // Only the last value of a time step counts, so a step is folded when the first change of a later step arrives.
  // A pulse that returns within its step then leaves the folded value as it was and is skipped.
  initial begin
    pending_ps = $time;
    pending_value = ports;
    forever begin
      @(ports);
      if ($time != pending_ps) fold_pending();
      pending_ps = $time;
      pending_value = ports;
    end
  end

  final begin
    fold_pending();
    $display("PORT TRACE digest=%016h steps=%0d end_ps=%0d", digest, steps, end_ps);
  end
endmodule
