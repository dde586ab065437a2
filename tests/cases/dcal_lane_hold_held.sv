// Lane hold that always holds, in place of the derivative's for the proof against the low-power revision
module dcal_lane_hold (
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic clk,
    input  logic rst,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic hold
);

  assign hold = 1'b1;

endmodule
