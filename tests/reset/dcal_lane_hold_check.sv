`timescale 1ns/1ps

// Unknown lane hold state after reset, bound into the derivative's lane hold
module dcal_lane_hold_check (
  input logic       clk,
  input logic       hold,
  input logic [2:0] count
);

  int samples;
  int unknowns;

  always @(negedge clk) begin
    if (dcal_reset_tb.core_edges >= dcal_reset_tb.SETTLE_EDGES) begin
      samples++;
      if ($isunknown({hold, count})) begin
        if (unknowns == 0) begin
          $display("%0.2f ns: state of %m is unknown", $realtime);
        end
        unknowns++;
      end
    end
  end

  final begin
    if (samples == 0 || unknowns != 0) begin
      $display("lane hold %m: %0d samples, %0d unknown, FAIL", samples, unknowns);
      $error("unknown or unsampled lane hold");
    end else begin
      $display("lane hold %m: %0d samples, 0 unknown, PASS", samples);
    end
  end

endmodule

bind dcal_lane_hold dcal_lane_hold_check u_hold_check (
  .clk   (clk),
  .hold  (hold),
  .count (count)
);
