// DAC lane output: transport stage, launch flops on the lane's gated clock, and the forwarded clock.
module dcal_lane_out #(
    parameter int WIDTH = 16,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             lane_en,
    input  logic             scan_mode,
    input  logic             scan_en,
    input  logic [WIDTH-1:0] data_s7,
    output logic [WIDTH-1:0] data_out,
    output logic             dac_ck
);

  logic [WIDTH-1:0] data_s8;
  logic gclk;

  // Stage 8, transport
  always_ff @(posedge clk) begin
    if (rst) begin
      data_s8 <= RESET_VALUE;
    end else begin
      data_s8 <= data_s7;
    end
  end

  // Lane clock
  dcal_clk_gate u_gate (
      .clk    (clk),
      .en     (lane_en),
      .test_en(scan_en),
      .gclk   (gclk)
  );

  // Stage 9, launch
  always_ff @(posedge gclk) begin
    if (rst) begin
      data_out <= RESET_VALUE;
    end else begin
      data_out <= data_s8;
    end
  end

  // Forwarding hold
  // The gate passes its first pulse one cycle after lane_en rises, so the hold is released from a register one
  // cycle late as well. Released straight from lane_en, dac_ck rose within the dead cycle and the DAC took a word
  // that no launch edge had refreshed.
  logic stopped;

  always_ff @(posedge clk) begin
    if (rst) begin
      stopped <= 1'b0;
    end else begin
      stopped <= ~lane_en;
    end
  end

  // dac_ck rises half a cycle after the launch edge, and stays low while the lane is off or in scan
  dcal_clk_fwd u_fwd (
      .gclk  (gclk),
      .hold  (scan_mode | stopped),
      .dac_ck(dac_ck)
  );

endmodule
