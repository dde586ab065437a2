// Lane hold watch of the 2:1 derivative, bound into the lane hold beside the derivative's testbench. The hold must
// be seen by the transport stages on exactly the first eight core_clk edges after every core reset, which no port
// shows while ENABLE is 0, so the watch counts the edges from the synchronized reset itself.
module dcal_hold_watch (
  input logic clk,
  input logic rst,
  input logic hold
);

  int  since = -1;
  int  resets;
  int  edges;
  int  errors;

  // Each edge is judged on the levels it samples, before the registers move
  always @(posedge clk) begin
    if (rst) begin
      if (since != 0) resets++;
      since = 0;
    end else if (since >= 0) begin
      if (hold !== (since < 8)) begin
        if (errors < 10) $error("hold watch: hold %b on edge %0d after a core reset, expected %b", hold, since, since < 8);
        errors++;
      end
      edges++;
      if (since < 1000) since++;
    end
  end

  final begin
    if (resets == 0 || errors != 0) begin
      $display("hold watch: %0d core resets, %0d edges judged, %0d wrong, FAIL", resets, edges, errors);
      $error("lane hold out of step with the core reset");
    end else begin
      $display("hold watch: %0d core resets, %0d edges judged, 0 wrong, PASS", resets, edges);
    end
  end

endmodule

bind dcal_lane_hold dcal_hold_watch u_hold_watch (
  .clk  (clk),
  .rst  (rst),
  .hold (hold)
);
