// Logic of the kit cells that the RTL places, for the prover

module INVx1_ASAP7_75t_L (
    input  logic A,
    output logic Y
);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_L (
    input  logic A1,
    input  logic A2,
    input  logic B1,
    input  logic B2,
    output logic Y
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module NOR2x1_ASAP7_75t_SL (
    input  logic A,
    input  logic B,
    output logic Y
);
  assign Y = ~(A | B);
endmodule

// The enable is latched while the clock is low, as in the kit's gate
module ICGx4_ASAP7_75t_SL (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);
  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;
endmodule
