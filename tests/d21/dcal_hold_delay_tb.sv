// Lanes after a one-cycle core reset that meets a COARSE_DELAY write
`timescale 1ns/1ps
module dcal_hold_delay_tb;

  localparam logic [2:0] WAIT3 = 3'd4;

  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [63:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [15:0] c0_data;
  logic [15:0] c1_data;
  logic [27:0] f0_data;
  logic [27:0] f1_data;
  logic [3:0]  dac_ck;
  logic [15:0] scan_out;
  logic        watch = 1'b0;
  int          errors = 0;

  dcal u_dcal (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .obs_data   (48'd0),
    .obs_valid  (1'b0),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (3'b010),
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
    .scan_clk   (1'b0),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // Clocks
  // core_clk rises at k + 0.5 ns and hclk at 4m + 0.37 ns.
  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.37;
    forever begin
      hclk = 1'b1;
      #2;
      hclk = 1'b0;
      #2;
    end
  end

  // AHB write
  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b1;
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    while (!hreadyout) begin
      @(posedge hclk);
      #0.1;
    end
    if (hresp) begin
      $display("write of %0d to %h ended with ERROR", data, address);
      errors++;
    end
  endtask

  // Lane check
  // ENABLE is 0 after the reset, so the lanes keep their reset codes to the end of the run.
  always @(posedge core_clk) begin
    if (watch && (c0_data != 16'h8080 || c1_data != 16'h8080 || f0_data != 28'd0 || f1_data != 28'd0)) begin
      $display("%0.1f ns: lanes %h %h %h %h, expected 8080 8080 0000000 0000000", $realtime, c0_data, c1_data,
               f0_data, f1_data);
      errors++;
    end
  end

  // The bridge's own checks start once both resets have settled its registers
  initial begin
    $assertoff(0, u_dcal);
    repeat (12) @(posedge hclk);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);
    $asserton(0, u_dcal);

    // Live traffic
    smp_data = {4{16'h4000}};
    smp_valid = 1'b1;
    ahb_write(16'h0004, 32'h0000_00F1);
    repeat (10) @(posedge hclk);
    if (c0_data != 16'hC0C0 || c1_data != 16'hC0C0) begin
      $display("coarse lanes %h %h before the reset, expected c0c0 c0c0", c0_data, c1_data);
      errors++;
    end

    // Reset and write
    // The request rises on the hclk edge that follows WAIT3. core_rst_n is low across the one core_clk edge
    // 2.37 ns before it, so the synchronized reset edge comes 0.87 ns before the request and no hclk edge sees it.
    // The write of 44 lands on the third edge after the reset, while the delay chain still holds live codes.
    fork
      ahb_write(16'h0010, 32'd44);
      begin
        do begin
          @(posedge hclk);
          #0.01;
        end while (u_dcal.u_ahb_slave.state != WAIT3);
        #0.62;
        core_rst_n = 1'b0;
        #1.0;
        core_rst_n = 1'b1;
        repeat (2) @(posedge core_clk);
        #0.1;
        watch = 1'b1;
      end
    join
    repeat (20) @(posedge hclk);

    if (u_dcal.u_regs.cfg_delay != 6'd44) begin
      $display("COARSE_DELAY is %0d, so the write missed the window", u_dcal.u_regs.cfg_delay);
      errors++;
    end
    if (errors == 0) begin
      $display("HOLD DELAY PASS");
    end else begin
      $display("HOLD DELAY FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
