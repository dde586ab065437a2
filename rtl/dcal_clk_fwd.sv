// Forwarded lane clock, the inverse of the gated clock or 0 while held.
module dcal_clk_fwd (
    input  logic gclk,
    input  logic hold,
    output logic dac_ck
);

  NOR2x1_ASAP7_75t_SL u_nor (
      .A(gclk),
      .B(hold),
      .Y(dac_ck)
  );

endmodule
