// Reset synchronizer. Both flops are plain, so assertion and release each take two edges of clk.
module dcal_rst_sync (
    input  logic clk,
    input  logic rst_n_in,
    output logic rst_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= rst_n_in;
    second_stage <= first_stage;
  end

  assign rst_out = ~second_stage;

endmodule
