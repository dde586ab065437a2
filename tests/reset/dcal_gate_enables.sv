`timescale 1ns/1ps

// Unknown clock-gate enables after reset, bound into every clock-gate wrapper
module dcal_gate_enable_check (
  input logic clk,
  input logic en
);

  int samples;
  int unknowns;
  realtime first_unknown;

  // The enable is sampled just before each rising edge, where the gate's latch closes on it
  always @(negedge clk) begin
    #0.4;
    if (dcal_reset_tb.core_edges >= dcal_reset_tb.SETTLE_EDGES) begin
      samples++;
      if ($isunknown(en)) begin
        if (unknowns == 0) begin
          first_unknown = $realtime;
          $display("%0.2f ns: enable of %m is unknown", $realtime);
        end
        unknowns++;
      end
    end
  end

  final begin
    if (samples == 0 || unknowns != 0) begin
      $display("gate enable %m: %0d samples, %0d unknown, FAIL", samples, unknowns);
      $error("unknown or unsampled clock-gate enable");
    end else begin
      $display("gate enable %m: %0d samples, 0 unknown, PASS", samples);
    end
  end

endmodule

bind dcal_clk_gate dcal_gate_enable_check u_enable_check (
  .clk (clk),
  .en  (en)
);
