// Lane clock gate, SLVT like the launch flops it drives.
module dcal_clk_gate (
    input  logic clk,
    input  logic en,
    input  logic test_en,
    output logic gclk
);

  ICGx4_ASAP7_75t_SL u_icg (
      .CLK (clk),
      .ENA (en),
      .SE  (test_en),
      .GCLK(gclk)
  );

endmodule
