module dcal (a, y);
  input a;
  output [4:0] y;
  wire n0;
  INVx2_ASAP7_75t_SL lane_0 (.A(a), .Y(y[0]));
  INVx2_ASAP7_75t_SL lane_1 (.A(a), .Y(y[1]));
  INVx2_ASAP7_75t_SL lane_2 (.A(a), .Y(y[2]));
  BUFx2_ASAP7_75t_SL port_0 (.A(a), .Y(y[3]));
  INVx2_ASAP7_75t_L core_0 (.A(a), .Y(y[4]));
endmodule
