module synth_breakdown_bad(clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  DFFHQNx1_ASAP7_75t_R \u_through_stage.data_q[0]$_DFF_P_  (
    .QN(n1),
    .CLK(clk),
    .D(a)
  );
  INVx1_ASAP7_75t_R _000001_ (
    .A(n1),
    .Y(n2)
  );
  assign y = n2;
endmodule
